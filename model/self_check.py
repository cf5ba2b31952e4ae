import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.config import CONTROL, INTEGRATION  # noqa: E402
from model.gonzales_fsc_model import ABORT_WAIT, Block  # noqa: E402
from model.status import lag_words  # noqa: E402

LAGS = 12
LENGTH = 2000
SAMPLE = (1, 0x1020, 0)
BLANK = (1, 0x1020, 1)


class Bench:
    """Drives the block with a constant sample and configuration words on ant0."""

    def __init__(self):
        self.block = Block(lags=LAGS)
        self.words = []
        self.blank_every = None
        self.block.step(0, [SAMPLE] * 4)
        while self.block.position is None:
            self.block.step(1, [SAMPLE] * 4)

    def send(self, register, data):
        self.words.extend([register << 8 | len(data)] + data + [None])

    def advance(self, cycles=1):
        for _ in range(cycles):
            ant = [SAMPLE] * 4
            if self.words:
                word = self.words.pop(0)
                ant[0] = (1, word, 2) if word is not None else SAMPLE
            position = self.block.position + 1
            if self.blank_every and position % self.blank_every == 0:
                ant[1] = BLANK
            self.block.step(1, ant)

    def until(self, condition, limit):
        for _ in range(limit):
            if condition():
                return True
            self.advance()
        return condition()


def packets(words):
    """Split the status stream into packets by the count in each header."""
    result = []
    index = 0
    while index < len(words):
        header = words[index]
        count = header & 0xFFF
        result.append((header >> 20, (header >> 12) & 0xFF, words[index + 1:index + 1 + count]))
        index += 1 + count
    return result


def readout_words(record):
    words = []
    for re, im in record["sums"]:
        words.extend(lag_words(re, im))
    return words


# CHECKS

def check_zero_count(results):
    bench = Bench()
    # The words after a zero-count header must not be taken as its data.
    bench.words.extend([INTEGRATION << 8, 1000, 0, None])
    bench.advance(40)
    parser = bench.block.parser
    results.append(("zero-count header dropped with the words after it",
                     bench.block.registers.length == 8192 and parser.dropped == 1))

    bench.send(INTEGRATION, [1000, 0])
    bench.advance(40)
    results.append(("good packet after a separator commits", bench.block.registers.length == 1000))


def check_readouts(results):
    bench = Bench()
    block = bench.block
    bench.send(INTEGRATION, [LENGTH, 0])
    bench.until(lambda: len(block.integrations) == 1, 20000)

    # Request once the bank has swapped, then give no blanked slot so the
    # readout stalls with its first lag sum in the holding register.
    bench.send(CONTROL, [1])
    bench.until(lambda: block.status.readout_in_flight(), 100)
    readout = block.status.readouts[0]
    second = block.integrations[-1]["swap"] + LENGTH
    bench.until(lambda: readout.aborted, 2 * ABORT_WAIT)
    results.append(("readout aborted 8192 positions after the length is reached",
                    readout.aborted and block.drain_request == second + ABORT_WAIT))

    # Request again while the aborted packet is still being sent.
    bench.blank_every = 8
    bench.until(lambda: len(block.status_words) > 40, 2000)
    in_flight = block.status.readout_in_flight()
    bench.send(CONTROL, [1])
    bench.advance(40)
    results.append(("request while the packet is being sent is ignored",
                    in_flight and not block.readout_held and block.status.readouts == [readout]))
    bench.until(lambda: not block.status.readout_in_flight(), 4000)
    bench.advance(400)

    # A request now starts a complete readout of the bank finished last.
    bench.send(CONTROL, [1])
    bench.until(lambda: block.status.readout_in_flight(), 100)
    bench.until(lambda: not block.status.readout_in_flight(), 4000)
    bench.advance(100)

    lag_packets = [(number, body) for kind, number, body in packets(block.status_words) if kind == 2]
    results.append(("two lag packets", len(lag_packets) == 2))
    results.append(("every packet has the length its header gives",
                    all(kind in (1, 2) for kind, _, _ in packets(block.status_words))
                    and sum(1 + len(body) for _, _, body in packets(block.status_words)) == len(block.status_words)))
    if len(lag_packets) != 2:
        return

    number, body = lag_packets[0]
    record = block.integrations[number]
    expected = readout_words(record)[:3] + [0] * (12 * LAGS - 3)
    trailer = 3 << 20 | number << 12 | 1 << 11 | 1
    results.append(("aborted packet holds the lag read, zero fill and trailer",
                    number == 0 and body == expected + [trailer]))

    number, body = lag_packets[1]
    record = block.integrations[number]
    trailer = 3 << 20 | number << 12 | 4 * LAGS
    results.append(("complete packet holds every lag sum",
                    number == 1 and body == readout_words(record) + [trailer]))


def main():
    results = []
    check_zero_count(results)
    check_readouts(results)
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
