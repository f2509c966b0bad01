# ============================================================================
# cabourg.py   Frame-level model of the whole block
# ============================================================================

from dataclasses import dataclass

from model import image as image_pass
from model import packet
from model.binner import Binner
from model.fit import fit
from model.frontend import FrontEnd

LOST_NONE = 0


@dataclass
class FrameResult:
    record: object
    image: object
    found: object
    fit: object
    packet: object
    counts: object = None

    @property
    def beats(self):
        return packet.pack(self.packet)


def finish(record, image):
    found = image_pass.process(record, image)
    flags = record.flags | found.flags

    result = None
    if flags & (packet.DROPPED | packet.EDGE_OVERFLOW):
        flags |= packet.NO_FIT
    else:
        result = fit(found.edges, record.fit_reject)
        if not result.fitted:
            flags |= packet.NO_FIT

    gaze = packet.Packet(frame=record.frame,
                         flags=flags,
                         glint_count=len(found.glints),
                         lost=LOST_NONE,
                         hit_total=record.hit_total,
                         edge_count=found.edge_count,
                         glints=list(found.glints))
    if not flags & packet.NO_FIT:
        shape = result.ellipse
        gaze.inlier_count = result.inlier_count
        gaze.centre_x = shape.centre_x
        gaze.centre_y = shape.centre_y
        gaze.semi_major = shape.semi_major
        gaze.semi_minor = shape.semi_minor
        gaze.angle = shape.angle
    return FrameResult(record, image, found, result, gaze)


class Cabourg:
    """The block with no lost sample and a fitter that is never busy."""

    def __init__(self, config):
        self.config = config
        self.front_end = FrontEnd(config)
        self.binner = Binner(config)
        self.results = []

    def take(self, sample):
        for entry in self.front_end.take(sample):
            finished = self.binner.take(entry)
            if finished is not None:
                result = finish(*finished)
                result.counts = self.front_end.frames[len(self.results)]
                self.results.append(result)

    def run(self, samples):
        for sample in samples:
            self.take(sample)
        return self.results


def run(config, samples):
    return Cabourg(config).run(samples)
