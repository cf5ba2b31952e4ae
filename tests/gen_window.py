#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (COMMIT_OFFSET, LATENCY, ROOT, Case, commit_on, delay, pack, quiet_end, require,  # noqa: E402
                       start)

GENERATOR = "tests/gen_window.py"


# STALE WINDOW SLOT
# A window slot whose residue is never read again keeps its word while the reads advance by
# 1,024 words, so its tag comes round again. ant1 goes to 480 samples at position 30. From
# position 1203 DELAY_1 is committed every 6 positions, its packets back to back on ant0,
# each 2 samples below the last, or 6 above it where that would fall below 20. The pair
# reads W = floor((p + 3 - D) / 2) then take no word with W mod 4 = 2 after position 1200,
# and slot 2 keeps word 358 (x1[716], x1[717]). The last commit, effective at 2787, sets 22
# samples and puts taps of positions 2786 to 2788 into word 1382, which is never read and
# has the tag of word 358. The write of word 614 emptied slot 2, so the three positions are
# blanked. A slot kept valid would pass them, and at 2787 with x1[717] for x1[2765].
#
# Every other DELAY and PHASE value is 0, so every fraction is 0. ant0's configuration
# words are blanked samples, so the port is blanked from the first packet of the train to
# its last separator, and shows only ant1's blanking at 2786 to 2788.
WINDOW_START = 30                             # effective position of the first DELAY_1
WINDOW_DELAY = 480
WINDOW_FIRST = 1203                           # effective position of the first commit of the train
WINDOW_COMMITS = 265
WINDOW_SPACING = 6
WINDOW_STEP = -2
WINDOW_RISE = 6
WINDOW_FLOOR = 20
STALE_POSITION = 2787
STALE_SLOT = 2
WINDOW_END = 2900


def stale_window():
    case = Case("stale_window", 2920, 41, "DELAY_1 from 480 down to 20 in commits every 6 positions, so that window "
                "slot 2 keeps word 358 until position 2787 puts its taps into word 1382, which has the same tag")
    start(case)
    samples_rng = random.Random(41)
    reads = []                                # ant1: (p, W) of every pair read

    buffer = case.model.lanes[1].buffer
    read_pair = buffer.read_pair

    def read_watch(p, next_delay):
        word = read_pair(p, next_delay)
        reads.append((p, word))
        return word

    buffer.read_pair = read_watch

    # Commits
    commit_on(case, WINDOW_START, *delay(1, WINDOW_DELAY))
    samples = WINDOW_DELAY
    train = []                                # (effective position, D)
    for index in range(WINDOW_COMMITS):
        samples = samples + WINDOW_STEP if samples + WINDOW_STEP >= WINDOW_FLOOR else samples + WINDOW_RISE
        position = WINDOW_FIRST + WINDOW_SPACING * index
        commit_on(case, position, *delay(1, samples))
        train.append((position, samples))

    # Random samples, no blanking
    for edge in range(case.cycles):
        for antenna in range(4):
            if case.data[antenna][edge] is None:
                case.data[antenna][edge] = pack(samples_rng.randint(-127, 127), samples_rng.randint(-127, 127))
    case.finish(case.at(WINDOW_END))

    model = case.model
    last, final = train[-1]
    require(case, last == STALE_POSITION and final == 22, "the last commit sets 22 samples at position %d" % last)
    require(case, model.epoch == 0 and not case.status, "one epoch and no status word")
    train_reads = [(p, word) for p, word in reads if 1200 <= p <= STALE_POSITION]
    require(case, not [p for p, word in train_reads if word % 4 == STALE_SLOT],
            "no read into slot %d from position 1200" % STALE_SLOT)
    kept = [word for p, word in reads if p < 1200 and word % 4 == STALE_SLOT][-1]
    newest = (STALE_POSITION - final) >> 1
    require(case, newest - kept == 1024 and newest % 4 == STALE_SLOT,
            "slot %d keeps word %d under the tag of word %d" % (STALE_SLOT, kept, newest))
    require(case, not [word for p, word in reads if word == newest], "word %d never read" % newest)

    # The port shows ant1's blanking alone around the stale position.
    around = range(STALE_POSITION - 1, STALE_POSITION + 2)
    require(case, all(p in model.tap_blanked[1] for p in around), "ant1 blanked at %s" % list(around))
    others = [p for antenna in (0, 2, 3) for p in model.tap_blanked[antenna] if p in around]
    require(case, not others, "other antennas blanked at %s" % others)
    require(case, all(case.outputs[case.at(p) + LATENCY][1] & 1 for p in around), "blanked at the port")
    require(case, not any(case.outputs[case.at(p) + LATENCY][1] & 1 for p in range(STALE_POSITION + 2, WINDOW_END - 40)),
            "outputs after the train unblanked")
    require(case, case.at(WINDOW_FIRST - COMMIT_OFFSET - 4) > case.at(WINDOW_START + WINDOW_DELAY + 3),
            "the train starts once ant1's taps have been written")
    quiet_end(case)
    return case


def main():
    parser = argparse.ArgumentParser(description="Build the stale window case from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases_window"), help="folder for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    case = stale_window()
    case.write(args.out, GENERATOR)
    blanked = sum(1 for valid, user, data in case.outputs if valid and user & 1)
    print("%-12s %6d cycles %5d blanked slots, ant1 blanked at %d" % (
        case.name, case.cycles, blanked, STALE_POSITION))


if __name__ == "__main__":
    main()
