"""Gives the spare flops of a patched netlist the names of the RTL registers they hold."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="patch_map.csv with spare and register columns")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the RTL, for the register names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.map, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("register")]
    if not rows:
        sys.exit("rename_registers: no register in " + args.map)
    synth = open(args.synth).read()
    text = open(args.netlist).read()

    for row in rows:
        found = re.search(r"\\" + re.escape(row["register"]) + r"(\$\w+)? ", synth)
        if not found:
            sys.exit(f"rename_registers: {row['register']} is not a register of {args.synth}")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(row["spare"]) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + found.group(0) + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename_registers: {row['spare']} appears {count} times in {args.netlist}")
        print(f"{row['spare']} -> {found.group(0).strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rename_registers: {len(rows)} spare flops renamed")


main()
