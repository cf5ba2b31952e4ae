#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (COMMIT_OFFSET, FIRST_SWAP, LATENCY, MAX_CYCLES, SWEEP, Case, control, estimates,  # noqa: E402
                       gains, integration, quiet_end, readouts, require, sent, start, thresholds, tracker)

SEED = 21
INTEGRATIONS = 24
LENGTH = 40 * SWEEP
BLOCK = 64 * SWEEP              # blanking is laid out this far ahead of the model
DUTY = 0.10
SHORT = (1, 160)
LONG = (200, 640)
BLANKING_START = 400            # positions, after the configuration

# DRIFT
# Per antenna: programmed delay, rate and phase, the error at the start, and the drift of
# the true delay that the prediction does not know, in the first and second half of the run.
ANTENNAS = [
    (12.0, 0.0, 0.10, 1.0, 4e-5, -5e-5),
    (137.3, 2e-5, 0.20, 1.6, -3e-5, 3e-5),
    (301.6, -3e-5, 0.55, -2.3, 6e-5, 0.0),
    (55.9, 0.0, 0.80, 0.7, -2e-5, -6e-5),
]
PHASE_DRIFT = [1e-6, -2e-6, 0.0, 3e-6]      # turns per position


def drift(case, edge, antenna, samples_per_position):
    """From `edge` on, the antenna's true delay moves this much faster than its prediction."""
    rate = ANTENNAS[antenna][1]
    case.late[antenna].set(edge, case.late[antenna](edge), -(rate + samples_per_position))


def delay_corrections(case):
    """Per antenna, the delay correction of every tracker run after the first, in 1/1024 sample."""
    runs = estimates(case)[1:]
    return [[run["antennas"][antenna]["xd"] for run in runs] for antenna in range(4)]


def blanked_share(case, first):
    """Share of the edges from `first` on at which any antenna is blanked by a burst."""
    edges = range(first, case.cycles)
    blanked = sum(any(not case.valid[a][edge] or case.user[a][edge] & 1 for a in range(4)) for edge in edges)
    return blanked / len(edges)


def sustained(count, length, seed):
    limit = min(MAX_CYCLES - 1, FIRST_SWAP + (count + 2) * (length + 4 * SWEEP) + 2 * BLOCK)
    case = Case("sustained", limit, seed, "%d integrations of %d positions on drifting delays, 10%% blanking, "
                "every lag sum read out" % (count, length))
    start(case)

    edge = case.send(case.at(20), thresholds(150, 300), integration(length), gains(96, 8, 96, 8), tracker(3, 4096))
    for antenna, (samples, rate, _, error, first, _) in enumerate(ANTENNAS):
        edge = case.program_delay(edge, antenna, samples, rate, error)
        drift(case, edge + COMMIT_OFFSET, antenna, first)
    for antenna, (_, _, turns, _, _, _) in enumerate(ANTENNAS):
        edge = case.program_phase(edge, antenna, turns, 0.0, 0.02 * (antenna - 1.5))
        case.turn[antenna].set(edge + COMMIT_OFFSET, case.turn[antenna](edge + COMMIT_OFFSET), -PHASE_DRIFT[antenna])

    # BLANKING
    planned = case.at(BLANKING_START)

    def lay_out(until):
        nonlocal planned
        while planned < min(until, case.cycles - BLOCK):
            long_lengths = tuple(case.rng.randint(*LONG) for _ in range(case.rng.randint(1, 2)))
            case.bursts(planned, planned + BLOCK, DUTY, short=SHORT, long_lengths=long_lengths)
            planned += BLOCK

    # INTEGRATIONS
    # Every swap is followed by a readout request for the bank it finished.
    requested = 0
    while requested < count:
        lay_out(case.done + BLOCK)
        require(case, case.done < case.cycles - BLOCK, "integration %d not finished in time" % requested)
        case.advance(case.done + 1)
        finished = len(case.model.integrations)
        if finished > requested:
            requested = finished
            if requested == count // 2:
                for antenna, settings in enumerate(ANTENNAS):
                    drift(case, case.done, antenna, settings[5])
            case.send(case.done + 10, control())

    while not (sent(case, "readout", count - 1) and sent(case, "estimates", count - 1)):
        lay_out(case.done + BLOCK)
        require(case, case.done < case.cycles - BLOCK, "last readout not sent in time")
        case.advance(case.done + 64)
    case.finish(case.done + 300)
    case.window = (case.at(LATENCY + 100), case.cycles)

    # GOALS
    runs = estimates(case)
    require(case, [run["number"] for run in runs] == list(range(count)), "estimates of every integration")
    require(case, all(a["valid"] and not a["edge"] for run in runs for a in run["antennas"]),
            "every tracker result valid and inside the lags")
    require(case, all(not a["discarded_d"] and not a["discarded_p"] for run in runs[1:] for a in run["antennas"]),
            "every tracker result after the first applied")
    corrections = delay_corrections(case)
    require(case, all(len(set(values)) == len(values) for values in corrections), "delay corrections change each time")
    require(case, all(max(values) - min(values) >= 1024 for values in corrections),
            "delay corrections move by a sample or more")

    lags = readouts(case)
    require(case, [packet["number"] for packet in lags] == list(range(count)), "a readout of every integration")
    require(case, all(packet["complete"] and not packet["aborted"] for packet in lags), "no readout aborted")
    sums = {record["number"]: record["sums"] for record in case.model.integrations}
    require(case, all(packet["sums"] == sums[packet["number"]] for packet in lags), "readouts carry the lag sums")
    require(case, [record["length"] for record in case.model.integrations[1:count]] == [length] * (count - 1),
            "integrations end at their length")
    quiet_end(case)
    return case


def main():
    parser = argparse.ArgumentParser(description="Build the sustained run and its expected outputs from the reference model.")
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--integrations", type=int, default=INTEGRATIONS, help="finished integrations, each read out")
    parser.add_argument("--length", type=int, default=LENGTH, help="programmed integration length in positions")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    if args.integrations < 2 or args.length < SWEEP or args.length % SWEEP:
        parser.error("give at least 2 integrations and a length that is a multiple of %d" % SWEEP)

    os.makedirs(args.out, exist_ok=True)
    case = sustained(args.integrations, args.length, args.seed)
    case.write(args.out, "tests/gen_sustained.py")
    lag_sums = sum(len(packet["sums"]) for packet in readouts(case))
    print("sustained: %d cycles, %d integrations, %d lag sums in %d readouts, %d status words" % (
        case.cycles, len(estimates(case)), lag_sums, len(readouts(case)), len(case.status)))
    print("sustained: input slots in bursts %.1f%%, output slots blanked %.1f%%" % (
        100 * blanked_share(case, case.at(BLANKING_START)), 100 * case.model.blank_count / case.cycles))
    for antenna, values in enumerate(delay_corrections(case)):
        print("sustained: ant%d delay correction %+.3f to %+.3f samples" % (antenna, min(values) / 1024, max(values) / 1024))


if __name__ == "__main__":
    main()
