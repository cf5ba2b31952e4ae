#!/usr/bin/env python3
"""Cases of the long-baseline derivative (specification, Long-baseline derivative).

The release's generators, tests/gen_cases.py, gen_latency.py, gen_sustained.py and
gen_saturation.py, build the release's cases with the model at a delay buffer of 512
samples, and stay as they are. This script builds the derivative's from them with the
model at a delay buffer of 1,024 samples (Block depth 1024), whose delay reaches 1,000
samples, and adds the derivative's own scenarios:

    python3 tests/gen_deep.py cases [--out tests/cases_deep] [NAME ...]
    python3 tests/gen_deep.py latency --out DIR | --list
    python3 tests/gen_deep.py sustained --out DIR [--integrations N] [--length N] [--seed N]
    python3 tests/gen_deep.py saturation --out DIR | --list

cases       the release's twelve scenarios, with delays and unwritten taken to the
            derivative's reach in place of 500 samples, and small, reach, reach2,
            early_step, rate_clamp and stale_window
latency     one impulse per programmed delay, at 0, 1, 3, 4, 5, 17, 500, 999 and 1,000
sustained   the sustained workload with the delays spread over 0 to 1,000 samples
saturation  the release's lag-sum saturation cases

Every case says in its banner which script wrote it.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import gen_latency  # noqa: E402
import gen_saturation  # noqa: E402
import gen_sustained  # noqa: E402
from gen_cases import (COMMIT_OFFSET, DELAY, FIRST_SWAP, LAGS, LATENCY, ROOT, SWEEP, after_swap,  # noqa: E402
                       commit_on, control, estimates, gains, integration, pack, quiet_end, readouts, require, start,
                       tracker, words32)
from model import lane  # noqa: E402
from model.gonzales_fsc_model import Block  # noqa: E402

DEPTH = 1024
REACH = lane.REACH[DEPTH]
GENERATOR = "tests/gen_deep.py"


# THE MODEL AT DEPTH 1024
# The release's scenarios make their model as Block(lags=LAGS) through the names of their
# own modules, so those names are pointed here at a Block of depth 1024 and at a case that
# can write the rows that the reach cases add to the header. The saturation cases' model
# subclasses Block itself, so its base is swapped for the deep one.
class DeepBlock(Block):
    def __init__(self, lags=16, trace=None, depth=DEPTH):
        super().__init__(lags=lags, trace=trace, depth=depth)


class Case(gen_cases.Case):
    """A case at depth 1024, with rows after the seven of every header (header_rows)."""

    def __init__(self, name, cycles, seed, note):
        super().__init__(name, cycles, seed, note)
        self.header_rows = []       # (value, label)

    def write(self, folder, generator=GENERATOR):
        super().write(folder, generator)
        if self.header_rows:
            with open(os.path.join(folder, self.name + ".hdr"), "a") as handle:
                for value, label in self.header_rows:
                    handle.write("%08x // %s\n" % (value, label))


def use_depth():
    gen_cases.Block = DeepBlock
    gen_cases.Case = Case
    gen_latency.Case = Case
    gen_sustained.Case = Case
    gen_saturation.Recorder.__bases__ = (DeepBlock,)
    for module in (gen_cases, gen_latency, gen_sustained, gen_saturation):
        if module.__dict__.get("Block", DeepBlock) is not DeepBlock and module is not gen_saturation:
            raise SystemExit("%s still makes its model at depth 512" % module.__name__)
    model = gen_saturation.Recorder()
    if model.depth != DEPTH or gen_cases.Case("probe", 10, 0, "").model.depth != DEPTH:
        raise SystemExit("the model is not at depth %d" % DEPTH)


def reach():
    """The largest integer delay of the derivative, in samples."""
    return REACH


def sram_report(case):
    """Lines on the delay SRAMs' activity in a derivative case, per antenna."""
    lines = []
    rows = case.model.sram_activity()
    for antenna, row in enumerate(rows):
        lines.append("ant%d delay SRAM: %d writes, %d reads, %d bypass fills in %d positions: active in %.1f%% of "
                     "the positions, %.1f%% of the %d cycles" % (
                         antenna, row["writes"], row["reads"], row["bypasses"], row["positions"],
                         100 * row["accesses"] / max(row["positions"], 1), 100 * row["accesses"] / case.cycles,
                         case.cycles))
    accesses = sum(row["accesses"] for row in rows)
    positions = sum(row["positions"] for row in rows)
    lines.append("all delay SRAMs: active in %.1f%% of the positions, %.1f%% of the cycles" % (
        100 * accesses / max(positions, 1), 100 * accesses / (4 * case.cycles)))
    return lines



# RELEASE SCENARIOS AT THE DERIVATIVE'S REACH
# delays and unwritten of tests/gen_cases.py program delays up to the reach, 500 samples
# there; here they go to 1,000.
def delays_deep():
    top = reach()
    case = Case("delays", 12500, 13, "delays 0 and %d, ramps down and up, tracker steps each way, bursts of 1 to 16 "
                "samples" % top)
    e0 = start(case)
    edge = case.send(case.at(20), integration(1100), gains(224, 0, 160, 0), tracker(2, 2000))
    # ant2 asks for 1,020 samples, which is clamped to the reach;
    # ant3 ramps down into the clamp at 0.
    edge = case.program(edge, [(0.0, 0.0, -3.4), (180.0, -0.012, 0.0), (top + 20.0, 0.0, 4.2, float(top)),
                               (2.0, -0.0005, 0.0)],
                        [(0.0, 0.0007071, 0.0), (0.25, 0.0021, 0.01), (0.5, 0.0, -0.02), (0.75, -0.0013, 0.0)])
    case.bursts(case.at(100), case.at(9990), 0.08, short=(1, 16))
    case.program_delay(case.at(4000), 1, 133.0, 0.015, 0.0)
    case.program_delay(case.at(7800), 1, 190.0, -0.01, 0.0)

    swap = after_swap(case, 2, case.at(10200))
    case.send(swap + 10, control())
    case.bursts(swap + 30, case.cycles - 60, 0.20, short=(1, 16))
    case.finish()

    # Integration 0 runs with the reset gains of zero, so the steps come from integration 1.
    runs = estimates(case)
    require(case, len(runs) >= 2, "two tracker runs")
    applied = [a["xd"] for a in runs[1]["antennas"] if not a["discarded_d"]]
    require(case, max(applied) >= 2048 and min(applied) <= -2048, "steps of two or more samples each way %s" % applied)
    lags = readouts(case)
    require(case, len(lags) == 1 and len(lags[0]["sums"]) == 4 * LAGS, "one full lag readout")
    quiet_end(case)
    return case



