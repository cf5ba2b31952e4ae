import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.config import COMMIT_OFFSET, DELAY  # noqa: E402
from model.gonzales_fsc_model import Block  # noqa: E402

SETTLE = 600
SAMPLE = (1, 0x1020, 0)

# DERIVATIVE (depth 1024)
# Steps of -8 to +8 and a few large ones from a constant delay of 100 to 103, by p mod 4 of
# the first position p that uses the new delay. A step down from 100 can go no further than
# -100, so that is the largest step down. Then steps across word boundaries and the
# bypass at small delays, and at the clamp, given as (from, to).
DEEP_BEFORE = [100, 101, 102, 103]
DEEP_STEPS = list(range(-8, 9))
DEEP_LARGE = [-100, -17, +17, +600, +900]
DEEP_PAIRS = [(0, 1), (1, 0), (3, 4), (4, 3), (4, 5), (5, 4), (7, 8), (8, 7), (8, 9), (9, 8), (0, 9), (9, 0),
              (0, 17), (17, 0), (12, 13), (13, 12), (996, 1000), (1000, 996), (999, 1000), (1000, 999)]


def delay_packet(samples):
    return [(DELAY + 1) << 8 | 4, 0, samples, 0, 0]


def count(before, step, parity, lags, depth=512):
    """Tap-check blanks on antenna 1 for one step at a position of this parity (p mod 4 at depth 1024)."""
    block = Block(lags=lags, depth=depth)
    quiet = [SAMPLE] * 4
    words = []
    frame = 2 if depth == 512 else 4
    # At depth 1024 the delay before the step is held long enough for the new delay's taps
    # to have been written since reset, so only the step itself blanks.
    before_step = SETTLE if depth == 512 else SETTLE + max(before, before + step)
    after = SETTLE if depth == 512 else SETTLE + before + max(step, 0)

    def advance(cycles):
        for _ in range(cycles):
            ant = list(quiet)
            if words:
                word = words.pop(0)
                ant[0] = (1, word, 2) if word is not None else SAMPLE
            block.step(1, ant)

    block.step(0, quiet)
    advance(8)
    words.extend(delay_packet(before) + [None])
    advance(before_step)
    position = block.position + 1
    start = position + len(delay_packet(0)) - 1 + COMMIT_OFFSET
    if start % frame != parity:
        shift = (parity - start) % frame
        advance(shift)
        start += shift
    words.extend(delay_packet(before + step) + [None])
    advance(after)
    if depth == 512:
        if block.position < start + 4 * (before + abs(step)):
            raise RuntimeError("the run is too short to settle after the step")
    else:
        late = [p for p in block.tap_blanked[1] if p >= start + after // 2]
        if late:
            raise RuntimeError("blanks %s long after the step %d from %d" % (late[:4], step, before))
    early = [p for p in block.tap_blanked[1] if p < start - 8]
    settle_limit = SETTLE // 2 if depth == 512 else SETTLE // 2 + before
    if not early or early[-1] >= settle_limit:
        raise RuntimeError("the constant delay does not settle before the step")
    return sum(1 for p in block.tap_blanked[1] if p >= start - 8)


def count_job(job):
    return count(*job)


def grid(header_rows, rows, widths):
    """An RST grid table; the first header row's cells may span columns as (text, span)."""
    def rule(char, spans):
        line = "+"
        for span in spans:
            line += char * (sum(widths[span[0]:span[1]]) + 3 * (span[1] - span[0]) - 1) + "+"
        return line

    def line(cells):
        text = "|"
        for cell, (first, last) in cells:
            width = sum(widths[first:last]) + 3 * (last - first) - 1
            text += " " + cell.ljust(width - 1) + "|"
        return text

    def spans(row):
        result = []
        column = 0
        for cell in row:
            text, span = cell if isinstance(cell, tuple) else (cell, 1)
            result.append((text, (column, column + span)))
            column += span
        return result

    singles = [(column, column + 1) for column in range(len(widths))]
    first = spans(header_rows[0])
    out = [rule("-", [span for _, span in first]), line(first)]
    for row in header_rows[1:]:
        cells = spans(row)
        out.append(rule("-", [span for _, span in cells]))
        out.append(line(cells))
    out.append(rule("=", singles))
    for row in rows:
        out.append(line(spans(row)))
        out.append(rule("-", singles))
    return "\n".join(out)


def merged(labels, values):
    """Consecutive rows with equal values in one row: "a, b" for two, "a to b" for more."""
    result = []
    for label, row in zip(labels, values):
        if result and result[-1][1] == row:
            result[-1][0].append(label)
        else:
            result.append([[label], row])
    return [(", ".join(names) if len(names) <= 2 else "%s to %s" % (names[0], names[-1]), row)
            for names, row in result]


def deep_tables(lags, jobs):
    columns = [(before, frame) for before in DEEP_BEFORE for frame in range(4)]
    steps = DEEP_STEPS + DEEP_LARGE
    work = [(before, step, frame, lags, 1024) for step in steps for before, frame in columns]
    work += [(old, new - old, frame, lags, 1024) for old, new in DEEP_PAIRS for frame in range(4)]
    with Pool(jobs) as pool:
        counts = pool.map(count_job, work)
    table = [counts[index * len(columns):(index + 1) * len(columns)] for index in range(len(steps))]
    pairs = counts[len(steps) * len(columns):]
    pairs = [pairs[index * 4:(index + 1) * 4] for index in range(len(DEEP_PAIRS))]

    print("step  " + "  ".join("D=%d p%%4=%d" % column for column in columns))
    for step, row in zip(steps, table):
        print("%+5d  " % step + "  ".join("%11d" % value for value in row))
    print()
    print("from   to  " + "  ".join("p%%4=%d" % frame for frame in range(4)))
    for (old, new), row in zip(DEEP_PAIRS, pairs):
        print("%4d %4d  " % (old, new) + "  ".join("%5d" % value for value in row))
    print()

    # The table for the specification: steps -8 to +8 merged where equal, then the large ones.
    small = merged(["%+d" % step if step else "0" for step in DEEP_STEPS], table[:len(DEEP_STEPS)])
    large = [("%+d" % step, row) for step, row in zip(DEEP_LARGE, table[len(DEEP_STEPS):])]
    header = [["Step ``k``"] + [("``D`` = %d" % before, 4) for before in DEEP_BEFORE],
              ["``p mod 4``"] + [str(frame) for _ in DEEP_BEFORE for frame in range(4)]]
    rows = [[label] + [str(value) for value in row] for label, row in small + large]
    widths = [max(12, max(len(row[0]) for row in rows) + 1)] + [3] * len(columns)
    # A spanning header cell needs the width of its four columns.
    print(grid(header, rows, widths))
    print()
    header = [["From ``D``", "To ``D``", ("``p mod 4`` of the first position at the new delay", 4)],
              ["", "", "0", "1", "2", "3"]]
    rows = [[str(old), str(new)] + [str(value) for value in row] for (old, new), row in zip(DEEP_PAIRS, pairs)]
    print(grid(header, rows, [10, 9, 12, 12, 12, 12]))


def main():
    parser = argparse.ArgumentParser(description="Blanked positions after one step of the integer delay")
    parser.add_argument("--lags", type=int, default=16)
    parser.add_argument("--before", type=int, nargs="+", default=[100, 101])
    parser.add_argument("--depth", type=int, choices=(512, 1024), default=512,
                        help="delay buffer size: 512 (the release) or 1024 (the long-baseline derivative)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes at depth 1024")
    args = parser.parse_args()

    if args.depth == 1024:
        deep_tables(args.lags, args.jobs)
        return

    columns = [(before, parity) for before in args.before for parity in (0, 1)]
    print("step  " + "  ".join(f"D={before} p {'even' if parity == 0 else 'odd '}" for before, parity in columns))
    for step in range(-8, 9):
        row = [count(before, step, parity, args.lags) for before, parity in columns]
        print(f"{step:+4d}  " + "  ".join(f"{value:>13d}" for value in row))


if __name__ == "__main__":
    main()
