import math

MARKER = (-128, 0)

MASK32 = (1 << 32) - 1
MAX_T16 = 500 << 16
ADDRESSES = 256                                # delay SRAM words, both depths

# DELAY DEPTH
# The buffer's size in samples per antenna selects the delay clamp and the buffer:
# 512 is the release, 1024 the long-baseline derivative.
DEPTHS = (512, 1024)
REACH = {512: 500, 1024: 1000}


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


SINE = [math.floor(1023 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


def input_sample(tvalid, tdata, tuser, config_blanks):
    if not tvalid or tuser & 1 or (config_blanks and tuser & 2):
        return MARKER
    i = (tdata >> 8) & 0xFF
    q = tdata & 0xFF
    i = i - 256 if i >= 128 else i
    q = q - 256 if q >= 128 else q
    return (max(i, -127), max(q, -127))


def farrow(a, b, c, d, mu):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    v2 = k2 + (mu * k3 + 512) // 1024
    v1 = k1 + (mu * v2 + 512) // 1024
    v0 = 6 * b + (mu * v1 + 512) // 1024
    return clamp((4 * v0 + 3) // 6, -511, 511)


def rotate(y_i, y_q, phi):
    quadrant = phi >> 8
    r = phi & 255
    if quadrant == 0:
        cosine, sine = SINE[256 - r], SINE[r]
    elif quadrant == 1:
        cosine, sine = -SINE[r], SINE[256 - r]
    elif quadrant == 2:
        cosine, sine = -SINE[256 - r], -SINE[r]
    else:
        cosine, sine = SINE[r], -SINE[256 - r]
    z_i = clamp((y_i * cosine - y_q * sine + 256) // 512, -1023, 1023)
    z_q = clamp((y_i * sine + y_q * cosine + 256) // 512, -1023, 1023)
    return z_i, z_q


class DelayGenerator:
    """Prediction plus tracker correction, giving D, f and phi per position."""

    def __init__(self, max_t16=MAX_T16):
        self.max_t16 = max_t16
        self.P = 0
        self.rate = 0
        self.F = 0
        self.frate = 0
        self.xd = 0
        self.vd = 0
        self.xp = 0
        self.vp = 0

    def load_delay(self, delay, rate):
        # P is 44 bits wide and cannot hold every 32-bit register value shifted
        # by 16, so the delay is clamped to the reach (500 or 1,000 samples)
        # before it is loaded.
        self.P = min(delay, self.max_t16) << 16
        self.rate = rate
        self.xd = 0
        self.vd = 0

    def load_phase(self, phase, frate):
        self.F = phase
        self.frate = frate
        self.xp = 0
        self.vp = 0

    def advance(self):
        """Return (D, f, phi, t10) for this position, then update P and F."""
        t16 = clamp((self.P >> 16) + self.xd, 0, self.max_t16)
        t10 = (t16 + 32) >> 6
        delay = (t10 + 1023) >> 10
        fraction = delay * 1024 - t10
        phi = ((((self.F >> 16) + self.xp) & 0xFFFF) + 32) >> 6 & 1023
        self.P = wrap_signed(self.P + self.rate, 44)
        self.F = (self.F + self.frate) & MASK32
        return delay, fraction, phi, t10


class DelayBuffer:
    """Pair-written sample store with the four-slot tagged read window."""

    def __init__(self):
        self.samples = []                      # x[p] since reset
        # Reset leaves every slot empty rather than tagged with word 0, which
        # keeps positions 1 and 2 blanked after reset at zero delay.
        self.slot_tag = [None] * 4
        self.slot_word = [None] * 4            # word number, unbounded
        self.slot_data = [None] * 4

    def write(self, sample):
        self.samples.append(sample)

        # The write of word w + 256 overwrites word w at its address, so a slot holding
        # word w is emptied. Its tag would otherwise match again 1,024 words later.
        if len(self.samples) % 2 == 0:
            old = len(self.samples) // 2 - 1 - ADDRESSES
            slot = old & 3
            if self.slot_word[slot] == old:
                self.slot_tag[slot] = None
                self.slot_word[slot] = None
                self.slot_data[slot] = None

    def read_pair(self, p, next_delay):
        """Window read for the pair (p, p+1), p even, using D of p+1."""
        word = (p + 3 - next_delay) // 2
        slot = word & 3
        self.slot_tag[slot] = word & 1023
        self.slot_word[slot] = word
        if word >= 0:
            self.slot_data[slot] = (self.samples[2 * word], self.samples[2 * word + 1])
        else:
            self.slot_data[slot] = None
        return word

    def taps(self, p, delay):
        """The four taps of position p, or None when any tap is not good."""
        m = p - delay
        values = []
        for s in (m - 1, m, m + 1, m + 2):
            if s < 0:
                return None
            word = s >> 1
            slot = word & 3
            if self.slot_tag[slot] != word & 1023:
                return None
            pair = self.slot_data[slot]
            if pair is None:
                return None
            sample = pair[s & 1]
            if sample == MARKER:
                return None
            values.append(sample)
        return values


class QuadBuffer:
    """Quad-word sample store of the long-baseline derivative, cycle by cycle in position time.

    Word ``w`` holds ``x[4w]`` to ``x[4w+3]``. The SRAM writes word ``w`` in the cycle of
    position ``4w`` (edge E0+4w+5) and can read in the other three cycles of a frame. For
    the step of position ``q`` a fill is chosen (``choose``), read at edge E0+q+5 from the
    SRAM or taken from the write register (the bypass), and lands at edge E0+q+6. The taps of
    position ``q`` see every fill chosen up to position ``q+1`` (``taps``), so the caller
    chooses the fill of ``q+1`` before it checks the taps of ``q``.

    Counters, from reset on: ``positions`` steps modelled, ``writes`` and ``reads`` SRAM
    accesses, ``bypasses`` fills from the write register, ``idle`` steps that chose nothing.
    A write is counted for each word from word 0 on, in the cycle of position ``4w``;
    reset cycles and the cycles before that of position 0 have no access.
    """

    SLOTS = 4
    TAG_MASK = 1023
    ADDRESSES = 256

    def __init__(self):
        self.samples = []                      # x[p] since reset
        # Reset clears the valid bits and the fills in flight.
        self.slot_valid = [False] * self.SLOTS
        self.slot_tag = [0] * self.SLOTS
        self.slot_word = [0] * self.SLOTS      # word number, unbounded
        self.slot_data = [None] * self.SLOTS
        self.pending = []                      # fills not yet landed: (position, word, data), in order
        self.next_choice = 0
        self.positions = 0
        self.writes = 0
        self.reads = 0
        self.bypasses = 0
        self.idle = 0
        self.chosen = {}                       # position -> word chosen, kept for tests and traces

    def write(self, sample):
        self.samples.append(sample)

    @property
    def accesses(self):
        return self.writes + self.reads

    def word_data(self, word):
        return tuple(self.samples[4 * word:4 * word + 4])

    def land(self, upto):
        """Land the fills chosen at positions up to `upto`."""
        while self.pending and self.pending[0][0] <= upto:
            _, word, data = self.pending.pop(0)
            slot = word % self.SLOTS
            self.slot_valid[slot] = True
            self.slot_tag[slot] = word & self.TAG_MASK
            self.slot_word[slot] = word
            self.slot_data[slot] = data

    def emptied(self, word, edge):
        """True once word + 256, written at edge E0+4(word+256)+5, has overwritten `word` by edge E0+`edge`.

        A fill always lands before the write that empties it, since no word older than B - 255 is read.
        """
        return 4 * (word + self.ADDRESSES) + 5 <= edge

    def held(self, q, word):
        slot = word % self.SLOTS
        # The choice of q sees the slots as they stand after edge E0+q+3.
        if (self.slot_valid[slot] and self.slot_tag[slot] == word & self.TAG_MASK
                and not self.emptied(self.slot_word[slot], q + 3)):
            return True
        return any(position >= q - 2 and chosen == word for position, chosen, _ in self.pending)

    def choose(self, q, delay):
        """Fill choice of position q, whose delay is `delay`; return the word chosen or None."""
        if q != self.next_choice:
            raise AssertionError("fill of position %d chosen out of order (next is %d)" % (q, self.next_choice))
        self.next_choice += 1
        self.positions += 1
        # The slots hold the fills chosen up to q-3; those of q-2 and q-1 are in flight.
        self.land(q - 3)
        frame = q % 4
        if frame == 0:
            self.writes += 1                   # word q/4 is written at edge E0+q+5
        m = q - delay
        newest = (m + 2) // 4
        newest_written = (q + 1) // 4          # word B, in the write register during the fill
        for word in ((m - 1) // 4, newest, newest + 1):
            if not 0 <= word <= newest_written or (word != newest_written and frame == 0):
                continue
            if self.held(q, word):
                continue
            if word == newest_written:
                self.bypasses += 1
                if 4 * word + 3 > q + 4 or 4 * word + 3 >= len(self.samples):
                    raise AssertionError("bypass of word %d at position %d before it is complete" % (word, q))
            else:
                # The SRAM holds the words written at edges before E0+q+5.
                last = (q - 1) // 4
                if not last - (self.ADDRESSES - 1) <= word <= last:
                    raise AssertionError("SRAM read of word %d at position %d, words %d to %d held" % (
                        word, q, last - self.ADDRESSES + 1, last))
                if word < newest_written - (self.ADDRESSES - 1):
                    raise AssertionError("SRAM read of word %d at position %d, older than B - 255" % (word, q))
                self.reads += 1
            self.pending.append((q, word, self.word_data(word)))
            self.chosen[q] = word
            return word
        self.idle += 1
        return None

    def window(self, upto):
        """Slots (valid, tag, data) after edge E0+upto+6, when the fills chosen up to `upto` have landed."""
        valid = list(self.slot_valid)
        tag = list(self.slot_tag)
        word_of = list(self.slot_word)
        data = list(self.slot_data)
        for position, word, words_data in self.pending:
            if position > upto:
                break
            slot = word % self.SLOTS
            valid[slot] = True
            tag[slot] = word & self.TAG_MASK
            word_of[slot] = word
            data[slot] = words_data
        for slot in range(self.SLOTS):
            if self.emptied(word_of[slot], upto + 6):
                valid[slot] = False
        return valid, tag, data

    def taps(self, q, delay):
        """The four taps of position q, or None when any tap is not good."""
        if self.next_choice <= q + 1:
            raise AssertionError("taps of position %d checked before the fill of %d was chosen" % (q, q + 1))
        valid, tag, data = self.window(q + 1)
        m = q - delay
        values = []
        for s in (m - 1, m, m + 1, m + 2):
            if s < 0:
                return None
            word = s // 4
            slot = word % self.SLOTS
            if not valid[slot] or tag[slot] != word & self.TAG_MASK:
                return None
            sample = data[slot][s % 4]
            if sample == MARKER:
                return None
            values.append(sample)
        return values


class Lane:
    """One antenna: delay generator, delay buffer, Farrow filter and rotator."""

    def __init__(self, depth=512):
        if depth not in DEPTHS:
            raise ValueError("the delay depth must be one of %s" % (DEPTHS,))
        self.depth = depth
        self.generator = DelayGenerator(REACH[depth] << 16)
        self.buffer = DelayBuffer() if depth == 512 else QuadBuffer()

    def position(self, p, delay, fraction, phi):
        """Return (taps, y, z) of position p; taps and y are None when blanked."""
        taps = self.buffer.taps(p, delay)
        if taps is None:
            return None, None, (0, 0)
        (a_i, a_q), (b_i, b_q), (c_i, c_q), (d_i, d_q) = taps
        y_i = farrow(a_i, b_i, c_i, d_i, fraction)
        y_q = farrow(a_q, b_q, c_q, d_q, fraction)
        return taps, (y_i, y_q), rotate(y_i, y_q, phi)
