# ============================================================================
# frontend.py   Sample capture, ambient subtraction and bin mapping
# ============================================================================

from dataclasses import dataclass

from model.arith import field, wrap

WIDTH  = 96
HEIGHT = 64

ENTRY_SAMPLE = 0
ENTRY_FRAME  = 1

TOKEN_PREVIOUS = 1 << 0
TOKEN_SWITCH   = 1 << 1
TOKEN_OVERFLOW = 1 << 2


@dataclass(frozen=True)
class Sample:
    channels: tuple
    x: int
    y: int
    ir_phase: int = 0
    frame_start: int = 0

    def data(self):
        word = 0
        for index, channel in enumerate(self.channels):
            word |= field(channel, 12) << (12 * index)
        word |= field(self.x, 12) << 48
        word |= field(self.y, 12) << 60
        return word

    def line(self):
        return (self.frame_start << 73) | (self.ir_phase << 72) | self.data()

    @classmethod
    def from_line(cls, value):
        channels = tuple(field(value >> (12 * index), 12) for index in range(4))
        return cls(channels,
                   field(value >> 48, 12),
                   field(value >> 60, 12),
                   field(value >> 72, 1),
                   field(value >> 73, 1))


@dataclass
class FrameCounts:
    ambient: int = 0
    outside: int = 0
    accepted: int = 0

    @property
    def samples(self):
        return self.ambient + self.outside + self.accepted


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def intensity(channels, ambient):
    return sum(max(channel - level, 0) for channel, level in zip(channels, ambient)) >> 2


def map_axis(angle, offset, scale, shift):
    difference = wrap(angle - offset, 13)
    return wrap(difference * scale, 29) >> shift


def map_bin(config, x, y):
    column = map_axis(x, config.x_offset, config.x_scale, config.x_shift)
    row = map_axis(y, config.y_offset, config.y_scale, config.y_shift)
    if 0 <= column < WIDTH and 0 <= row < HEIGHT:
        return row * WIDTH + column
    return None


def sample_entry(bin_number, value):
    return (ENTRY_SAMPLE << 26) | (bin_number << 12) | value


def token_entry(bits):
    return (ENTRY_FRAME << 26) | bits


# ----------------------------------------------------------------------------
# IR gate
# ----------------------------------------------------------------------------

class IrGate:
    """Reversal detector on the x angle.

    The change at a frame-start sample is ignored, because the direction is
    forgotten there. With carry_frame_start set, that change sets the new
    direction instead. Test data is generated to give the same gate either way.
    """

    def __init__(self, carry_frame_start=False):
        self.carry_frame_start = carry_frame_start
        self.previous = None
        self.direction = 0

    def take(self, sample):
        change = 0 if self.previous is None else sample.x - self.previous
        self.previous = sample.x
        step = (change > 0) - (change < 0)
        if sample.frame_start:
            self.direction = step if self.carry_frame_start else 0
            return False
        if step == 0:
            return False
        reversed_here = self.direction != 0 and step != self.direction
        self.direction = step
        return reversed_here


def gate_requests(samples, carry_frame_start=False):
    gate = IrGate(carry_frame_start)
    return [gate.take(sample) for sample in samples]


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

class FrontEnd:

    def __init__(self, config):
        self.committed = config
        self.shadow = None
        self.ambient = [0, 0, 0, 0]
        self.samples = 0
        self.outside = 0
        self.ambient_samples = 0
        self.discarded = 0
        self.accepted = 0
        self.frames = []

    def take(self, sample):
        entries = []
        self.samples += 1

        if sample.frame_start:
            bits = TOKEN_PREVIOUS if self.frames else 0
            entries.append(token_entry(bits))
            self.shadow = self.committed
            self.frames.append(FrameCounts())

        if not self.frames:
            self.discarded += 1
            return entries
        counts = self.frames[-1]

        if sample.ir_phase:
            self.ambient = list(sample.channels)
            self.ambient_samples += 1
            counts.ambient += 1
            return entries

        bin_number = map_bin(self.shadow, sample.x, sample.y)
        if bin_number is None:
            self.outside += 1
            counts.outside += 1
            return entries

        value = intensity(sample.channels, self.ambient)
        entries.append(sample_entry(bin_number, value))
        self.accepted += 1
        counts.accepted += 1
        return entries
