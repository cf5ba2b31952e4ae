#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
LENGTH_LIMIT = 1 << 16
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
SCAN_FLOP = re.compile(r"^SDFH")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = HEADER.match(text)
            if match:
                index, port_in, port_out, length = (int(group) for group in match.groups())
                if index != len(chains) or port_in != index or port_out != index:
                    raise ChainError("%s:%d: chain %d out of order" % (path, number, index))
                chains.append({"length": length, "flops": []})
            elif chains and re.match(r"^\S+$", text):
                chains[-1]["flops"].append(text)
            else:
                raise ChainError("%s:%d: unparsed line: %r" % (path, number, text))
    return chains


def read_masters(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def check(chains, masters):
    if len(chains) != CHAIN_COUNT:
        raise ChainError("%d chains, the design has %d" % (len(chains), CHAIN_COUNT))
    seen = set()
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        if len(flops) != chain["length"] or not 0 < len(flops) < LENGTH_LIMIT:
            raise ChainError("chain %d lists %d flops, its header says %d" % (index, len(flops), chain["length"]))
        for flop in flops:
            if flop in seen:
                raise ChainError("%s stands in two chains" % flop)
            seen.add(flop)
            if masters is not None:
                master = masters.get(flop)
                if master is None:
                    raise ChainError("chain %d names %s, which the netlist lacks" % (index, flop))
                if not SCAN_FLOP.match(master):
                    raise ChainError("chain %d names %s, a %s and no scan flop" % (index, flop, master))


def main():
    parser = argparse.ArgumentParser(description="Writes chain lengths and inversion parities for the scan shift bench.")
    parser.add_argument("chains", help="scan_chains.txt of the stitching stage")
    parser.add_argument("output", help="hex file for $readmemh")
    parser.add_argument("--netlist", help="netlist whose instances the chains must name")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        masters = read_masters(args.netlist) if args.netlist else None
        check(chains, masters)
    except (OSError, ChainError, ValueError) as error:
        print("scan chains: %s" % error, file=sys.stderr)
        return 1

    # Each word is {parity, 15'b0, length}. Every SDFH cell passes its scan input on
    # inverted at QN, so a chain inverts when its length is odd.
    with open(args.output, "w") as handle:
        for chain in chains:
            length = len(chain["flops"])
            handle.write("%08x\n" % ((length % 2) << 31 | length))
    print("scan chains: %s" % " ".join(str(len(chain["flops"])) for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
