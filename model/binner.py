# ============================================================================
# binner.py   Ping-pong image accumulation and frame records
# ============================================================================

from dataclasses import dataclass

from model import packet
from model.arith import field
from model.frontend import (ENTRY_FRAME, HEIGHT, TOKEN_OVERFLOW, TOKEN_PREVIOUS,
                            TOKEN_SWITCH, WIDTH)

COUNT_MAX     = 1023
HIT_TOTAL_MAX = (1 << 18) - 1


class Image:

    def __init__(self):
        self.counts = [0] * (WIDTH * HEIGHT)
        self.sums = [0] * (WIDTH * HEIGHT)

    def mean(self, bin_number):
        count = self.counts[bin_number]
        if count == 0:
            return 0
        return self.sums[bin_number] // count


@dataclass
class FrameRecord:
    frame: int
    flags: int
    hit_total: int
    glint_threshold: int
    pupil_threshold: int
    fit_reject: int


class Binner:

    def __init__(self, config):
        self.config = config
        self.frames = 0
        self.hits = 0
        self.saturated = 0
        self.record = None
        self.image = None

    def take(self, entry):
        """Return (record, image) when the entry finishes a frame, else None."""
        payload = field(entry, 26)
        if entry >> 26 == ENTRY_FRAME:
            return self.frame_token(payload)

        bin_number = payload >> 12
        value = payload & 0xFFF
        self.hits += 1
        self.record.hit_total = min(self.record.hit_total + 1, HIT_TOTAL_MAX)
        if self.image.counts[bin_number] < COUNT_MAX:
            self.image.counts[bin_number] += 1
            self.image.sums[bin_number] += value
        else:
            self.saturated += 1
            self.record.flags |= packet.SATURATED
        return None

    def frame_token(self, bits):
        finished = None
        if bits & TOKEN_PREVIOUS and self.record is not None:
            if bits & (TOKEN_SWITCH | TOKEN_OVERFLOW):
                self.record.flags |= packet.DROPPED
            if bits & TOKEN_SWITCH:
                self.record.flags |= packet.SWITCH
            finished = (self.record, self.image)

        flags = packet.FIRST if self.frames == 0 else 0
        self.record = FrameRecord(self.frames % 256,
                                  flags,
                                  0,
                                  self.config.glint_threshold,
                                  self.config.pupil_threshold,
                                  self.config.fit_reject)
        self.image = Image()
        self.frames += 1
        return finished
