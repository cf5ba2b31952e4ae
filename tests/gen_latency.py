#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import LATENCY, Case, require, start  # noqa: E402

DELAYS = (0, 1, 17, 500)
IMPULSE = 1000                  # position of the impulse, after the taps of the longest delay are written
CYCLES = 2000


def latency_case(delay):
    case = Case("latency_%d" % delay, CYCLES, 30 + delay, "impulse on ant1 at a programmed delay of %d samples, "
                "zero phase, no blanking" % delay)
    start(case)
    case.constant(0, CYCLES, range(4), 0, 0)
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
    parser.add_argument("--out", required=True, help="folder for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for delay in DELAYS:
        case = latency_case(delay)
        case.write(args.out, "tests/gen_latency.py")
        print("%-11s %5d cycles, impulse at edge %d, expected at edge %d" % (
            case.name, case.cycles, case.impulse, case.impulse + LATENCY + delay))


if __name__ == "__main__":
    main()