def unwritten_deep():
    case = Case("unwritten", 11400, 17, "large delays at E0 after power-up and after a reset in mid-traffic")
    e0 = start(case)
    # The largest delays lie 100, 50 and 0 samples below the reach.
    top = reach()
    case.program(e0, [(top - 100.0, 0.0, 0.0), (top - 50.0, 0.0, 0.0), (float(top), 0.0, 0.0), (37.0, 0.0, 0.0)])
    case.bursts(case.at(600), case.at(1480), 0.10, short=(2, 40))

    e0 = case.reset(case.at(1500), 3)
    edge = case.program(e0, [(top - 100.0, 0.0, 0.3), (top - 99.5, 0.0, -0.4), (top / 2, 0.0, 0.2), (0.0, 0.0, 0.0)])
    case.send(edge, gains(128, 16, 128, 16), tracker(2, 1000), control())
    case.bursts(case.at(600), case.at(FIRST_SWAP), 0.10, short=(2, 40))
    case.bursts(case.at(FIRST_SWAP + 20), case.cycles - 60, 0.30, short=(2, 24))
    case.finish()

    require(case, case.model.epoch == 1, "one reset after power-up")
    lags = readouts(case)
    require(case, len(lags) == 1 and lags[0]["number"] == 0 and len(lags[0]["sums"]) == 4 * LAGS, "first integration read out")
    require(case, all(a["valid"] for a in estimates(case)[0]["antennas"]), "valid tracker results")
    quiet_end(case)
    return case


# DELAY REACH
# The derivative's delay clamp, each integer delay of the reach list followed by impulses, and
# steps across word boundaries. Three sections:
#
# 1. Clamp without the tracker: ant0 ramps up from 995 samples into the clamp at 1,000, ant1
#    ramps up from 1,000, ant2 ramps down from 3 into the clamp at 0, and ant3 asks for
#    1,000.5 samples, which the load clamps. Once all are clamped, one impulse per antenna. The
#    ramps start late enough for every antenna's taps at 1,000 samples to have been written.
# 2. Reach: every antenna is committed to each value of REACH_LIST in turn, all four together,
#    and after the delay has settled one impulse goes in on each antenna, 8 edges apart. The
#    values fall from round to round, so no impulse comes out a second time: an impulse at
#    input position i has left at i + D before the next commit, and i + D' < i + D.
# 3. Steps across word boundaries in both directions on noise, at small delays (the bypass),
#    around 100 samples and at the clamp, one antenna after the other. The configuration
#    words on ant0 are blanked samples, so ant0 stays at delays of 5 samples or less, where
#    the outputs that they blank end before the commit, and no step is hidden by them.
#
# The .hdr of this case has rows after the seven of every case:
#
#   row 7       K, the number of impulse rows
#   row 8       the end of the impulse window: an edge
#   rows 9..    one row per impulse, {antenna[1:0], D[9:0], edge[19:0]}: the impulse enters on
#               the antenna's port at that edge, with the integer delay D in force (after the
#               clamp), so it must leave at edge + 20 + D, with f = 0 and zero phase
#
# The rows are in the order of their output edges, which strictly increase. From the edge of
# the first impulse up to the end of the window, the output slots that are not blanked and
# carry a nonzero word are exactly those K, one per row in that order, so the k-th such slot
# gives the k-th impulse's output edge. Row 4 holds the edge of the first impulse at a
# committed delay of 0, whose first nonzero output is its own, 20 edges later. A bench
# that reads HEADER_ROWS rows needs at least 9 + K of them.
#
# 1000 + 2^-16 is the smallest value that the load clamps. 511, 512, 513 and 600 samples lie
# about 512 samples, bit 25 of the DELAY value and bit 9 of D, which the release's delay
# generator does not carry.
REACH_LIST = [0xFFFFFFFF, 1001 << 16, (1000 << 16) + 1, 1000 << 16, 999 << 16, 600 << 16, 513 << 16, 512 << 16,
              511 << 16, 500 << 16, 17 << 16, 5 << 16, 4 << 16, 3 << 16, 1 << 16, 0]   # DELAY values, in 2^-16 sample
REACH_SETTLE = 24                             # positions from the last commit to the first impulse
REACH_SPACING = 8                             # edges between the impulses of one round
REACH_STEPS = [                               # section 3, samples per antenna and round
    (3.0, 100.0, 1000.0, 17.0),
    (4.0, 101.0, 996.0, 0.0),
    (3.0, 104.0, 1000.0, 17.0),
    (0.0, 103.0, 999.0, 4.0),
    (5.0, 99.0, 995.0, 0.0),
    (4.0, 96.0, 1003.0, 500.0),
    (0.5, 108.0, 998.5, 17.0),
    (5.0, 100.75, 1000.0, 520.25),
    (1.0, 8.0, 1000.5, 9.0),
    (4.25, 9.0, 997.0, 8.0),
    (3.0, 8.0, 1000.0, 12.0),
]
REACH_PACKETS = 24                            # edges from one packet of section 3 to the next


def clamped_delay(value):
    """Integer delay D of a DELAY register value with no correction and no rate."""
    t16 = min(value, reach() << 16)
    return (((t16 + 32) >> 6) + 1023) >> 10


def delay_raw(antenna, value, rate=0.0):
    return DELAY + antenna, words32(value) + words32(round(rate * 2**32))


