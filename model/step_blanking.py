import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.config import COMMIT_OFFSET, DELAY  # noqa: E402
from model.gonzales_fsc_model import Block  # noqa: E402

SETTLE = 600
SAMPLE = (1, 0x1020, 0)


def delay_packet(samples):
    return [(DELAY + 1) << 8 | 4, 0, samples, 0, 0]


def count(before, step, parity, lags):
    """Tap-check blanks on antenna 1 for one step at a position of this parity."""
    block = Block(lags=lags)
    quiet = [SAMPLE] * 4
    words = []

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
    advance(SETTLE)
    position = block.position + 1
    start = position + len(delay_packet(0)) - 1 + COMMIT_OFFSET
    if start % 2 != parity:
        advance(1)
        start += 1
    words.extend(delay_packet(before + step) + [None])
    advance(SETTLE)
    if block.position < start + 4 * (before + abs(step)):
        raise RuntimeError("the run is too short to settle after the step")
    early = [p for p in block.tap_blanked[1] if p < start - 8]
    if not early or early[-1] >= SETTLE // 2:
        raise RuntimeError("the constant delay does not settle before the step")
    return sum(1 for p in block.tap_blanked[1] if p >= start - 8)


def main():
    parser = argparse.ArgumentParser(description="Blanked positions after one step of the integer delay")
    parser.add_argument("--lags", type=int, default=16)
    parser.add_argument("--before", type=int, nargs="+", default=[100, 101])
    args = parser.parse_args()

    columns = [(before, parity) for before in args.before for parity in (0, 1)]
    print("step  " + "  ".join(f"D={before} p {'even' if parity == 0 else 'odd '}" for before, parity in columns))
    for step in range(-8, 9):
        row = [count(before, step, parity, args.lags) for before, parity in columns]
        print(f"{step:+4d}  " + "  ".join(f"{value:>13d}" for value in row))


if __name__ == "__main__":
    main()
