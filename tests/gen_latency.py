#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import LATENCY, Case, require, start  # noqa: E402

DELAYS = (0, 1, 17, 500)
IMPULSE = 1000                  # position of the impulse, after the taps of the longest delay are written
CYCLES = 2000
# The long-baseline derivative (depth 1024): the bypass delays up to 8 and either side of a
# word boundary, and the reach. The impulse's output at D = 1000 leaves at edge 2031.
DEEP_DELAYS = (0, 1, 3, 4, 5, 17, 500, 999, 1000)
DEEP_CYCLES = 2400


def latency_case(delay, cycles=CYCLES):
    case = Case("latency_%d" % delay, cycles, 30 + delay, "impulse on ant1 at a programmed delay of %d samples, "
                "zero phase, no blanking" % delay)
    start(case)
    case.constant(0, cycles, range(4), 0, 0)
    case.program_delay(case.at(20), 1, float(delay))
    case.constant(case.at(IMPULSE), 1, (1,), 64, 0)
    case.impulse = case.at(IMPULSE)
    case.finish()

    seen = [edge for edge, (valid, user, data) in enumerate(case.outputs) if valid and user == 0 and data]
    require(case, seen == [case.impulse + LATENCY + delay], "the impulse alone at edge %d (%s)" % (
        case.impulse + LATENCY + delay, seen))
    return case


def main():
    parser = argparse.ArgumentParser(description="Build the latency runs, one impulse per programmed delay.")
    parser.add_argument("--out", help="folder for the case files")
    parser.add_argument("--depth", type=int, choices=(512, 1024), default=512,
                        help="delay buffer size: 512 (the release) or 1024 (the long-baseline derivative)")
    parser.add_argument("--list", action="store_true", help="print the programmed delays and stop")
    args = parser.parse_args()
    gen_cases.DEPTH = args.depth
    delays, cycles = (DELAYS, CYCLES) if args.depth == 512 else (DEEP_DELAYS, DEEP_CYCLES)
    if args.list:
        print(" ".join(str(delay) for delay in delays))
        return
    if not args.out:
        parser.error("--out is required")
    os.makedirs(args.out, exist_ok=True)
    for delay in delays:
        case = latency_case(delay, cycles)
        case.write(args.out, "tests/gen_latency.py")
        print("%-11s %5d cycles, impulse at edge %d, expected at edge %d" % (
            case.name, case.cycles, case.impulse, case.impulse + LATENCY + delay))


if __name__ == "__main__":
    main()