def reach_case():
    case = Case("reach", 16000, 23, "delay clamp without the tracker, delays 0 to 1,000 and above, each followed by "
                "an impulse, steps across word boundaries")
    start(case)
    # Every sample is zero up to the noise of section 3.
    case.constant(0, case.cycles, range(4), 0, 0)
    impulses = []                             # (edge, antenna, D, register value)

    def commit_round(edge, settings):
        """Commit (value, rate) per antenna from `edge`; return the first position with every new delay."""
        last = edge
        for antenna, (value, rate) in enumerate(settings):
            last = case.packet(edge, *delay_raw(antenna, value, rate))
            edge = last + 2
        return last + COMMIT_OFFSET - case.e0

    def impulse_round(first, delays, settings):
        """One impulse per antenna from edge `first`, smaller delays first; return the last output edge."""
        order = sorted(range(4), key=lambda antenna: delays[antenna])
        for index, antenna in enumerate(order):
            edge = first + REACH_SPACING * index
            case.constant(edge, 1, (antenna,), 64, 0)
            impulses.append((edge, antenna, delays[antenna], settings[antenna]))
        return max(edge + LATENCY + delay for edge, _, delay, _ in impulses[-4:])

    # 1. Clamp without the tracker. A combined position is blanked while any antenna's taps
    # reach before position 0, so the ramps end after position 1,001.
    clamp_start = case.at(880)
    settings = [(995 << 16, 0.05), (1000 << 16, 0.02), (3 << 16, -0.05), (round(1000.5 * 65536), 0.0)]
    committed = commit_round(clamp_start, settings)
    # ant0 reaches 1,000 samples 100 positions after its commit and ant2 reaches 0 after 60.
    first = case.at(committed + 100 + REACH_SETTLE)
    last_out = impulse_round(first, [1000, 1000, 0, 1000], settings)

    # 2. Reach, every antenna at each value in turn
    for value in REACH_LIST:
        committed = commit_round(last_out - LATENCY + 4, [(value, 0.0)] * 4)
        first = case.at(committed + REACH_SETTLE)
        last_out = impulse_round(first, [clamped_delay(value)] * 4, [(value, 0.0)] * 4)
    zero_delay = [edge for edge, _, _, setting in impulses if setting == (0, 0.0)][0]

    # 3. Steps across word boundaries on noise
    noise = last_out - LATENCY + 4
    for antenna in range(4):
        case.data[antenna][noise:] = [None] * (case.cycles - noise)
    window_end = noise + LATENCY - 2            # the first output whose newest tap can be noise
    edge = noise
    steps = []                                  # (antenna, first position at the new delay)
    for row in REACH_STEPS:
        for antenna, samples in enumerate(row):
            steps.append((antenna, case.program_delay(edge, antenna, samples) - 2 + COMMIT_OFFSET - case.e0))
            edge += REACH_PACKETS
    case.finish(edge + 200)

    impulses.sort(key=lambda row: row[0] + row[2])
    expected = [edge + LATENCY + delay for edge, _, delay, _ in impulses]
    require(case, all(a < b for a, b in zip(expected, expected[1:])), "impulse outputs in order")
    require(case, expected[-1] < window_end, "impulse outputs before the noise")
    seen = [edge for edge, (valid, user, data) in enumerate(case.outputs)
            if impulses[0][0] <= edge < window_end and valid and user == 0 and data]
    require(case, seen == expected, "the impulses alone at their edges (%s, expected %s)" % (
        [b - a for a, b in zip(expected, seen)][:8], expected[:8]))
    require(case, not any(data for valid, user, data in case.outputs[:impulses[0][0]]), "no output before the impulses")
    # The case outlasts integration 0, run at the reset gains of zero, so its estimates go out
    # and their corrections of zero leave every delay as committed.
    runs = estimates(case)
    require(case, [run["number"] for run in runs] == [0] and not any(a["xd"] for a in runs[0]["antennas"]),
            "the estimates of integration 0 alone, with no correction")
    quiet_end(case)
    # Around each step of section 3 only the stepping antenna can blank, so the port shows it.
    for antenna, first in steps:
        others = [p for other in range(4) if other != antenna for p in case.model.tap_blanked[other]
                  if first - 1 <= p <= first + 3]
        require(case, not others, "ant%d's step at position %d seen at the port (%s)" % (antenna, first, others))

    case.impulse = zero_delay
    after = [edge for edge, (valid, user, data) in enumerate(case.outputs)
             if edge > zero_delay and valid and user == 0 and data]
    require(case, after[0] == zero_delay + LATENCY, "the first output after row 4's impulse is its own")
    case.header_rows = [(len(impulses), "impulse rows"), (window_end, "end of the impulse window")]
    for edge, antenna, delay, (value, rate) in impulses:
        case.header_rows.append((antenna << 30 | delay << 20 | edge,
                                 "ant%d impulse at edge %d, DELAY %08x rate %+g, D %d, out at edge %d" % (
                                     antenna, edge, value, rate, delay, edge + LATENCY + delay)))
    return case


def port_blanked(case, e0, first, end):
    """Positions from `first` to `end` - 1 after the reset whose E0 is `e0` that are blanked at the port."""
    return [p for p in range(first, end) if case.outputs[e0 + p + LATENCY][1] & 1]


def watch_resets(case):
    """At each reset, record the model's last position, every lane's fills in flight and its blank count."""
    records = []
    model = case.model
    clear = model.clear

    def clear_watch():
        fills = [[(n, word) for n, word, _ in lane.buffer.pending] for lane in model.lanes]
        records.append({"last": model.position, "fills": fills, "blanked": [len(b) for b in model.tap_blanked]})
        clear()

    model.clear = clear_watch
    return records


