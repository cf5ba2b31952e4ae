#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import multiprocessing
import os
import resource
import sys
import time
from importlib import metadata

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from scan_chains_to_hex import ChainError, read_chains  # noqa: E402
from cnf import ConeSolver  # noqa: E402
from faults import (ABORTED, CLASS_NAMES, DETECTED, MEMORY, PENDING, REDUNDANT, SHIFT, UNTESTABLE,  # noqa: E402
                    FaultList)
from liberty import LibertyError, read_liberty  # noqa: E402
from model import CaptureModel, ModelError  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402
from simulator import Simulator  # noqa: E402

PYSAT_VERSION = "1.9.dev24"
BATCH = 64

# The testbench drives the inputs and reads the outputs in this order.
PATTERN_INPUTS = ["rst_n"] + [
    name for lane in range(4) for name in
    ["ant%d_tvalid" % lane] + ["ant%d_tuser[%d]" % (lane, bit) for bit in (1, 0)] +
    ["ant%d_tdata[%d]" % (lane, bit) for bit in range(15, -1, -1)]
] + ["scan_in[%d]" % bit for bit in range(7, -1, -1)]
PATTERN_OUTPUTS = ["out_tvalid"] + ["out_tuser[%d]" % bit for bit in (1, 0)] + \
    ["out_tdata[%d]" % bit for bit in range(23, -1, -1)]


class AtpgError(Exception):
    pass


def log(text):
    print("atpg: %s" % text, flush=True)


def pack(bits):
    # Rows are patterns; the result holds one word a source, bit i from row i.
    words = np.zeros(bits.shape[1], dtype=np.uint64)
    for row in range(bits.shape[0]):
        words |= bits[row].astype(np.uint64) << np.uint64(row)
    return words


def lowest_bit(mask):
    mask = int(mask)
    return (mask & -mask).bit_length() - 1


# SAT WORKERS
# The pool is forked after the model is built, so each worker reads it from memory.
SOLVER = None


def solve_task(task):
    fault_id, element, position, value = task
    status, pattern = SOLVER.solve(fault_id, element, position, value)
    if status != "untestable":
        return status, pattern
    # Untestable with the SRAMs unknown: testable if they were transparent?
    status, _ = SOLVER.solve(fault_id, element, position, value, transparent=True)
    if status == "detected":
        return "memory", None
    if status == "untestable":
        return "redundant", None
    return "memory_undecided", None


