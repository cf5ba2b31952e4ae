#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
LOGIC_CELL = re.compile(r"^(?!SDFH|ICG|TIE)")


def tie_pin(args):
    # The middle one of the detected input pins of logic cells, so that the choice does
    # not fall on the port logic that sorts first.
    candidates = []
    with gzip.open(args.faults, "rt") as handle:
        for line in handle:
            status, instance, pin, value, cell, pattern = line.split()
            if status == "DT" and 0 <= int(pattern) < args.below and LOGIC_CELL.match(cell) and pin.startswith(("A", "B", "C")):
                candidates.append((instance, pin, int(value), cell, int(pattern)))
    if not candidates:
        print("corrupt: no detected input pin below pattern %d" % args.below, file=sys.stderr)
        return 1
    instance, pin, value, cell, pattern = candidates[len(candidates) // 2]

    with open(args.netlist) as handle:
        lines = handle.readlines()
    inside = False
    done = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and not done:
            inside = match.group(2).lstrip("\\") == instance and match.group(1) == cell
        if inside:
            replaced, count = re.subn(r"\.%s\(([^()]*)\)" % re.escape(pin), ".%s(1'b%d)" % (pin, value), line)
            if count:
                lines[index] = replaced
                done = True
                inside = False
            elif line.rstrip().endswith(");"):
                inside = False
    if not done:
        print("corrupt: pin %s of %s not found in %s" % (pin, instance, args.netlist), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("corrupt: %s.%s (%s) tied to %d, detected by pattern %d, in %s" % (instance, pin, cell, value, pattern, args.out))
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
    parser = argparse.ArgumentParser(description="Bad inputs for the pattern bench.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="tie one detected input pin to its stuck value")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--faults", required=True, help="faults.txt.gz of the ATPG")
    netlist.add_argument("--below", type=int, default=32, help="take a fault that one of the first patterns detects")
    netlist.add_argument("--out", required=True)
    patterns = commands.add_parser("patterns", help="flip the first expected bit of the unloads")
    patterns.add_argument("--patterns", required=True)
    patterns.add_argument("--out", required=True)
    args = parser.parse_args()
    return tie_pin(args) if args.command == "netlist" else flip_bit(args)


if __name__ == "__main__":
    sys.exit(main())