# SMALL DELAYS
# Delays from 0 to 10 samples, where the newest word of a position comes from the write
# register (the bypass) up to 8 samples and from the SRAM from 9 on, on noise unless said:
#
# 1. After the reset, at the reset delay of 0 and before any packet, an impulse train on all
#    four antennas at positions 40 to 43, one position of each p mod 4, with amplitudes 16,
#    32, 48 and 64 on ant0 to ant3. Row 4 of the header holds its first edge (the latency).
# 2. Single blanked samples x[s], s mod 4 = 0 to 3 on each antenna, 13 positions apart, at
#    D = 0 and again at D = 1: each blanks positions s+D-2 to s+D+1.
# 3. Each constant delay from 0 to 10 on all four antennas, committed one antenna after
#    another and held SMALL_HOLD positions, with resets before 6 and before 9. After each
#    reset the first packet goes in SMALL_QUIET positions after E0, so at the reset delay of 0
#    the port shows position 0 alone blanked.
# 4. A staircase from 0 to 10 in steps of one sample on ant1 to ant3, and a ramp of the four
#    antennas from 0 to 10 samples and back at 1/64 sample per position, which crosses every
#    delay with every fraction.
# 5. Four resets, each followed at E0 by a commit of 12 to 15 samples on one of ant1 to ant3,
#    which takes effect at position 12: that antenna blanks position 0 and positions 12 to D,
#    and none from D+1 on (the release blanks up to D+3). The packet's words blank ant0's
#    positions 0 to 5.
#
# The configuration words on ant0 are blanked samples, so every commit blanks some eight
# outputs around its packet, and four packets in a row some 27.
SMALL_TRAIN = 40                              # position of the impulse train
SMALL_HOLD = 96                               # positions each delay is held in section 3
SMALL_QUIET = 24                              # positions from E0 to the first packet
SMALL_STAIR = 48                              # positions of each step of the staircase
SMALL_RAMP = 640                              # positions of the ramp each way


