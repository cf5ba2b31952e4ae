from model.lane import clamp


def requantize(value, threshold):
    if value >= threshold:
        return 3
    if value >= 0:
        return 1
    if value >= -threshold:
        return -1
    return -3


def saturate32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


class Correlator:
    """Lag cells of the four antennas with their dump sweep.

    The products a cell adds between two dumps are summed when the cell is
    dumped, which gives the pre-accumulator value without stepping every cell
    at every position.
    """

    def __init__(self, lags):
        self.lags = lags
        self.half = lags // 2
        self.cells = 4 * lags
        self.sweep = 16 * lags
        self.base = 0                           # position of list index `pad`
        self.pad = lags
        # antenna value at n - H, zero where n is frozen, indexed by n
        self.weighted = [[0j] * self.pad for _ in range(4)]
        # conjugate reference at n, indexed by n
        self.reference = [[0j] * self.pad for _ in range(4)]
        self.antenna = [[0j] * self.pad for _ in range(4)]
        self.last_blank = -1                    # positions before 0 count as blanked

    def frozen(self, n, blanked, draining):
        if blanked:
            self.last_blank = n
        return draining or n - self.last_blank < self.lags

    def add(self, n, values, frozen):
        """Take the 4-level (A, R) of every antenna at position n."""
        offset = n - self.base + self.pad
        for a in range(4):
            (a_i, a_q), (r_i, r_q) = values[a]
            self.antenna[a].append(complex(a_i, a_q))
            self.reference[a].append(complex(r_i, -r_q))
            self.weighted[a].append(0j if frozen else self.antenna[a][offset - self.half])
        if n % 4 == 0:
            return self.dump(n)
        return None

    def dump(self, n):
        """Return (k, re, im) of the cell dumped at position n."""
        k = (n // 4) % self.cells
        a, index = divmod(k, self.lags)
        lag = index - self.half
        first = max(n - self.sweep, 0) - self.base + self.pad
        last = n - self.base + self.pad
        shift = self.half + lag
        total = sum(map(complex.__mul__, self.weighted[a][first:last], self.reference[a][first - shift:last - shift]))
        self.trim(n)
        return k, int(total.real), int(total.imag)

    def trim(self, n):
        keep = self.sweep + 2 * self.lags
        if n - self.base > 4 * keep:
            drop = n - self.base - keep
            for lists in (self.weighted, self.reference, self.antenna):
                for a in range(4):
                    del lists[a][self.pad:self.pad + drop]
            self.base += drop


class LagSums:
    """Two banks of 32-bit lag sums, with a saturation flag per bank and antenna."""

    def __init__(self, lags):
        self.lags = lags
        self.cells = 4 * lags
        self.sums = [[(0, 0)] * self.cells for _ in range(2)]
        self.written = [[False] * self.cells for _ in range(2)]
        self.saturated = [[False] * 4 for _ in range(2)]

    def start(self, bank):
        self.written[bank] = [False] * self.cells
        self.saturated[bank] = [False] * 4

    def accumulate(self, bank, k, re, im):
        if self.written[bank][k]:
            old_re, old_im = self.sums[bank][k]
            total_re = old_re + re
            total_im = old_im + im
            self.sums[bank][k] = (saturate32(total_re), saturate32(total_im))
            # A sum that lands exactly on a limit is not clamped and does not count.
            if self.sums[bank][k] != (total_re, total_im):
                self.saturated[bank][k // self.lags] = True
        else:
            self.sums[bank][k] = (re, im)
            self.written[bank][k] = True

    def write(self, bank, k, re, im):
        """Overwrite a sum that the integrating bank already holds, as a test does in the SRAM."""
        if not self.written[bank][k]:
            raise ValueError("cell %d of bank %d has no dump in this integration yet" % (k, bank))
        if (saturate32(re), saturate32(im)) != (re, im):
            raise ValueError("written sum (%d, %d) is outside 32 bits" % (re, im))
        self.sums[bank][k] = (re, im)