class Run:
    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.times = {}

    def stage(self, name, began):
        self.times[name] = time.time() - began

    def load(self):
        args = self.args
        began = time.time()
        for path in [args.netlist, args.chains, args.library] + args.liberty:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise AtpgError("%s is missing or empty" % path)
        try:
            installed = metadata.version("python-sat")
        except metadata.PackageNotFoundError:
            installed = None
        if installed != PYSAT_VERSION:
            raise AtpgError("python-sat %s is needed, found %s (python3 -m pip install --break-system-packages "
                            "python-sat==%s)" % (PYSAT_VERSION, installed, PYSAT_VERSION))

        module = read_netlist(args.netlist, args.top)
        used = {instance.cell for instance in module.instances}
        cells = read_liberty(args.liberty, used)
        listed = read_chains(args.chains)
        for index, chain in enumerate(listed):
            if len(chain["flops"]) != chain["length"]:
                raise AtpgError("chain %d lists %d flops, its header says %d" % (index, len(chain["flops"]), chain["length"]))
        chains = [chain["flops"] for chain in listed]
        self.model = CaptureModel(module, cells, chains)
        self.module = module
        model = self.model
        names = {bit for bit, _ in model.primary_inputs}
        if names != set(PATTERN_INPUTS):
            raise AtpgError("inputs differ from the testbench's: %s" % sorted(names ^ set(PATTERN_INPUTS)))
        names = {bit for bit, _ in model.primary_outputs}
        if names != set(PATTERN_OUTPUTS):
            raise AtpgError("outputs differ from the testbench's: %s" % sorted(names ^ set(PATTERN_OUTPUTS)))
        for text in model.warnings[:20]:
            log("warning: %s" % text)
        log("%d instances, %d model elements, %d sources, %d observed nets, %d unknown nets, %d chains of %s flops" % (
            len(model.instances), len(model.elements), len(model.sources), len(model.observed), len(model.unknown),
            len(chains), "/".join(str(len(chain)) for chain in chains)))
        self.faults = FaultList(model)
        self.faults.classify()
        self.simulator = Simulator(args.library, model, args.threads)
        self.stage("model", began)

    # FAULT SIMULATION
    def targets(self):
        return [fault for fault in self.faults.faults if fault.status == PENDING and fault.rule is None]

    def simulate_batch(self, bits, targets, first_pattern):
        words = pack(bits)
        self.simulator.simulate(words, bits.shape[0], [])
        elements = np.array([fault.element for fault in targets], dtype=np.int32)
        positions = np.array([fault.position for fault in targets], dtype=np.int32)
        values = np.array([fault.value for fault in targets], dtype=np.int32)
        masks = self.simulator.detect(bits.shape[0], elements, positions, values)
        detected = 0
        for fault, mask in zip(targets, masks):
            if mask:
                fault.status = DETECTED
                fault.pattern = first_pattern + lowest_bit(mask)
                detected += 1
        return detected

    def random_patterns(self):
        args = self.args
        began = time.time()
        generator = np.random.default_rng(args.seed)
        model = self.model
        gates = sorted(self.faults.gate_rule)
        gate_nets = [model.gate_enable[gate] for gate in gates]
        self.gate_low = set()
        self.patterns = []
        quiet = 0
        while len(self.patterns) < args.random_limit:
            bits = generator.integers(0, 2, size=(BATCH, len(model.sources)), dtype=np.uint8)
            targets = self.targets()
            words = pack(bits)
            if gate_nets:
                _, zero = self.simulator.simulate(words, BATCH, gate_nets)
                for gate, mask in zip(gates, zero):
                    if mask:
                        self.gate_low.add(gate)
            detected = self.simulate_batch(bits, targets, len(self.patterns))
            self.patterns.extend(bits)
            quiet = quiet + 1 if detected < args.random_gain else 0
            if quiet >= 4:
                break
        self.random_count = len(self.patterns)
        log("%d random patterns leave %d faults to the SAT stage" % (self.random_count, len(self.targets())))
        self.stage("random", began)

    # SAT
    def deterministic_patterns(self):
        global SOLVER
        args = self.args
        began = time.time()
        SOLVER = ConeSolver(self.model, args.budget)
        self.sat_counts = {"detected": 0, "redundant": 0, "memory": 0, "memory_undecided": 0, "aborted": 0,
                           "unconfirmed": 0}
        generator = np.random.default_rng(args.seed + 1)
        context = multiprocessing.get_context("fork")
        index_of = {id(fault): index for index, fault in enumerate(self.faults.faults)}
        with context.Pool(args.threads) as pool:
            while True:
                targets = self.targets()
                if not targets:
                    break
                chosen = targets[:args.round]
                tasks = [(index_of[id(fault)], fault.element, fault.position, fault.value) for fault in chosen]
                results = pool.map(solve_task, tasks, chunksize=1)
                fresh = []
                claimed = []
                for fault, (status, pattern) in zip(chosen, results):
                    if status == "detected":
                        fresh.append(pattern)
                        claimed.append(fault)
                    elif status == "redundant":
                        fault.status = REDUNDANT
                    elif status in ("memory", "memory_undecided"):
                        fault.status = MEMORY
                    else:
                        fault.status = ABORTED
                    self.sat_counts[status] += 1
                fresh = self.merge(fresh, generator)
                for start in range(0, len(fresh), BATCH):
                    bits = np.array(fresh[start:start + BATCH], dtype=np.uint8)
                    self.simulate_batch(bits, self.targets(), len(self.patterns))
                    self.patterns.extend(bits)
                for fault in claimed:
                    if fault.status != DETECTED:
                        fault.status = ABORTED
                        self.sat_counts["unconfirmed"] += 1
                log("SAT round: %d faults, %d cubes in %d patterns, %d faults left" % (
                    len(chosen), len(claimed), len(fresh), len(self.targets())))
        self.stage("sat", began)

    def merge(self, cubes, generator):
        # Cubes that agree on every bit they set share a pattern; the open bits are random.
        count = len(self.model.sources)
        merged = []
        for cube in cubes:
            positions = np.fromiter(cube.keys(), dtype=np.int64, count=len(cube))
            values = np.fromiter(cube.values(), dtype=np.int8, count=len(cube))
            for pattern in merged:
                held = pattern[positions]
                if np.all((held < 0) | (held == values)):
                    pattern[positions] = values
                    break
            else:
                pattern = np.full(count, -1, dtype=np.int8)
                pattern[positions] = values
                merged.append(pattern)
        result = []
        for pattern in merged:
            fill = generator.integers(0, 2, size=count, dtype=np.int8)
            result.append(np.where(pattern < 0, fill, pattern).astype(np.uint8))
        return result

    # A clock gate's scan enable stuck at its capture value stops the shift clock where
    # the gate's enable is low. The shift test sees that when a random state, which a
    # shift of random data passes through, has the enable low. A gate whose enable can
    # never be low is not affected at all.
    def shift_rule(self):
        never = set()
        for gate in sorted(self.faults.gate_rule):
            if gate not in self.gate_low and SOLVER.justify(self.model.gate_enable[gate], 0) is False:
                never.add(gate)
        self.gate_never = never
        for fault in self.faults.faults:
            if fault.rule is not None and fault.status == PENDING:
                if any(gate in self.gate_low for gate in fault.rule):
                    fault.status = SHIFT
                elif all(gate in never for gate in fault.rule):
                    fault.status = REDUNDANT
                else:
                    fault.status = ABORTED

    # COMPACTION
    # Reverse-order fault simulation: a pattern stays when it is the first, from the
    # end, to detect a fault.
    def compact(self):
        began = time.time()
        detected = [fault for fault in self.faults.faults if fault.status == DETECTED and fault.element >= 0]
        for fault in detected:
            fault.status = PENDING
        patterns = np.array(self.patterns, dtype=np.uint8)
        kept = set()
        end = len(patterns)
        while end > 0:
            start = max(0, end - BATCH)
            order = list(range(end - 1, start - 1, -1))
            targets = [fault for fault in detected if fault.status == PENDING]
            if not targets:
                break
            self.simulate_batch(patterns[order], targets, 0)
            for fault in targets:
                if fault.status == DETECTED:
                    kept.add(order[fault.pattern])
            end = start
        missing = [fault for fault in detected if fault.status != DETECTED]
        if missing:
            raise AtpgError("%d detected faults not detected again in compaction" % len(missing))

        # The kept set in its first order, simulated forward once more for the record.
        self.final = patterns[sorted(kept)]
        self.final_random = sum(1 for index in kept if index < self.random_count)
        for fault in detected:
            fault.status = PENDING
        for start in range(0, len(self.final), BATCH):
            self.simulate_batch(self.final[start:start + BATCH], [fault for fault in detected if fault.status == PENDING],
                                start)
        missing = [fault for fault in detected if fault.status != DETECTED]
        if missing:
            raise AtpgError("%d faults lost by the compacted set" % len(missing))
        log("compaction keeps %d of %d patterns" % (len(self.final), len(patterns)))
        self.stage("compaction", began)

    # OUTPUT
    def responses(self):
        model = self.model
        nets = [model.flop_next[flop] for chain in model.chains for flop in chain]
        nets += [model.outputs[name] for name in PATTERN_OUTPUTS]
        codes = []
        for start in range(0, len(self.final), BATCH):
            bits = self.final[start:start + BATCH]
            one, zero = self.simulator.simulate(pack(bits), bits.shape[0], nets)
            for row in range(bits.shape[0]):
                bit = np.uint64(1) << np.uint64(row)
                is_one = (one & bit) != 0
                is_zero = (zero & bit) != 0
                codes.append(np.where(is_one, 1, np.where(is_zero, 0, 2)).astype(np.uint8))
        return codes

    def write_patterns(self, path):
        model = self.model
        chains = model.chains
        length = max(len(chain) for chain in chains)
        source_index = {name: index for index, name in enumerate(model.source_names)}
        inputs = [source_index[name] for name in PATTERN_INPUTS]
        codes = self.responses()
        symbols = "01x"

        # Shift arithmetic: a bit moving into position j is inverted by the flop and by
        # the inverters of its link, so the parity from scan_in to position j is the sum.
        parity = []
        out_parity = []
        for number, chain in enumerate(chains):
            running = []
            total = 0
            for position in range(len(chain)):
                total ^= 1 ^ (model.link_inversions[(number, position)] & 1)
                running.append(total)
            parity.append(running)
            out_parity.append(model.out_inversions[number] & 1)

        with open(path, "w") as handle:
            handle.write("atpg_patterns 1\n")
            handle.write("chains %d length %d patterns %d inputs %d outputs %d\n" % (
                len(chains), length, len(self.final), len(PATTERN_INPUTS), len(PATTERN_OUTPUTS)))
            offset = len(model.primary_inputs)
            for number, bits in enumerate(self.final):
                handle.write("pattern %d\n" % number)
                handle.write("pi %s\n" % "".join(str(bits[index]) for index in inputs))
                response = codes[number]
                flops = sum(len(chain) for chain in chains)
                handle.write("po %s\n" % "".join(symbols[code] for code in response[flops:]))
                base = 0
                unloads = []
                for chain_number, chain in enumerate(chains):
                    size = len(chain)
                    load = ["0"] * length
                    for position in range(size):
                        value = int(bits[offset + base + position]) ^ parity[chain_number][position]
                        load[length - 1 - position] = str(value)
                    handle.write("load %d %s\n" % (chain_number, "".join(load)))
                    unload = ["x"] * length
                    for cycle in range(size):
                        position = size - 1 - cycle
                        code = response[base + position]
                        if code == 2:
                            continue
                        # From position to the end of the chain: the flops after it.
                        flips = parity[chain_number][size - 1] ^ parity[chain_number][position]
                        unload[cycle] = str(code ^ flips ^ out_parity[chain_number])
                    unloads.append("unload %d %s\n" % (chain_number, "".join(unload)))
                    base += size
                handle.writelines(unloads)
            handle.write("end\n")

    def write_report(self, path, fault_path):
        args = self.args
        model = self.model
        faults = self.faults.faults
        counts = {code: 0 for code, _ in CLASS_NAMES}
        for fault in faults:
            if fault.status not in counts:
                raise AtpgError("fault %s/%s stuck-at-%d left unclassified" % (fault.instance, fault.pin, fault.value))
            counts[fault.status] += 1
        total = len(faults)
        detected = counts[DETECTED] + counts[SHIFT]
        untestable = sum(counts[code] for code in UNTESTABLE)
        with open(args.netlist, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        usage = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss,
                    resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
        lines = [
            "ATPG REPORT",
            "netlist       %s (sha1 %s)" % (args.netlist, digest),
            "top           %s" % args.top,
            "chains        %s, %s flops" % (args.chains, "/".join(str(len(chain)) for chain in model.chains)),
            "threads       %d, seed %d, conflict budget %d a fault" % (args.threads, args.seed, args.budget),
            "model         %d instances, %d elements, %d levels, %d sources, %d observed, %d unknown" % (
                len(model.instances), len(model.elements), self.simulator.levels, len(model.sources),
                len(model.observed), len(model.unknown)),
            "",
            "FAULT CLASSES",
        ]
        for code, name in CLASS_NAMES:
            lines.append("%-4s %-30s %9d  %6.2f%%" % (code, name, counts[code], 100.0 * counts[code] / total))
        lines.append("     %-30s %9d" % ("all faults", total))
        lines += [
            "",
            "fault coverage  %.3f%%  (%d of %d)" % (100.0 * detected / total, detected, total),
            "test coverage   %.3f%%  (%d of %d testable)" % (100.0 * detected / (total - untestable), detected,
                                                             total - untestable),
            "patterns        %d  (%d of them random; %d random and %d SAT patterns before compaction)" % (
                len(self.final), self.final_random, self.random_count, len(self.patterns) - self.random_count),
            "SAT stage       %s" % ", ".join("%s %d" % item for item in self.sat_counts.items()),
            "clock gates     %d with scan enable faults of shift alone: %d enabled low in a random state, "
            "%d never low, %d undecided" % (len(self.faults.gate_rule), len(self.gate_low), len(self.gate_never),
                                            len(self.faults.gate_rule) - len(self.gate_low) - len(self.gate_never)),
            "time            %s, total %.0f s" % (", ".join("%s %.0f s" % item for item in self.times.items()),
                                                  time.time() - self.started),
            "memory          %.2f GB peak resident" % (usage / 1048576.0),
        ]
        for text in model.warnings:
            lines.append("warning: %s" % text)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        # No time stamp in the gzip header, so that two runs give the same file.
        with open(fault_path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as packed:
            for fault in faults:
                packed.write(("%s %s %s %d %s %d\n" % (fault.status, fault.instance, fault.pin, fault.value, fault.cell,
                                                       fault.pattern)).encode())
        print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Stuck-at ATPG of the block's capture cycle under full scan.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--library", required=True, help="the fault simulator, built as a shared library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflicts a fault before it is aborted")
    parser.add_argument("--random-limit", type=int, default=8192)
    parser.add_argument("--random-gain", type=int, default=16, help="random batches end after four that detect fewer")
    parser.add_argument("--round", type=int, default=256, help="faults given to SAT between fault simulations")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    run = Run(args)
    try:
        run.load()
        run.random_patterns()
        run.deterministic_patterns()
        run.shift_rule()
        run.compact()
        run.write_patterns(os.path.join(args.out, "patterns.txt"))
        run.write_report(os.path.join(args.out, "report.txt"), os.path.join(args.out, "faults.txt.gz"))
    except (OSError, AtpgError, ChainError, LibertyError, ModelError, NetlistError, ValueError) as error:
        print("atpg: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