def small_case():
    case = Case("small", 8000, 24, "delays 0 to 10 after resets, held and as a staircase and a ramp, single blanked "
                "samples at D = 0 and 1, an impulse train at D = 0, blanking after reset at 12 to 15")
    e0 = start(case)
    epochs = [e0]

    def commit_all(position, samples, antennas=range(4), rate=0.0):
        """Commit every antenna listed from `position`; return the first position with all new delays."""
        edge = case.at(position)
        for antenna in antennas:
            edge = case.program_delay(edge, antenna, samples, rate)
        return edge - 2 + COMMIT_OFFSET - case.e0

    def single_blanks(first):
        for index in range(16):
            case.blank(case.at(first + 13 * index), 1, (index // 4,))
        return first + 13 * 16

    # 1. Impulse train at the reset delay
    case.constant(0, case.at(64), range(4), 0, 0)
    for antenna in range(4):
        case.constant(case.at(SMALL_TRAIN), 4, (antenna,), 16 * (antenna + 1), 0)
    case.impulse = case.at(SMALL_TRAIN)

    # 2. Single blanked samples at D = 0, then at D = 1
    position = single_blanks(80)
    position = commit_all(position + 4, 1.0)
    position = single_blanks(-(-(position + 8) // 4) * 4)

    # 3. Constant delays, each held SMALL_HOLD positions, with a reset before 6 and before 9
    held = []                                 # (E0, first position with the delay on every antenna, D)
    for samples in range(2, 11):
        if samples in (6, 9):
            e0 = case.reset(case.at(position + 8), 3)
            epochs.append(e0)
            position = SMALL_QUIET
        held.append((e0, commit_all(position, float(samples)), samples))
        position += SMALL_HOLD

    # 4. Staircase and ramp
    for samples in range(11):
        commit_all(position, float(samples), antennas=(1, 2, 3))
        position += SMALL_STAIR
    commit_all(position, 0.0)
    commit_all(position + 64, 0.0, rate=1 / 64)
    commit_all(position + 64 + SMALL_RAMP, 10.0, rate=-1 / 64)
    position += 64 + 2 * SMALL_RAMP + 32

    # 5. Blanking after reset at 12 to 15 samples
    after_reset = []
    for index in range(4):
        e0 = case.reset(case.at(position), 3)
        epochs.append(e0)
        case.program_delay(e0, 1 + index % 3, 12.0 + index)
        after_reset.append((e0, 1 + index % 3, 12 + index))
        position = 80
    case.finish(case.at(position))

    out = [edge for edge, (valid, user, data) in enumerate(case.outputs)
           if edge > case.impulse and valid and user == 0 and data]
    require(case, out[:4] == [case.impulse + LATENCY + k for k in range(4)] and out[4] > case.impulse + LATENCY + 20,
            "the impulse train alone at 20 cycles (%s)" % [edge - case.impulse for edge in out[:5]])
    for e0 in epochs[:3]:
        seen = port_blanked(case, e0, 0, SMALL_QUIET - 3)
        require(case, seen == [0], "position 0 alone blanked after a reset (%s)" % seen)
    for e0, first, samples in held:
        run = 0
        longest = 0
        for p in range(first, first + SMALL_HOLD - 24):
            run = 0 if p in port_blanked(case, e0, p, p + 1) else run + 1
            longest = max(longest, run)
        require(case, longest >= 64, "D = %d seen for %d positions in a row" % (samples, longest))
    for e0, antenna, samples in after_reset:
        seen = port_blanked(case, e0, 0, samples + 40)
        require(case, seen == list(range(6)) + list(range(12, samples + 1)),
                "after the reset at D = %d, positions %s blanked" % (samples, seen))
    require(case, not case.status, "no status word")
    return case


# RESETS, D = 1000 AND THE TRACKER AT THE CLAMP
# Reset chain: each timed reset ends a short epoch at the reset delay of 0 with rst_n low for
# one edge, so that a fill chosen before the reset edge lands on it or after it. Its word is
# one of words 0 to 3, under a tag that the positions after the reset can match. Each
# reset is followed by an epoch in which ant2 and ant3 go to 500 samples and ant1 to 7, from
# a packet REACH2_QUIET positions after E0. The words 0 to 3 of the new epoch are taken at the
# reset delay of 0 and used again at 500 samples, so an old word left valid in a slot would
# come out, unblanked, at positions 1 to 16 or 501 to 516. The timed
# resets come at R = E0 + offset, where R is the first edge in reset and offset mod 4 is 0 to
# 3 (REACH2_CHAIN). An epoch at 500 samples lasts REACH2_LONG positions and ends with a reset
# of one edge that starts the next short epoch.
#
# The last epoch goes on:
#   620    ant1 to 999.5 samples (D = 1000, f = 512) on zeros with impulses of 64 at positions
#          REACH2_IMPULSES, each seen through all four taps, the oldest 1,001 samples back;
#          ant2 to 1,000 and ant3 to 999.75, on noise, up to position 5300 (SRAM addresses and
#          tags wrap after 4,096 positions); ant1 is on noise again from 3000
#   5300   steps of ant1, 1000 -> 0 -> 1000 -> 500 -> 1000, at each p mod 4 of the first
#          position at the new delay, 48 positions apart
#   ramp   ant1 from 508 samples up through 512 at 0.01 sample per position, then 300
#   7100   ant2 to 996 samples and ant3 to 2, with signals 5.5 samples early and late
#   8448   integration 1, measured with alpha_d = 255; its results, applied at position
#          10816, carry ant2 past 1,000 samples and ant3 below 0
REACH2_CHAIN = [                              # (offset of R from E0, delay of ant2 in the short epoch)
    (8, None),                                # word 1 from the write register, chosen for position 3
    (9, None),                                # the same word, at the edge at which it lands
    (6, None),                                # word 0 from the write register, chosen for position 0, landing
    (27, 17.0),                               # word 0 read from the SRAM for position 21 at 17 samples, landing
    (26, 17.0),                               # the same, at the edge of the SRAM read
]
REACH2_QUIET = 24                             # positions from E0 to the first packet
REACH2_LONG = 540                             # positions of an epoch at 500 samples
REACH2_IMPULSES = range(700, 2600, 450)
REACH2_END = 11150


def reach2_case():
    case = Case("reach2", 16000, 25, "resets with a fill in flight followed by 500 samples, 1,000 samples for 4,300 "
                "positions, steps 1000/0/500 at each p mod 4, a ramp through 512, tracker results past the clamps")
    resets = watch_resets(case)
    e0 = start(case)

    # Reset chain
    timed = []
    for index, (offset, samples) in enumerate(REACH2_CHAIN):
        if index:
            e0 = case.reset(case.at(REACH2_LONG), 1)
        if samples is not None:
            case.program_delay(case.at(9), 2, samples)
        previous = e0
        e0 = case.reset(case.at(offset) - 3, 1)
        timed.append((previous, e0 - 1))
        edge = case.program_delay(case.at(REACH2_QUIET), 2, 500.0)
        edge = case.program_delay(edge, 3, 500.0)
        case.program_delay(edge, 1, 7.0)

    # The last epoch: tracker settings for integration 1
    case.send(case.at(80), gains(255, 0, 0, 0), tracker(2, 1000), integration(SWEEP))

    # 1,000 samples, with impulses on ant1
    edge = case.program_delay(case.at(620), 1, 999.5)
    edge = case.program_delay(edge, 2, 1000.0)
    case.program_delay(edge, 3, 999.75)
    case.constant(case.at(620), 3000 - 620, (1,), 0, 0)
    for position in REACH2_IMPULSES:
        case.constant(case.at(position), 1, (1,), 64, 0)

    # Steps of ant1 at each p mod 4
    case.program_delay(case.at(5240), 1, 1000.0)
    position = 5300
    steps = []
    for phase in range(4):
        for samples in (0.0, 1000.0, 500.0, 1000.0):
            header = position + (phase - position - 12) % 4
            case.program_delay(case.at(header), 1, samples)
            steps.append((header + 12, samples))
            position = header + 48

    # Ramp through 512 samples: 508 to 516 over 800 positions
    case.program_delay(case.at(position), 1, 508.0, 0.01)
    ramp_end = position + 820
    case.program_delay(case.at(ramp_end), 1, 300.0)

    # Tracker results past the clamps
    edge = case.program_delay(case.at(7100), 2, 996.0, 0.0, -5.5)
    case.program_delay(edge, 3, 2.0, 0.0, 5.5)
    case.bursts(case.at(9800), case.at(REACH2_END) - 60, 0.15, short=(2, 16))
    case.finish(case.at(REACH2_END))

    require(case, case.model.epoch == len(resets) == len(REACH2_CHAIN) * 2 - 1, "resets as planned")
    for index, ((before, reset_edge), (offset, _)) in enumerate(zip(timed, REACH2_CHAIN)):
        record = resets[2 * index]
        require(case, record["last"] == reset_edge - 1 - before, "reset %d at its edge" % index)
        # Fills chosen for the last position minus 5 and later land at or after the reset edge.
        flying = [word for n, word in record["fills"][2] if n >= record["last"] - 5]
        require(case, flying and all(word <= 3 for word in flying),
                "a fill of word 0 to 3 in flight on ant2 at the reset %d edges after E0 (%s)" % (offset, flying))
    first = resets[-1]["blanked"]
    blanked = [case.model.tap_blanked[a][first[a]:] for a in range(4)]
    require(case, not [p for p in blanked[2] if 1001 <= p < 5300] and not [p for p in blanked[3] if 1001 <= p < 5300],
            "ant2 and ant3 unblanked at 1,000 samples from position 1001 to 5299")
    for position in REACH2_IMPULSES:
        seen = port_blanked(case, e0, position + 998, position + 1002)
        require(case, not seen, "the impulse at position %d blanked at %s" % (position, seen))
    for position, samples in steps:
        others = [p for a in (0, 2, 3) for p in blanked[a] if position - 1 <= p <= position + 3]
        require(case, not others, "ant1's step at position %d seen at the port (%s)" % (position, others))
    require(case, sorted({position % 4 for position, _ in steps}) == [0, 1, 2, 3], "steps at each p mod 4")
    require(case, ramp_end + 12 < 7100, "the ramp ends before the tracker's settings")
    runs = estimates(case)
    require(case, [run["number"] for run in runs] == [0, 1], "estimates of integrations 0 and 1")
    result = case.model.tracker_results[1]
    require(case, result["apply"] == 10816, "integration 1's results applied at position 10816")
    corrected = [(lane_.generator.P >> 16) + lane_.generator.xd for lane_ in case.model.lanes]
    require(case, not result["antennas"][2]["discarded_d"] and corrected[2] > 1000 << 16,
            "ant2 carried past 1,000 samples (%.2f)" % (corrected[2] / 65536))
    require(case, not result["antennas"][3]["discarded_d"] and corrected[3] < 0,
            "ant3 carried below 0 (%.2f)" % (corrected[3] / 65536))
    quiet_end(case)
    return case


# STEP ONTO WORDS HELD SINCE RESET
# Up to position 11 after a reset every delay is 0, and the bypass leaves words 1 to 4 in the
# window. An antenna then committed to EARLY_HOLD samples at E0 takes no word until its
# position EARLY_HOLD - 6, so a step down before that to a delay whose taps lie in words 1 to 3
# finds them held and blanks nothing. A fill in between, of a word before word 0 for instance,
# would evict them, and the position of the step and up to two after it would be blanked. At
# p mod 4 = 1 the words fetched again would still land in time, so the steps fall at the
# other three phases, one epoch per antenna and step.
EARLY_HOLD = 50
EARLY_STEPS = [(42, 28.0), (43, 28.0), (44, 30.0)]   # (first position at the new delay, samples)
EARLY_EPOCH = 100                                     # positions from E0 to the next reset


def early_step_case():
    case = Case("early_step", 1600, 31, "steps down from 50 samples before any word is taken onto words held from "
                "the reset delay, on each antenna at three p mod 4")
    e0 = start(case)
    steps = []
    for antenna in range(4):
        for position, samples in EARLY_STEPS:
            if steps:
                e0 = case.reset(case.at(EARLY_EPOCH), 3)
            case.program_delay(e0, antenna, float(EARLY_HOLD))
            edge = case.at(position - COMMIT_OFFSET - 4)
            require(case, case.program_delay(edge, antenna, samples) - 2 + COMMIT_OFFSET == case.at(position),
                    "the step at position %d" % position)
            steps.append((e0, antenna, position))
    case.finish(case.at(EARLY_EPOCH))

    require(case, sorted({position % 4 for _, _, position in steps}) == [0, 2, 3], "steps at p mod 4 = 0, 2 and 3")
    for e0, antenna, position in steps:
        seen = port_blanked(case, e0, position, position + 4)
        require(case, not seen, "ant%d's step at position %d blanked %s" % (antenna, position, seen))
    require(case, not case.status, "no status word")
    return case


# TRACKER RATE AT ITS CLAMP
# The tracker's rate vd saturates at 2^25 - 1 only after some 86 runs at the largest gain and
# error, and the position state xd saturates long before it, so vd's clamp shows at the ports
# only when vd comes back down far enough for xd to leave its own clamp. Then every estimate of
# xd and every delay of that antenna depends on the clamped value. The case runs the shortest
# integrations with beta_d = alpha_d = 255 and a peak minimum of 0, so every result is applied:
#
# 1. All four antennas carry constant samples. Every lag then has the same power, the lowest
#    index wins, and each run measures an error of -6 lags (-6144). xd reaches +512 samples
#    within some 13 runs and vd is driven into its clamp.
# 2. The samples turn to single-sample pulses every RATE_PULSE_SPACING positions, on ant1
#    RATE_PULSE_LAG samples after the others. With every delay at +512 samples, ant1 measures
#    +5 lags (5120) and the others -5, so ant1's vd falls by 326,400 a run while the others
#    stay clamped. Some 102 runs later ant1's xd leaves +512 samples, and the case ends
#    RATE_AFTER estimates after that.
#
# The blanked bursts of the numbering case give each estimates packet its slots.
RATE_PULSE_SPACING = 64
RATE_PULSE_LAG = 5
RATE_AFTER = 3
RATE_TOP = (1 << 25) - 1


def rate_clamp_case():
    case = Case("rate_clamp", 300000, 29, "tracker rate driven into its upper clamp by constant samples, then back "
                "down by pulses until the delay correction leaves its clamp")
    start(case)
    case.send(case.at(20), integration(SWEEP), gains(255, 255, 0, 0), tracker(0, 0), control(readout=False))
    for edge in range(case.at(400), case.cycles - 400, 320):
        case.blank(edge, 16)
    model = case.model

    def ant1(key):
        return model.tracker_results[-1]["antennas"][1][key] if model.tracker_results else None

    # 1. Constant samples, in steps so that the pulses can start right after the clamp
    position = 0
    while ant1("vd") != RATE_TOP:
        require(case, position < 140000, "ant1's rate clamped by position 140000")
        case.constant(case.at(position), 100, range(4), 40, -25)
        position += 100
        case.advance(case.at(position))
    clamped = len(model.tracker_results) - 1

    # 2. Pulses
    case.constant(case.at(position), case.cycles - case.at(position), range(4), 0, 0)
    for first in range(position + 8, case.cycles - case.e0 - 8, RATE_PULSE_SPACING):
        for antenna in range(4):
            case.constant(case.at(first + (RATE_PULSE_LAG if antenna == 1 else 0)), 1, (antenna,), 64, 0)
    case.advance_until(lambda m: m.tracker_results[-1]["antennas"][1]["xd"] < RATE_TOP, case.at(290000))
    left = len(model.tracker_results) - 1
    # Every status packet is an estimates packet of 14 words.
    case.advance_until(lambda m: len(case.status) >= 14 * (left + RATE_AFTER + 1), case.at(296000))
    case.finish(case.done + 300)

    runs = model.tracker_results
    require(case, all(run["antennas"][1]["m"] == 5120 for run in runs[clamped + 2:left]),
            "ant1 measures +5 lags through section 2")
    require(case, runs[clamped + 2]["antennas"][1]["vd"] < RATE_TOP and runs[left - 1]["antennas"][1]["xd"] == RATE_TOP,
            "ant1's rate leaves its clamp while its delay correction stays clamped")
    require(case, all(not a["discarded_d"] for run in runs[1:] for a in run["antennas"]), "every result applied")
    require(case, [run["number"] for run in estimates(case)] == list(range(left + RATE_AFTER + 1)),
            "estimates of every integration")
    quiet_end(case)
    return case


# STALE WINDOW SLOT
# A slot whose residue is never filled again keeps its word and tag while the taps advance
# by 1,024 words, so the tag comes round again. Word c is a candidate of the positions whose
# m = q - D lies in 4c-6 to 4c+4. While m keeps to the other five values of every 16
# (stale_free), or the position is 0 mod 4, no word of residue STALE_RESIDUE is fetched.
# ant1 goes to 500 samples, and from STALE_FIRST, where m enters such a stretch, DELAY_1 is
# committed every 6 to 10 positions at the rate 0x7fffffff, close to half a sample per
# position. Each commit either sets m back to the start of its stretch or moves it to the
# next one, whichever leaves D nearer 500 samples. The slot keeps word w0, the last of its
# residue fetched before the train, until the SRAM write of word w0 + 256 empties it. After
# 256 stretches the last commit puts tap x[m] into word w0 + 1024, which has the tag of w0.
# That word is fetched at the next position, ahead of the word of the newer taps, so the
# position of the jump is blanked. Had the slot stayed valid, the word would count as held
# and never be fetched, and that position and the next few would carry samples of word w0,
# 4,096 positions old.
#
# The configuration words on ant0 are blanked samples, so the port is blanked through most
# of the train and shows ant1 from its last separator on.
STALE_RESIDUE = 1
STALE_DELAY = 500
STALE_START = 30                              # effective position of DELAY_1 = 500 samples
STALE_FIRST = 605                             # effective position of the first commit of the train
STALE_RATE = 0x7FFFFFFF
STALE_SPACING = range(6, 11)
STALE_STRETCHES = 256
STALE_LAST = (6, 2)                           # last commit: spacing, and its m - 4 (w0 + 1024)
STALE_TAIL = 120                              # positions after the last commit


def stale_free(m):
    """True when no candidate of a position at m = q - D is a word of residue STALE_RESIDUE."""
    return (m - 4 * STALE_RESIDUE + 6) % 16 > 10


def rate_delays(samples, count):
    """D of the first `count` positions from a commit of `samples` at the rate STALE_RATE."""
    generator = lane.DelayGenerator(reach() << 16)
    generator.load_delay(samples << 16, STALE_RATE)
    return [generator.advance()[0] for _ in range(count)]


def stale_train():
    """(effective position, D) of every commit of the train, and the word w0 + 1024."""
    bottom = STALE_FIRST - STALE_DELAY
    if not stale_free(bottom) or stale_free(bottom - 1):
        raise SystemExit("stale_window: position %d does not start a stretch" % STALE_FIRST)
    target = (bottom - 5) // 4 + 1024
    position = STALE_FIRST
    stretch = 0
    train = []
    while stretch < STALE_STRETCHES - 1:
        options = []
        for start_m in (bottom, bottom + 16):
            samples = position - start_m
            for spacing in STALE_SPACING:
                delays = rate_delays(samples, spacing)
                if all(stale_free(n - d) or n % 4 == 0 for n, d in enumerate(delays, position)):
                    # Nearest D first, then the longest spacing
                    options.append((abs(delays[-1] - STALE_DELAY), -spacing, spacing, start_m, samples))
        if not options:
            raise SystemExit("stale_window: no commit keeps the residue out at position %d" % position)
        _, _, spacing, start_m, samples = min(options)
        train.append((position, samples))
        position += spacing
        if start_m != bottom:
            bottom = start_m
            stretch += 1

    # The last commit of the train keeps the residue out up to the jump.
    spacing, offset = STALE_LAST
    last, samples = train[-1]
    delays = rate_delays(samples, spacing)
    if not all(stale_free(n - d) or n % 4 == 0 for n, d in enumerate(delays, last)):
        raise SystemExit("stale_window: the jump at %d follows a position with the residue in reach" % (last + spacing))
    train.append((last + spacing, last + spacing - (4 * target + offset)))
    return train, target


def stale_window_case():
    train, target = stale_train()
    last = train[-1][0]
    case = Case("stale_window", last + STALE_TAIL + 20, 33, "DELAY_1 committed every 6 to 10 positions at half a sample "
                "per position so that no word of one residue is fetched, then taps in the word 1,024 words after the "
                "one its slot keeps")
    start(case)
    samples_rng = random.Random(33)
    buffer = case.model.lanes[1].buffer
    slot = target % 4
    formed = []                               # ant1 from the last commit on: (q, D, blanked)
    taps = buffer.taps

    def taps_watch(q, delay):
        values = taps(q, delay)
        if q >= last:
            formed.append((q, delay, values is None))
        return values

    buffer.taps = taps_watch

    commit_on(case, STALE_START, DELAY + 1, words32(STALE_DELAY << 16) + words32(0))
    for position, samples in train:
        commit_on(case, position, DELAY + 1, words32(samples << 16) + words32(STALE_RATE))
    for edge in range(case.cycles):
        for antenna in range(4):
            if case.data[antenna][edge] is None:
                case.data[antenna][edge] = pack(samples_rng.randint(-127, 127), samples_rng.randint(-127, 127))
    case.finish()

    spacings = [b - a for (a, _), (b, _) in zip(train, train[1:])]
    require(case, min(spacings) >= 6 and max(spacings) <= 10, "commits 6 to 10 positions apart")
    require(case, all(0 <= samples <= reach() for _, samples in train), "delays within the reach")
    fetched = [(q, word) for q, word in sorted(buffer.chosen.items()) if word % 4 == slot and q < last]
    require(case, fetched and fetched[-1][0] < STALE_FIRST and fetched[-1][1] == target - 1024,
            "word %d the last of its residue fetched, before the train (%s)" % (target - 1024, fetched[-3:]))
    require(case, buffer.word_data(target) != buffer.word_data(target - 1024), "words %d and %d differ" % (
        target - 1024, target))

    # Positions whose tap x[m] lies in word w0 + 1024, blanked by ant1 alone
    stale = [q for q, delay, blanked in formed if blanked and (q - delay) // 4 == target
             and not any(q in case.model.tap_blanked[a] for a in (0, 2, 3))]
    require(case, stale and stale[0] == last, "the jump's position blanked by ant1 alone (%s)" % formed[:6])
    require(case, all(case.outputs[case.e0 + q + LATENCY][1] & 1 for q in stale), "blanked at the port")
    require(case, not case.status, "no status word")
    return case

# MAIN
DEEP_SCENARIOS = {
    "reach": reach_case,
    "small": small_case,
    "reach2": reach2_case,
    "early_step": early_step_case,
    "rate_clamp": rate_clamp_case,
    "stale_window": stale_window_case,
}
LATENCY_DELAYS = (0, 1, 3, 4, 5, 17, 500, 999, 1000)
# The impulse's output at D = 1000 leaves at edge 2031, past the release's 2,000 cycles.
LATENCY_CYCLES = 2400
# The sustained workload's delays spread over the reach: ant0 crosses from the bypass (up to
# 8 samples) to SRAM reads as its correction grows, and ant3 stays more than 10 samples
# below the clamp at 1,000 over the whole run. Drift and phases are the release's.
SUSTAINED_ANTENNAS = [
    (6.0, 0.0, 0.10, 1.0, 4e-5, -5e-5),
    (337.3, 2e-5, 0.20, 1.6, -3e-5, 3e-5),
    (661.6, -3e-5, 0.55, -2.3, 6e-5, 0.0),
    (985.9, 0.0, 0.80, 0.7, -2e-5, -6e-5),
]


def scenarios():
    table = dict(gen_cases.SCENARIOS, delays=delays_deep, unwritten=unwritten_deep)
    table.update(DEEP_SCENARIOS)
    return table


def build_cases(args):
    table = scenarios()
    unknown = [name for name in args.names if name not in table]
    if unknown:
        raise SystemExit("unknown scenarios %s, expected some of %s" % (", ".join(unknown), ", ".join(table)))
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or table:
        case = table[name]()
        case.write(args.out)
        print("%-12s %6d cycles %5d status words %2d estimates %2d readouts" % (
            name, case.cycles, len(case.status), len(estimates(case)), len(readouts(case))))
        for line in sram_report(case):
            print("%-12s %s" % (name, line))


def build_latency(args):
    if args.list:
        print(" ".join(str(delay) for delay in LATENCY_DELAYS))
        return
    if not args.out:
        raise SystemExit("latency: --out is required")
    gen_latency.CYCLES = LATENCY_CYCLES
    os.makedirs(args.out, exist_ok=True)
    for delay in LATENCY_DELAYS:
        case = gen_latency.latency_case(delay)
        case.write(args.out)
        print("%-11s %5d cycles, impulse at edge %d, expected at edge %d" % (
            case.name, case.cycles, case.impulse, case.impulse + LATENCY + delay))


def build_sustained(args):
    if args.integrations < 2 or args.length < SWEEP or args.length % SWEEP:
        raise SystemExit("sustained: give at least 2 integrations and a length that is a multiple of %d" % SWEEP)
    gen_sustained.ANTENNAS[:] = SUSTAINED_ANTENNAS
    os.makedirs(args.out, exist_ok=True)
    case = gen_sustained.sustained(args.integrations, args.length, args.seed)
    case.write(args.out)
    lag_sums = sum(len(packet["sums"]) for packet in readouts(case))
    print("sustained: %d cycles, %d integrations, %d lag sums in %d readouts, %d status words" % (
        case.cycles, len(estimates(case)), lag_sums, len(readouts(case)), len(case.status)))
    print("sustained: input slots in bursts %.1f%%, output slots blanked %.1f%%" % (
        100 * gen_sustained.blanked_share(case, case.at(gen_sustained.BLANKING_START)),
        100 * case.model.blank_count / case.cycles))
    for antenna, values in enumerate(gen_sustained.delay_corrections(case)):
        print("sustained: ant%d delay correction %+.3f to %+.3f samples" % (antenna, min(values) / 1024, max(values) / 1024))
    for line in sram_report(case):
        print("sustained: " + line)


def build_saturation(args):
    names = list(gen_saturation.SCENARIOS)
    if args.list:
        print(" ".join(names))
        return
    if not args.out:
        raise SystemExit("saturation: --out is required")
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        case = gen_saturation.build(name)
        case.write(args.out)
        print("%-22s %6d cycles %4d status words %2d estimates %2d writes, saturated %s" % (
            name, case.cycles, len(case.status), len(estimates(case)), len(case.model.injections),
            gen_saturation.format_packets(case.planned)))


def main():
    parser = argparse.ArgumentParser(description="Build the long-baseline derivative's cases from the reference model "
                                     "at a delay buffer of 1,024 samples.")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="the bench scenarios")
    cases.add_argument("names", nargs="*", help="scenarios to build, all by default")
    cases.add_argument("--out", default=os.path.join(ROOT, "tests", "cases_deep"), help="folder for the case files")
    latency = commands.add_parser("latency", help="one impulse per programmed delay")
    latency.add_argument("--out", help="folder for the case files")
    latency.add_argument("--list", action="store_true", help="print the programmed delays and stop")
    sustained = commands.add_parser("sustained", help="the sustained workload")
    sustained.add_argument("--out", required=True, help="folder for the case files")
    sustained.add_argument("--integrations", type=int, default=gen_sustained.INTEGRATIONS,
                           help="finished integrations, each read out")
    sustained.add_argument("--length", type=int, default=gen_sustained.LENGTH,
                           help="programmed integration length in positions")
    sustained.add_argument("--seed", type=int, default=gen_sustained.SEED)
    saturation = commands.add_parser("saturation", help="the lag-sum saturation cases")
    saturation.add_argument("--out", help="folder for the case files")
    saturation.add_argument("--list", action="store_true", help="print the case names and stop")
    args = parser.parse_args()
    use_depth()
    {"cases": build_cases, "latency": build_latency, "sustained": build_sustained,
     "saturation": build_saturation}[args.command](args)


if __name__ == "__main__":
    main()
