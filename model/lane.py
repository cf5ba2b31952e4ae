import math

MARKER = (-128, 0)

MASK32 = (1 << 32) - 1
MAX_T16 = 500 << 16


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

    def __init__(self):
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
        # by 16, so the delay is clamped to 500 samples before it is loaded.
        self.P = min(delay, MAX_T16) << 16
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
        t16 = clamp((self.P >> 16) + self.xd, 0, MAX_T16)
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
        self.slot_data = [None] * 4

    def write(self, sample):
        self.samples.append(sample)

    def read_pair(self, p, next_delay):
        """Window read for the pair (p, p+1), p even, using D of p+1."""
        word = (p + 3 - next_delay) // 2
        slot = word & 3
        self.slot_tag[slot] = word & 1023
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


class Lane:
    """One antenna: delay generator, delay buffer, Farrow filter and rotator."""

    def __init__(self):
        self.generator = DelayGenerator()
        self.buffer = DelayBuffer()

    def position(self, p, delay, fraction, phi):
        """Return (taps, y, z) of position p; taps and y are None when blanked."""
        taps = self.buffer.taps(p, delay)
        if taps is None:
            return None, None, (0, 0)
        (a_i, a_q), (b_i, b_q), (c_i, c_q), (d_i, d_q) = taps
        y_i = farrow(a_i, b_i, c_i, d_i, fraction)
        y_q = farrow(a_q, b_q, c_q, d_q, fraction)
        return taps, (y_i, y_q), rotate(y_i, y_q, phi)
