from model.config import COMMIT_OFFSET, CONTROL, DELAY, PHASE, Parser, Registers
from model.correlator import Correlator, LagSums, requantize
from model.lane import DEPTHS, Lane, clamp, input_sample
from model.status import Readout, StatusGenerator, estimates_packet
from model.tracker import measure, update

LATENCY = 20
LOOKAHEAD = 3                                   # position p is formed once x[p+3] is in
# In the derivative the fill chosen for position q+1 may be the word of x[q+5], taken from
# the write register, so position q is formed once x[q+5] is in.
DEEP_LOOKAHEAD = 5
APPLY_DELAY = 1024
ABORT_WAIT = 8192


class Block:
    """The whole block, advanced one clock edge per call of ``step``.

    ``step(rst_n, ant)`` takes one ``(tvalid, tdata, tuser)`` tuple per antenna
    and returns ``(out_tvalid, out_tdata, out_tuser)`` as sampled at that edge,
    which is the output register loaded at the edge before.  ``trace`` names an
    antenna whose internals are printed at every position.

    Attributes kept for tests, over all resets:

    ``position``        position of the sample taken at the last edge, None in reset
    ``integrations``    one dict per finished integration
    ``tracker_results`` one dict per tracker run, completed at its apply position
    ``status_words``    status words in the order they appeared at the port
    ``blank_count``     blanked output slots seen at the port
    ``tap_blanked``     per antenna, the positions blanked by the tap check
    ``epoch``           number of resets seen, also stored in each record
    ``depth``           delay buffer size in samples: 512 (the release) or 1024 (the
                        long-baseline derivative, with the delay clamp at 1,000 samples
                        and the quad-word buffer)

    ``sram_activity()`` gives, per antenna over all resets, the delay SRAM's accesses and
    the positions modelled (depth 1024 only).

    ``inject(position, cell, re, im)`` writes a lag sum of the integrating bank
    at a position, as a test does in the SRAM, keeping a part given as None.
    ``injections`` lists the writes made.
    """

    def __init__(self, lags=16, trace=None, depth=512):
        if lags % 2 or not 12 <= lags <= 24:
            raise ValueError("LAGS must be even, 12 to 24")
        if depth not in DEPTHS:
            raise ValueError("the delay depth must be one of %s" % (DEPTHS,))
        self.depth = depth
        self.lags = lags
        self.half = lags // 2
        self.sweep = 16 * lags
        self.trace = trace
        # The reset registers start low, so the block is in reset from
        # power-up until rst_n has been sampled high.
        self.reset_pipe = [0, 0, 0]
        self.out = (0, 0, 0)
        self.in_reset = True
        self.position = None
        self.epoch = 0
        self.integrations = []
        self.tracker_results = []
        self.status_words = []
        self.blank_count = 0
        self.tap_blanked = [[] for _ in range(4)]
        self.injections = []
        self.sram_totals = [dict(positions=0, writes=0, reads=0, bypasses=0, idle=0) for _ in range(4)]
        self.lanes = []
        self.clear()

    # RESET

    def clear(self):
        self.next_position = 0
        if self.depth != 512:
            for totals, lane in zip(self.sram_totals, self.lanes):
                for key in totals:
                    totals[key] += getattr(lane.buffer, key)
        self.lanes = [Lane(self.depth) for _ in range(4)]
        self.parser = Parser()
        self.registers = Registers()
        self.commits = {}
        self.delay_commit = [None] * 4
        self.phase_commit = [None] * 4
        self.generated = {}
        self.outputs = {}
        self.pending_writes = {}
        self.correlator = Correlator(self.lags)
        self.lag_sums = LagSums(self.lags)
        self.status = StatusGenerator()

        self.bank = 0
        self.number = 0
        self.start = 0
        self.settings = self.registers.settings()
        self.finished_bank = None
        self.finished_number = None
        self.length_reached = None
        self.drain_request = None
        self.drain_start = None
        self.swap = None
        self.tracker_idle_at = None
        self.pending_run = None
        self.readout_held = False

    # PORTS

    def step(self, rst_n, ant):
        out = self.out
        if out[2] & 1:
            self.blank_count += 1
        if out[2] == 3:
            self.status_words.append(out[1])

        in_reset = self.reset_pipe[2] == 0
        self.reset_pipe = [1 if rst_n else 0, self.reset_pipe[0], self.reset_pipe[1]]
        if in_reset:
            if not self.in_reset:
                self.epoch += 1
                self.clear()
            self.in_reset = True
            self.position = None
            self.out = (0, 0, 0)
            return out
        self.in_reset = False

        position = self.next_position
        self.next_position += 1
        self.position = position
        for antenna in range(4):
            tvalid, tdata, tuser = ant[antenna]
            self.lanes[antenna].buffer.write(input_sample(tvalid, tdata, tuser, antenna == 0))
        tvalid, tdata, tuser = ant[0]
        packet = self.parser.take(tvalid, tdata, tuser)
        if packet is not None:
            self.commits[position + COMMIT_OFFSET] = packet

        if self.depth == 512:
            if position % 2 == 1 and position >= LOOKAHEAD:
                self.pair(position - LOOKAHEAD)
        elif position >= DEEP_LOOKAHEAD:
            self.quad_position(position - DEEP_LOOKAHEAD)

        if position >= LATENCY - 1:
            self.out = self.outputs.pop(position - LATENCY + 1)
        else:
            self.out = (0, 0, 0)
        return out

    # DELAY GENERATOR

    def generate(self, n):
        """D, f and phi of every antenna at position n."""
        packet = self.commits.get(n)
        register = packet[0] if packet else None
        if register is not None and DELAY <= register < DELAY + 4:
            self.delay_commit[register - DELAY] = n
        if register is not None and PHASE <= register < PHASE + 4:
            self.phase_commit[register - PHASE] = n

        if self.pending_run is not None and self.pending_run["apply"] == n:
            self.apply_tracker(n)

        values = []
        for antenna, lane in enumerate(self.lanes):
            generator = lane.generator
            if register == DELAY + antenna:
                words = packet[1]
                generator.load_delay(words[0] | words[1] << 16, signed(words[2] | words[3] << 16))
            if register == PHASE + antenna:
                words = packet[1]
                generator.load_phase(words[0] | words[1] << 16, signed(words[2] | words[3] << 16))
            state = (generator.xd, generator.vd, generator.xp, generator.vp)
            values.append(generator.advance() + (state,))
        self.generated[n] = values

    def apply_tracker(self, n):
        run = self.pending_run
        self.pending_run = None
        # Every dump of the measured integration, the drain's included, is in by now.
        saturated = self.lag_sums.saturated[self.finished_bank]
        for antenna, result in enumerate(run["antennas"]):
            result["saturated"] = saturated[antenna]
            generator = self.lanes[antenna].generator
            # A commit counts at its effective position.
            delay_kept = self.delay_commit[antenna] is not None and self.delay_commit[antenna] >= run["start"]
            phase_kept = self.phase_commit[antenna] is not None and self.phase_commit[antenna] >= run["start"]
            # An invalid result is reported as discarded for both quantities.
            result["discarded_d"] = not result["valid"] or delay_kept
            result["discarded_p"] = not result["valid"] or phase_kept
            if not result["discarded_d"]:
                generator.xd = result["xd"]
                generator.vd = result["vd"]
            if not result["discarded_p"]:
                generator.xp = result["xp"]
                generator.vp = result["vp"]
        self.status.post_estimates(n, estimates_packet(run["number"], run["length"], run["antennas"]))

    # DATAPATH

    def pair(self, p):
        for n in (p, p + 1):
            if n not in self.generated:
                self.generate(n)
        next_delay = self.generated[p + 1]
        for antenna, lane in enumerate(self.lanes):
            lane.buffer.read_pair(p, next_delay[antenna][0])
        self.position_step(p)
        self.position_step(p + 1)

    def quad_position(self, q):
        """Derivative: choose the fills up to position q+1, then form position q."""
        for n in (q, q + 1):
            if n not in self.generated:
                self.generate(n)
        for antenna, lane in enumerate(self.lanes):
            buffer = lane.buffer
            while buffer.next_choice <= q + 1:
                n = buffer.next_choice
                buffer.choose(n, self.generated[n][antenna][0])
        self.position_step(q)

    def sram_activity(self):
        """Per antenna over all resets: positions, writes, reads, bypasses, idle and accesses."""
        if self.depth == 512:
            raise ValueError("the release's delay SRAM is enabled in every cycle")
        result = []
        for totals, lane in zip(self.sram_totals, self.lanes):
            row = {key: value + getattr(lane.buffer, key) for key, value in totals.items()}
            row["accesses"] = row["writes"] + row["reads"]
            result.append(row)
        return result

    def position_step(self, n):
        generated = self.generated.pop(n)
        self.current = generated
        packet = self.commits.pop(n, None)
        readout_request = False
        if packet is not None:
            register, words = packet
            self.registers.apply(register, words)
            readout_request = register == CONTROL and words[0] & 1

        z = []
        blanked = False
        trace_row = None
        for antenna, lane in enumerate(self.lanes):
            delay, fraction, phi, _, _ = generated[antenna]
            taps, y, rotated = lane.position(n, delay, fraction, phi)
            if taps is None:
                blanked = True
                self.tap_blanked[antenna].append(n)
            if antenna == self.trace:
                trace_row = (delay, fraction, phi, taps, y, rotated)
            z.append(rotated)
        if blanked:
            z = [(0, 0)] * 4
        s_i = z[0][0] + z[1][0] + z[2][0] + z[3][0]
        s_q = z[0][1] + z[1][1] + z[2][1] + z[3][1]

        # Thresholds apply to the position being requantized, not to the
        # position at which the correlator uses the value.
        t_ant = self.registers.t_ant
        t_ref = self.registers.t_ref
        levels = []
        for z_i, z_q in z:
            levels.append(((requantize(z_i, t_ant), requantize(z_q, t_ant)),
                           (requantize(s_i - z_i, t_ref), requantize(s_q - z_q, t_ref))))

        draining = self.integration_step(n)
        for cell, re, im in self.pending_writes.pop(n, ()):
            self.write_sum(n, cell, re, im)
        frozen = self.correlator.frozen(n, blanked, draining)
        dumped = self.correlator.add(n, levels, frozen)
        if dumped is not None:
            self.lag_sums.accumulate(self.bank, *dumped)

        # A request is seen after the drain request of the same position.
        # Position 3 mod 4 is the readout slot of the lag-sum schedule, and
        # its read comes before the status word of the same position, so a
        # holding register emptied by that word is refilled at the next slot.
        if readout_request:
            self.request_readout(n)
        if n % 4 == 3:
            self.status.read_slot(n, self.lag_sums.sums)

        if blanked:
            word = self.status.slot(n)
            if word is None:
                self.outputs[n] = (1, 0, 1)
            else:
                self.outputs[n] = (1, word, 3)
        else:
            data = (clamp(s_i, -2047, 2047) & 0xFFF) << 12 | clamp(s_q, -2047, 2047) & 0xFFF
            self.outputs[n] = (1, data, 0)

        if trace_row is not None:
            delay, fraction, phi, taps, y, rotated = trace_row
            print(f"p={n} D={delay} f={fraction} phi={phi} taps={taps} y={y} z={rotated} "
                  f"s=({s_i},{s_q}) freeze={int(frozen)}")

    # INTEGRATION CONTROL

    def integration_step(self, n):
        """Swap, drain request and abort at position n; True while the drain runs."""
        if self.swap == n:
            self.finish_integration(n)

        # The count has reached the length once n - start >= length, and
        # the tracker is idle again from its apply position on.
        if self.drain_request is None:
            idle = self.tracker_idle_at is None or n >= self.tracker_idle_at
            if self.length_reached is None and idle and n - self.start >= self.settings["length"]:
                self.length_reached = n
            if self.length_reached is not None:
                running = self.status.running_readout()
                if running is not None and n >= self.length_reached + ABORT_WAIT:
                    running.aborted = True
                    running = None
                if running is None:
                    # The drain starts at the first sweep start at or after the
                    # position where it is requested.
                    self.drain_request = n
                    self.drain_start = -(-n // self.sweep) * self.sweep
                    self.swap = self.drain_start + self.sweep

        return self.drain_start is not None and self.drain_start <= n < self.swap

    def finish_integration(self, s):
        finished = self.bank
        measured = self.settings
        record = {
            "epoch": self.epoch,
            "number": self.number,
            "start": self.start,
            "drain": self.drain_start,
            "swap": s,
            "length": self.drain_start - self.start,
            "sums": list(self.lag_sums.sums[finished]),
        }
        self.integrations.append(record)

        self.bank ^= 1
        self.lag_sums.start(self.bank)
        self.finished_bank = finished
        self.finished_number = self.number
        self.number += 1
        self.start = s
        self.settings = self.registers.settings()
        self.length_reached = None
        self.drain_request = None
        self.drain_start = None
        self.swap = None

        # The tracker works from the correction state of position s.
        generated = self.current
        antennas = []
        for antenna in range(4):
            sums = record["sums"][antenna * self.lags:(antenna + 1) * self.lags]
            result = measure(sums, measured["shift"], measured["peak_min"])
            state = generated[antenna][4]
            result["xd"], result["vd"], result["xp"], result["vp"] = update(
                state, result["m"], result["theta"], measured["gains"])
            result["discarded_d"] = None
            result["discarded_p"] = None
            antennas.append(result)
        run = {
            "epoch": self.epoch,
            "number": record["number"],
            "start": record["start"],
            "length": record["length"],
            "swap": s,
            "apply": s + APPLY_DELAY,
            "antennas": antennas,
        }
        self.tracker_results.append(run)
        self.pending_run = run
        self.tracker_idle_at = run["apply"]

        if self.readout_held:
            self.readout_held = False
            self.status.start_readout(Readout(self.finished_number, self.finished_bank, 4 * self.lags, s))

    # TEST WRITES
    # A write at position n lands after the swap of n and before the dump of n. It is refused
    # before the cell's first dump into the integrating bank and outside 32 bits.

    def inject(self, position, cell, re, im):
        if self.position is not None and position <= self.position + LOOKAHEAD:
            raise ValueError("position %d has already been modelled" % position)
        self.pending_writes.setdefault(position, []).append((cell, re, im))

    def write_sum(self, n, cell, re, im):
        old = self.lag_sums.sums[self.bank][cell]
        new = (old[0] if re is None else re, old[1] if im is None else im)
        self.lag_sums.write(self.bank, cell, *new)
        self.injections.append({"epoch": self.epoch, "position": n, "number": self.number, "bank": self.bank,
                                "cell": cell, "old": old, "new": new})

    # LAG READOUT

    def request_readout(self, n):
        # A request is ignored until the trailer of the last readout has been sent.
        if self.readout_held or self.status.readout_in_flight():
            return
        if self.drain_request is not None or self.finished_bank is None:
            self.readout_held = True
            return
        self.status.start_readout(Readout(self.finished_number, self.finished_bank, 4 * self.lags, n))


def signed(value):
    return value - (1 << 32) if value & (1 << 31) else value
