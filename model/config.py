CONTROL = 0x00
INTEGRATION = 0x01
THRESHOLDS = 0x02
GAINS = 0x03
TRACKER = 0x04
DELAY = 0x10
PHASE = 0x20

SIZES = {CONTROL: 1, INTEGRATION: 2, THRESHOLDS: 2, GAINS: 2, TRACKER: 3}
for _antenna in range(4):
    SIZES[DELAY + _antenna] = 4
    SIZES[PHASE + _antenna] = 4

COMMIT_OFFSET = 8


def signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


class Registers:
    """Committed register values at reset."""

    def __init__(self):
        self.length = 8192
        self.t_ant = 128
        self.t_ref = 256
        self.gains = (0, 0, 0, 0)              # alpha_d, beta_d, alpha_p, beta_p
        self.shift = 0
        self.peak_min = 1

    def settings(self):
        """What an integration takes at its start."""
        return {"length": self.length, "gains": self.gains, "shift": self.shift, "peak_min": self.peak_min}

    def apply(self, register, words):
        if register == INTEGRATION:
            self.length = words[0] | words[1] << 16
        elif register == THRESHOLDS:
            self.t_ant = words[0] & 0x7FF
            self.t_ref = words[1] & 0x1FFF
        elif register == GAINS:
            # Gains are taken as unsigned 8-bit values.
            self.gains = (words[0] & 0xFF, words[0] >> 8, words[1] & 0xFF, words[1] >> 8)
        elif register == TRACKER:
            self.shift = words[0] & 0x1F
            self.peak_min = words[1] | words[2] << 16


class Parser:
    """In-band configuration packets on ant0."""

    def __init__(self):
        self.state = "idle"
        self.register = 0
        self.remaining = 0
        self.words = []
        self.dropped = 0

    def take(self, tvalid, tdata, tuser):
        """Return (register, words) when this slot completes a good packet."""
        if not tvalid:
            return None
        if not tuser & 2:
            if self.state == "data" and self.register is not None:
                self.dropped += 1
            self.state = "idle"
            return None
        word = tdata & 0xFFFF
        if self.state == "idle":
            self.register = word >> 8
            self.remaining = word & 0xFF
            self.words = []
            good = SIZES.get(self.register) == self.remaining
            if not good:
                self.dropped += 1
                self.register = None
            # A header with a count of zero is a complete packet of no words.
            self.state = "data" if self.remaining else "done"
            return None
        if self.state == "data":
            self.words.append(word)
            self.remaining -= 1
            if self.remaining == 0:
                self.state = "done"
                if self.register is not None:
                    return self.register, self.words
        return None
