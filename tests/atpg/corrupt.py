#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts", "atpg"))

from liberty import read_liberty  # noqa: E402

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
LOGIC_CELL = re.compile(r"^(?!SDFH|ICG|TIE)")


def read_faults(path):
    with gzip.open(path, "rt") as handle:
        for line in handle:
            status, instance, pin, value, cell, pattern = line.split()
            yield status, instance, pin, int(value), cell, int(pattern)


def connect_pin(lines, instance, cell, pin, text):
    # Connects the pin of the instance to text and gives the old connection, or None.
    inside = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            inside = match.group(2).lstrip("\\") == instance and match.group(1) == cell
        if inside:
            found = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), line)
            if found:
                lines[index] = line[:found.start()] + ".%s(%s)" % (pin, text) + line[found.end():]
                return found.group(1).strip()
            if line.rstrip().endswith(");"):
                inside = False
    return None


def tie_pin(args):
    # The middle one of the detected input pins of logic cells, so that the choice does
    # not fall on the port logic that sorts first.
    candidates = []
    for status, instance, pin, value, cell, pattern in read_faults(args.faults):
        if status == "DT" and 0 <= pattern < args.below and LOGIC_CELL.match(cell) and pin.startswith(("A", "B", "C")):
            candidates.append((instance, pin, value, cell, pattern))
    if not candidates:
        print("corrupt: no detected input pin below pattern %d" % args.below, file=sys.stderr)
        return 1
    instance, pin, value, cell, pattern = candidates[len(candidates) // 2]

    with open(args.netlist) as handle:
        lines = handle.readlines()
    if connect_pin(lines, instance, cell, pin, "1'b%d" % value) is None:
        print("corrupt: pin %s of %s not found in %s" % (pin, instance, args.netlist), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("corrupt: %s.%s (%s) tied to %d, detected by pattern %d, in %s" % (instance, pin, cell, value, pattern, args.out))
    return 0


def draw_faults(args):
    redundant = []
    detected = []
    for fault in read_faults(args.faults):
        if fault[0] == "RE":
            redundant.append(fault)
        elif fault[0] == "DT":
            detected.append(fault)
    if len(redundant) < args.count or len(detected) < args.detected:
        print("corrupt: %d redundant and %d detected faults in %s, %d and %d asked" % (
            len(redundant), len(detected), args.faults, args.count, args.detected), file=sys.stderr)
        return 1
    generator = random.Random(args.seed)
    chosen = generator.sample(redundant, args.count) + generator.sample(detected, args.detected)

    cells = read_liberty(args.liberty, {fault[4] for fault in chosen})
    with open(args.netlist) as handle:
        original = handle.readlines()
    end = max(index for index, line in enumerate(original) if line.startswith("endmodule"))

    os.makedirs(args.out, exist_ok=True)
    for number, (status, instance, pin, value, cell, _) in enumerate(chosen, 1):
        name = "fault_%02d" % number
        lines = list(original)
        direction = cells[cell].pins.get(pin)
        if direction == "input":
            wired = connect_pin(lines, instance, cell, pin, "1'b%d" % value)
        elif direction == "output":
            # The driver is cut off and the net is driven from the constant, so every
            # load of the net and a port on it see the stuck value.
            wired = connect_pin(lines, instance, cell, pin, "")
            if wired:
                lines.insert(end, " assign %s = 1'b%d;\n" % (wired, value))
        else:
            print("corrupt: %s is no input or output of %s" % (pin, cell), file=sys.stderr)
            return 1
        if not wired:
            print("corrupt: pin %s of %s is not connected in %s" % (pin, instance, args.netlist), file=sys.stderr)
            return 1
        with open(os.path.join(args.out, name + ".v"), "w") as handle:
            handle.writelines(lines)
        print(name, status, instance, pin, value, cell, direction, wired)
    return 0


def flip_bit(args):
    with open(args.patterns) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == "unload":
            bits = words[2]
            position = next((place for place, symbol in enumerate(bits) if symbol in "01"), None)
            if position is None:
                continue
            flipped = bits[:position] + ("1" if bits[position] == "0" else "0") + bits[position + 1:]
            lines[index] = "unload %s %s\n" % (words[1], flipped)
            with open(args.out, "w") as handle:
                handle.writelines(lines)
            print("corrupt: line %d, chain %s, shift %d flipped to %s, in %s" % (
                index + 1, words[1], position, flipped[position], args.out))
            return 0
    print("corrupt: no expected bit in %s" % args.patterns, file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the pattern bench and the redundancy check.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="tie one detected input pin to its stuck value")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--faults", required=True, help="faults.txt.gz of the ATPG")
    netlist.add_argument("--below", type=int, default=32, help="take a fault that one of the first patterns detects")
    netlist.add_argument("--out", required=True)
    patterns = commands.add_parser("patterns", help="flip the first expected bit of the unloads")
    patterns.add_argument("--patterns", required=True)
    patterns.add_argument("--out", required=True)
    sample = commands.add_parser("sample", help="netlist copies with drawn faults, each pin tied to its stuck value")
    sample.add_argument("--netlist", required=True)
    sample.add_argument("--faults", required=True, help="faults.txt.gz of the ATPG")
    sample.add_argument("--liberty", nargs="+", required=True)
    sample.add_argument("--count", type=int, default=8, help="redundant faults")
    sample.add_argument("--detected", type=int, default=0, help="detected faults drawn after them")
    sample.add_argument("--seed", type=int, default=1)
    sample.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()
    actions = {"netlist": tie_pin, "patterns": flip_bit, "sample": draw_faults}
    return actions[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
