MASK24 = (1 << 24) - 1


def estimates_packet(number, length, antennas):
    """The 14 words of an estimates packet; antennas holds one dict per antenna."""
    words = [1 << 20 | (number & 0xFF) << 12 | 13, min(length, MASK24)]
    for result in antennas:
        flags = (result["saturated"] << 4 | result["valid"] << 3 | result["discarded_d"] << 2
                 | result["discarded_p"] << 1 | result["edge"])
        words.append(flags << 16 | result["m"] & 0xFFFF)
        words.append((result["theta"] & 0x3FF) << 12 | result["xp"] >> 6)
        words.append((result["xd"] >> 6) & MASK24)
    return words


def lag_words(re, im):
    re &= 0xFFFFFFFF
    im &= 0xFFFFFFFF
    return [re & MASK24, (im & 0xFFFF) << 8 | re >> 24, im >> 16]


class Readout:
    """One lag readout of the finished bank."""

    def __init__(self, number, bank, cells, start):
        self.number = number
        self.bank = bank
        self.cells = cells
        self.start = start
        self.next_cell = 0
        self.aborted = False
        self.header_sent = False
        self.zero_words = None                  # words of zero fill left after an abort

    @property
    def running(self):
        return not self.aborted and self.next_cell < self.cells

    def header(self):
        return 2 << 20 | (self.number & 0xFF) << 12 | (3 * self.cells + 1)

    def trailer(self):
        return 3 << 20 | (self.number & 0xFF) << 12 | self.aborted << 11 | self.next_cell


class StatusGenerator:
    """Status packets, one at a time, in blanked output slots."""

    def __init__(self):
        self.estimates = []                     # (ready position, words) waiting to be sent
        self.readouts = []                      # started readout until its trailer is sent
        self.current = None
        self.index = 0
        self.holding = None                     # (readout, words, read position)

    def post_estimates(self, position, words):
        self.estimates.append((position, words))

    def start_readout(self, readout):
        # The header can wait for an estimates packet that is being sent.
        self.readouts.append(readout)

    def readout_in_flight(self):
        """True from a readout's start until its trailer has been sent."""
        return bool(self.readouts)

    def running_readout(self):
        for readout in self.readouts:
            if readout.running:
                return readout
        return None

    def read_slot(self, n, sums):
        """Readout read at a readout slot of the lag-sum schedule."""
        readout = self.running_readout()
        if readout is None or self.holding is not None:
            return
        re, im = sums[readout.bank][readout.next_cell]
        self.holding = [readout, lag_words(re, im), n]
        readout.next_cell += 1

    def slot(self, n):
        """Status word for the blanked slot of position n, or None."""
        # A packet can use the slot of the position at which it becomes ready.
        if self.current is None:
            ready = [words for position, words in self.estimates if position <= n]
            if ready:
                # A packet that has not started is replaced by a newer one,
                # because the block keeps a single set of tracker results.
                self.current = ready[-1]
                self.estimates = self.estimates[len(ready):]
                self.index = 0
            elif self.readouts:
                self.current = self.readouts[0]
        if self.current is None:
            return None
        if isinstance(self.current, list):
            word = self.current[self.index]
            self.index += 1
            if self.index == len(self.current):
                self.current = None
            return word
        readout = self.current
        if not readout.header_sent:
            readout.header_sent = True
            return readout.header()
        holding = self.holding
        if holding is not None and holding[0] is readout:
            # Read data can be sent from the first blanked slot after its read.
            if holding[2] >= n:
                return None
            word = holding[1].pop(0)
            if not holding[1]:
                self.holding = None
            return word
        if readout.running:
            return None
        # An aborted readout sends zero for each lag sum it did not read, so
        # the packet keeps the length its header gives.
        if readout.zero_words is None:
            readout.zero_words = 3 * (readout.cells - readout.next_cell)
        if readout.zero_words:
            readout.zero_words -= 1
            return 0
        self.readouts.pop(0)
        self.current = None
        return readout.trailer()
