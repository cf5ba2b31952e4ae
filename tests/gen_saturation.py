#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (APPLY_OFFSET, FIRST_SWAP, LAGS, SWEEP, Case, control, estimates, integration,  # noqa: E402
                       quiet_end, readouts, require, start)
from model.gonzales_fsc_model import Block  # noqa: E402

LENGTH = 4 * SWEEP                              # integrations after the first
# The tracker holds each later drain until its apply position, so those integrations
# all take this many positions.
STEP = -(-max(LENGTH, APPLY_OFFSET) // SWEEP) * SWEEP + SWEEP
HIGHEST = (1 << 31) - 1
LOWEST = -(1 << 31)
PACKET_BURST = 24                               # blanked slots laid out for each estimates packet

# SRAM SCHEDULE
# The dump of position n is read at the stage-18 edge of position n + 4, its saturation is
# detected at the second edge after the read, and the sum is written back six edges after it.
READ_DELAY = 22
DETECT_DELAY = 24
WRITE_DELAY = 28
GUARD = 8                                       # edges kept clear around a test write

# Antenna offsets of the common signal: delay error in samples and phase in turns, so that
# the lag sums of each antenna take both signs in both parts.
OFFSETS = [(0.0, 0.0), (1.5, 0.3), (-2.5, 0.6), (3.0, 0.85)]


class Recorder(Block):
    """The model, keeping every dump and the edge of each reset's position 0."""

    def __init__(self):
        self.dumps = {}
        self.first_edges = {}
        self.edges = 0
        super().__init__(lags=LAGS)

    def clear(self):
        super().clear()
        add = self.correlator.add

        def add_and_keep(n, values, frozen):
            dumped = add(n, values, frozen)
            if dumped is not None:
                self.dumps[self.epoch, n] = (self.number, *dumped)
            return dumped

        self.correlator.add = add_and_keep

    def step(self, rst_n, ant):
        out = super().step(rst_n, ant)
        if self.position == 0:
            self.first_edges[self.epoch] = self.edges
        self.edges += 1
        return out


class SaturationCase(Case):
    """A case whose lag sums are written by the test; `known` holds the dumps of a first run without writes."""

    def __init__(self, name, cycles, seed, note, known):
        super().__init__(name, cycles, seed, note)
        self.model = Recorder()
        self.known = known
        self.targets = []
        self.planned = []
        for antenna, (late, turn) in enumerate(OFFSETS):
            self.late[antenna].set(0, late)
            self.turn[antenna].set(0, turn)

    # Timeline of an epoch, with no readout holding a drain
    def swap_of(self, number):
        return FIRST_SWAP + number * STEP

    def start_of(self, number):
        return 0 if number == 0 else self.swap_of(number - 1)

    def apply_of(self, number):
        return self.swap_of(number) + APPLY_OFFSET

    def sweep_dump(self, number, cell, sweep):
        return self.start_of(number) + 4 * cell + sweep * SWEEP

    def drain_dump(self, number, cell):
        return self.swap_of(number) - SWEEP + 4 * cell

    def packet_slots(self, number):
        self.blank(self.at(self.apply_of(number) + 8), PACKET_BURST)

    # Test writes
    def saturate(self, number, antenna, position, part=None, sign=None, beyond=1, cell=None):
        """Write one of the antenna's sums so that its dump at `position(cell)` ends `beyond` past a limit.

        Of the antenna's cells, the one whose dump has the given sign in the given part and the
        largest magnitude is taken. A part or sign given as None may be any.
        """
        epoch = self.model.epoch
        require(self, self.model.position is not None, "the model is out of reset")
        if self.known is None:
            return
        cells = [cell] if cell is not None else range(antenna * LAGS, (antenna + 1) * LAGS)
        choices = []
        for k in cells:
            n = position(k)
            number_seen, cell_seen, re, im = self.known.get((epoch, n), (None, None, 0, 0))
            require(self, (number_seen, cell_seen) == (number, k),
                    "cell %d dumped at position %d of integration %d" % (k, n, number))
            for name, value in (("re", re), ("im", im)):
                if value != 0 and part in (None, name) and sign in (None, 1 if value > 0 else -1):
                    choices.append((abs(value), k, n, name, value))
        require(self, choices, "antenna %d has a dump of the wanted sign in integration %d" % (antenna, number))
        _, k, n, name, value = max(choices)
        limit = HIGHEST if value > 0 else LOWEST
        written = limit - value + (beyond if value > 0 else -beyond)

        # Halfway between two dumps of the cell, far outside both read-modify-write windows
        written_at = n - SWEEP // 2
        require(self, written_at - (n - SWEEP) >= WRITE_DELAY + GUARD and n + READ_DELAY - written_at >= GUARD,
                "write at %d clear of the dumps of cell %d" % (written_at, k))
        self.model.inject(written_at, k, written if name == "re" else None, written if name == "im" else None)
        self.targets.append({"epoch": epoch, "position": written_at, "number": number, "cell": k, "part": name,
                             "value": value, "sum": limit + (beyond if value > 0 else -beyond)})

    def dump_edge(self, position):
        """Edge at which the saturation of the dump at `position` is detected, in the current epoch."""
        return self.at(position) + DETECT_DELAY

    # Goals
    def expect(self, *packets):
        """Estimates packets as they must leave the block: (number, saturated bits)."""
        self.planned = list(packets)

    def check(self):
        model = self.model
        require(self, len(model.injections) == len(self.targets),
                "%d of %d writes landed" % (len(model.injections), len(self.targets)))
        for target, done in zip(self.targets, model.injections):
            require(self, (done["epoch"], done["position"], done["number"], done["cell"])
                    == (target["epoch"], target["position"], target["number"], target["cell"]),
                    "write to cell %d landed as planned" % target["cell"])
            part = 0 if target["part"] == "re" else 1
            require(self, (done["new"][part] + target["value"]) == target["sum"], "dump of cell %d ends at %d"
                    % (target["cell"], target["sum"]))
        require(self, model.first_edges[model.epoch] == self.e0, "position 0 of the last reset at E0")
        sent = [(packet["number"], saturated_bits(self, packet)) for packet in estimates(self)]
        require(self, sent == self.planned, "estimates sent %s, planned %s" % (format_packets(sent),
                                                                                format_packets(self.planned)))
        quiet_end(self)

    def write(self, folder):
        super().write(folder, "tests/gen_saturation.py")
        base = os.path.join(folder, self.name)
        with open(base + ".hdr", "a") as handle:
            handle.write("%08x // test writes\n" % len(self.model.injections))
        with open(base + ".inject", "w") as handle:
            handle.write("// Generated by tests/gen_saturation.py from the reference model. Do not edit.\n")
            handle.write("// edge, SRAM address, sum before the write, sum written\n")
            for done in self.model.injections:
                edge = self.model.first_edges[done["epoch"]] + done["position"]
                handle.write("%08x%02x%016x%016x\n" % (edge, 128 * done["bank"] + done["cell"], word(*done["old"]),
                                                       word(*done["new"])))


def word(re, im):
    return (re & 0xFFFFFFFF) << 32 | im & 0xFFFFFFFF


def saturated_bits(case, packet):
    words = case.status[packet["first"]:packet["first"] + 14]
    return sum((words[2 + 3 * antenna] >> 20 & 1) << antenna for antenna in range(4))


def format_packets(packets):
    return ", ".join("%d:%s" % (number, format(bits, "04b")) for number, bits in packets) or "none"


def begin(case):
    """Reset from power-up and program the length of the integrations after the first."""
    e0 = start(case)
    case.send(case.at(100), integration(LENGTH))
    case.advance(case.at(4))
    return e0


# SCENARIOS
def one_antenna(known):
    case = SaturationCase("sat_one_antenna", 10200, 31, "a saturation on antenna 2 alone", known)
    begin(case)
    case.saturate(0, 2, lambda k: case.sweep_dump(0, k, 20), "re", 1)
    case.packet_slots(0)
    case.expect((0, 0b0100))
    return case.finish(case.at(case.apply_of(0) + 300))


def limit(name, number, antenna, part, sign, seed):
    def scenario(known):
        case = SaturationCase(name, 11600, seed, "a dump past the %s limit of the %s part, integration %d, antenna %d"
                              % ("positive" if sign > 0 else "negative", "real" if part == "re" else "imaginary",
                                 number, antenna), known)
        begin(case)
        case.advance(case.at(case.start_of(number) + 4))
        case.saturate(number, antenna, lambda k: case.sweep_dump(number, k, 2), part, sign)
        for packet in range(number + 1):
            case.packet_slots(packet)
        case.expect(*[(packet, 1 << antenna if packet == number else 0) for packet in range(number + 1)])
        return case.finish(case.at(case.apply_of(number) + 300))
    return scenario


def exact_limit(known):
    case = SaturationCase("sat_exact_limit", 10200, 36, "drain dumps landing exactly on each limit, none counted", known)
    begin(case)
    for antenna, (part, sign) in enumerate([("re", 1), ("re", -1), ("im", 1), ("im", -1)]):
        case.saturate(0, antenna, lambda k: case.drain_dump(0, k), part, sign, beyond=0)
    case.packet_slots(0)
    case.expect((0, 0))
    return case.finish(case.at(case.apply_of(0) + 300))


def antenna_edges(known):
    case = SaturationCase("sat_antenna_edges", 13000, 45, "saturations in the first and last cell of each antenna", known)
    begin(case)
    plan = [(0, (11, 24)), (1, (12, 36)), (2, (23, 35))]
    for number, cells in plan:
        case.advance(case.at(case.start_of(number) + 4))
        for cell in cells:
            case.saturate(number, cell // LAGS, lambda k: case.sweep_dump(number, k, 2), cell=cell)
        case.packet_slots(number)
    case.expect(*[(number, sum(1 << cell // LAGS for cell in cells)) for number, cells in plan])
    return case.finish(case.at(case.apply_of(2) + 300))


def drain(known):
    case = SaturationCase("sat_drain", 13000, 37, "saturations in the drain and in its last dump, at the clear of the other bank", known)
    begin(case)
    last = 4 * LAGS - 1
    case.saturate(0, 3, lambda k: case.drain_dump(0, k), cell=last)
    case.advance(case.at(case.start_of(1) + 4))
    case.saturate(1, 1, lambda k: case.sweep_dump(1, k, 2))
    case.saturate(1, 2, lambda k: case.drain_dump(1, k))
    case.saturate(1, 3, lambda k: case.drain_dump(1, k), cell=last)
    for number in range(3):
        case.packet_slots(number)
    case.expect((0, 0b1000), (1, 0b1110), (2, 0))
    return case.finish(case.at(case.apply_of(2) + 300))


def next_clear(known):
    case = SaturationCase("sat_next_clear", 14400, 38, "saturations in integrations 0 and 1, none in 2 and 3, so each bank clears", known)
    begin(case)
    case.saturate(0, 0, lambda k: case.sweep_dump(0, k, 30))
    case.advance(case.at(case.start_of(1) + 4))
    case.saturate(1, 1, lambda k: case.sweep_dump(1, k, 3))
    for number in range(4):
        case.packet_slots(number)
    case.expect((0, 0b0001), (1, 0b0010), (2, 0), (3, 0))
    return case.finish(case.at(case.apply_of(3) + 300))


def reset_mid(known):
    case = SaturationCase("sat_reset_mid", 21000, 39, "reset in mid-integration after a saturation, then a saturation on another antenna", known)
    begin(case)
    case.saturate(0, 1, lambda k: case.sweep_dump(0, k, 3))
    case.reset(case.at(1500), 4)
    case.send(case.at(100), integration(LENGTH))
    case.advance(case.at(8))
    case.saturate(0, 2, lambda k: case.sweep_dump(0, k, 10))
    for number in range(2):
        case.packet_slots(number)
    case.expect((0, 0b0100), (1, 0))
    return case.finish(case.at(case.apply_of(1) + 300))


def reset_apply(known):
    case = SaturationCase("sat_reset_apply", 19000, 40, "reset between a swap and its apply position after a saturation", known)
    begin(case)
    case.saturate(0, 2, lambda k: case.sweep_dump(0, k, 5))
    case.reset(case.at(case.swap_of(0) + 300), 4)
    case.send(case.at(100), integration(LENGTH))
    case.advance(case.at(8))
    case.saturate(0, 0, lambda k: case.sweep_dump(0, k, 10))
    case.packet_slots(0)
    case.expect((0, 0b0001))
    return case.finish(case.at(case.apply_of(0) + 300))


def reset_detect(name, number, seed):
    def scenario(known):
        case = SaturationCase(name, 21500, seed, "one-edge reset on the detect cycle of a saturation in bank %d" % number, known)
        begin(case)
        case.advance(case.at(case.start_of(number) + 4))
        dump = case.sweep_dump(number, 4 * LAGS - 1, 5)
        case.saturate(number, 3, lambda k: case.sweep_dump(number, k, 5), cell=4 * LAGS - 1)
        for packet in range(number):
            case.packet_slots(packet)

        # rst_n sampled low at one edge puts the block in reset three edges later.
        case.reset(case.dump_edge(dump) - 3, 1)
        case.send(case.at(100), integration(LENGTH))
        case.advance(case.at(8))
        case.saturate(0, 0, lambda k: case.sweep_dump(0, k, 10))
        for packet in range(number + 1):
            case.packet_slots(packet)
        case.expect(*([(packet, 0) for packet in range(number)] + [(0, 0b0001)] + [(packet, 0) for packet in range(1, number + 1)]))
        return case.finish(case.at(case.apply_of(number) + 300))
    return scenario


def replaced(known):
    case = SaturationCase("sat_replaced", 11600, 41, "estimates packet replaced before it starts, each integration with its own saturation", known)
    begin(case)
    case.saturate(0, 1, lambda k: case.sweep_dump(0, k, 20))
    case.advance(case.at(case.start_of(1) + 4))
    case.saturate(1, 2, lambda k: case.sweep_dump(1, k, 2))
    # No blanked slot from before the first apply position to the second, so the first packet never starts.
    case.packet_slots(1)
    case.expect((1, 0b0100))
    return case.finish(case.at(case.apply_of(1) + 300))


def waiting(known):
    case = SaturationCase("sat_waiting", 16000, 42, "estimates packet waiting behind a lag packet while the next integration swaps", known)
    begin(case)
    case.saturate(0, 0, lambda k: case.sweep_dump(0, k, 30))
    case.send(case.at(case.swap_of(0) + 40), control())
    case.advance(case.at(case.start_of(1) + 4))
    case.saturate(1, 3, lambda k: case.sweep_dump(1, k, 2))

    # Single blanked samples pace the lag packet past the first apply position. Each blanks the
    # four positions whose taps hold it, fewer than the last sum's words and the trailer, and
    # they stop once the last sum is read, so the packet stays in flight over the next swap.
    edge = case.at(case.swap_of(0) + 64)
    while True:
        case.advance(edge)
        if case.model.position > case.apply_of(0) and case.model.status.running_readout() is None:
            break
        require(case, edge < case.at(case.apply_of(0) + 2000), "lag readout read by its limit")
        case.blank(edge, 1)
        edge += 48
    case.advance_until(lambda model: len(model.integrations) >= 2, case.cycles - 2000)
    swap = case.at(case.model.integrations[-1]["swap"])
    case.blank(swap + 20, 40)
    case.blank(swap + APPLY_OFFSET + 8, PACKET_BURST)
    case.finish(swap + APPLY_OFFSET + 300)

    packets = estimates(case)
    require(case, packets and case.status_edges[packets[0]["first"]] > swap, "the first estimates leave after the next swap")
    require(case, len(readouts(case)) == 1 and len(readouts(case)[0]["sums"]) == 4 * LAGS, "one whole lag packet")
    case.expect((0, 0b0001), (1, 0b1000))
    return case


SCENARIOS = {
    "sat_one_antenna": one_antenna,
    "sat_real_positive": limit("sat_real_positive", 0, 0, "re", 1, 32),
    "sat_real_negative": limit("sat_real_negative", 1, 1, "re", -1, 33),
    "sat_imag_positive": limit("sat_imag_positive", 0, 2, "im", 1, 34),
    "sat_imag_negative": limit("sat_imag_negative", 1, 3, "im", -1, 35),
    "sat_exact_limit": exact_limit,
    "sat_antenna_edges": antenna_edges,
    "sat_drain": drain,
    "sat_next_clear": next_clear,
    "sat_reset_mid": reset_mid,
    "sat_reset_apply": reset_apply,
    "sat_reset_detect": reset_detect("sat_reset_detect", 0, 43),
    "sat_reset_detect_bank1": reset_detect("sat_reset_detect_bank1", 1, 44),
    "sat_replaced": replaced,
    "sat_waiting": waiting,
}


def build(name):
    """Run a scenario without writes to learn its dumps, then again with the writes placed on them."""
    first = SCENARIOS[name](None)
    case = SCENARIOS[name](first.model.dumps)
    require(case, case.model.dumps == first.model.dumps, "the writes change no dump")
    case.check()
    return case


def main():
    parser = argparse.ArgumentParser(description="Build the lag-sum saturation cases and their expected outputs from the reference model.")
    parser.add_argument("names", nargs="*", choices=[[]] + list(SCENARIOS), help="cases to build, all by default")
    parser.add_argument("--out", help="folder for the case files")
    parser.add_argument("--list", action="store_true", help="print the case names and stop")
    args = parser.parse_args()
    if args.list:
        print(" ".join(SCENARIOS))
        return
    if not args.out:
        parser.error("--out is required")
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or SCENARIOS:
        case = build(name)
        case.write(args.out)
        print("%-22s %6d cycles %4d status words %2d estimates %2d writes, saturated %s" % (
            name, case.cycles, len(case.status), len(estimates(case)), len(case.model.injections),
            format_packets(case.planned)))


if __name__ == "__main__":
    main()
