# ============================================================================
# scenes.py   Synthetic eye images, lighting and scan trajectories
# ============================================================================

import math
import random
from dataclasses import dataclass, field

from model.frontend import Sample, gate_requests, map_axis

CHANNEL_MAX = 4095
ANGLE_MAX   = 4095

# ----------------------------------------------------------------------------
# Eye image
# ----------------------------------------------------------------------------


@dataclass
class Glint:
    u: float
    v: float
    peak: float
    sigma: float = 0.55


@dataclass
class Pupil:
    u: float
    v: float
    semi_major: float
    semi_minor: float
    angle: float

    def inside(self, u, v):
        du = u - self.u
        dv = v - self.v
        cosine = math.cos(self.angle)
        sine = math.sin(self.angle)
        along = du * cosine + dv * sine
        across = -du * sine + dv * cosine
        return (along / self.semi_major) ** 2 + (across / self.semi_minor) ** 2 <= 1.0


@dataclass
class Scene:
    """Intensity in 12-bit units over the image plane, in bins."""

    pupil: Pupil = None
    iris: tuple = None
    glints: list = field(default_factory=list)
    sclera_level: float = 2300.0
    iris_level: float = 1200.0
    pupil_level: float = 180.0
    lid_level: float = None
    band_top: float = None
    patch: tuple = None
    spot: tuple = None

    def intensity(self, u, v):
        if self.lid_level is not None:
            value = self.lid_level + 120.0 * math.sin(u / 9.0) * math.cos(v / 7.0)
        else:
            value = self.sclera_level
            if self.iris is not None:
                if math.hypot(u - self.iris[0], v - self.iris[1]) <= self.iris[2]:
                    value = self.iris_level
            if self.pupil is not None and self.pupil.inside(u, v):
                value = self.pupil_level

        # dark half-plane with a straight border
        if self.band_top is not None and v >= self.band_top:
            value = self.pupil_level

        # checkerboard about the pupil threshold
        if self.patch is not None:
            left, top, right, bottom, low, high = self.patch
            if left <= u < right and top <= v < bottom:
                value = low if (math.floor(u) + math.floor(v)) % 2 else high

        # one dark bin
        if self.spot is not None:
            if math.floor(u) == self.spot[0] and math.floor(v) == self.spot[1]:
                value = self.pupil_level

        for glint in self.glints:
            distance = (u - glint.u) ** 2 + (v - glint.v) ** 2
            value += glint.peak * math.exp(-distance / (2.0 * glint.sigma ** 2))
        return value


# ----------------------------------------------------------------------------
# Lighting
# ----------------------------------------------------------------------------


@dataclass
class Light:
    """Four photodiode channels: signal share, ambient level and noise.

    Flicker is a falling sawtooth added to the ambient level, so an IR-off
    sample taken near the top of a tooth reads more ambient than the IR-on
    samples that follow it.
    """

    shares: tuple = (0.27, 0.24, 0.26, 0.23)
    ambient: tuple = (150, 210, 120, 260)
    flicker: tuple = (0, 0, 0, 0)
    period: int = 205
    noise: int = 6

    def level(self, channel, time):
        phase = (time % self.period) / self.period
        return self.ambient[channel] + self.flicker[channel] * (1.0 - phase)

    def channels(self, value, time, ir_off, rng):
        result = []
        for channel in range(4):
            signal = 0.0 if ir_off else 4.0 * value * self.shares[channel]
            noise = rng.randint(-self.noise, self.noise) if self.noise else 0
            level = round(signal + self.level(channel, time)) + noise
            result.append(min(max(level, 0), CHANNEL_MAX))
        return tuple(result)


# ----------------------------------------------------------------------------
# Mapping functions
# ----------------------------------------------------------------------------

def position(config, x, y):
    u = (x - config.x_offset) * config.x_scale / (1 << config.x_shift)
    v = (y - config.y_offset) * config.y_scale / (1 << config.y_shift)
    return u, v


def angles_of(offset, scale, shift, index):
    return [angle for angle in range(ANGLE_MAX + 1) if map_axis(angle, offset, scale, shift) == index]


def column_span(config, first, last):
    low = angles_of(config.x_offset, config.x_scale, config.x_shift, first)
    high = angles_of(config.x_offset, config.x_scale, config.x_shift, last)
    return low[0], high[-1]


def row_angle(config, row):
    angles = angles_of(config.y_offset, config.y_scale, config.y_shift, row)
    return angles[len(angles) // 2]


# ----------------------------------------------------------------------------
# Trajectories, one list of (x, y) per frame
# ----------------------------------------------------------------------------

def raster(config, columns, rows, step, dwell=None):
    """Back-and-forth sweeps, one row per sweep. The turn sample opens a row.

    dwell = (sweep, column, count) holds the beam on one bin for count more
    samples when the sweep first reaches that column.
    """
    x_start, x_stop = column_span(config, columns[0], columns[-1])
    points = []
    for sweep, row in enumerate(rows):
        y = row_angle(config, row)
        if sweep % 2 == 0:
            xs = range(x_start, x_stop, step)
        else:
            xs = range(x_stop, x_start, -step)
        held = False
        for x in xs:
            points.append((x, y))
            if dwell is None or held or sweep != dwell[0]:
                continue
            if map_axis(x, config.x_offset, config.x_scale, config.x_shift) == dwell[1]:
                points.extend([(x, y)] * dwell[2])
                held = True
    return points


def sinusoid(config, centre, amplitude, sweep_samples, rows, start=0):
    """x follows a sine, y ramps one row per sweep.

    Rows change at the turns, so each row is one sweep from edge to edge. A
    frame starts and ends at mid-sweep, half a row outside the image.
    """
    row_height = (1 << config.y_shift) / config.y_scale
    points = []
    for time in range((rows + 1) * sweep_samples):
        phase = math.pi * (start + time) / sweep_samples
        x = round(centre + amplitude * math.sin(phase))
        y = round(config.y_offset + (time / sweep_samples - 0.5) * row_height)
        points.append((min(max(x, 0), ANGLE_MAX), min(max(y, 0), ANGLE_MAX)))
    return points


def needs_join(last_x, frame):
    """True if the frame-start sample would reverse x under either reading."""
    change = frame[0][0] - last_x
    for x, _ in frame[1:]:
        following = x - frame[0][0]
        if following != 0:
            return change != 0 and (change > 0) != (following > 0)
    return False


# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------


def assemble(frames, step):
    """Join the frames into one stream that ends with a lone frame start.

    Where a frame start would reverse x, the frame before it is extended
    to the new start position, so the start sample is a change of 0 and
    the IR gate is the same whichever way the direction is forgotten.
    """
    points = []
    frame_of = []
    starts = []
    for index, frame in enumerate(frames + [frames[0][:2]]):
        if points and needs_join(points[-1][0], frame):
            last_x, last_y = points[-1]
            target = frame[0][0]
            direction = 1 if target > last_x else -1
            for x in range(last_x + direction * step, target, direction * step):
                points.append((x, last_y))
                frame_of.append(index - 1)
            points.append((target, last_y))
            frame_of.append(index - 1)
        starts.append(len(points))
        if index == len(frames):
            frame = frame[:1]
        points.extend(frame)
        frame_of.extend([index] * len(frame))
    return points, frame_of, set(starts)


def render(config, plans, seed, step=15):
    """plans holds one (trajectory, scene, light) per frame."""
    points, frame_of, starts = assemble([plan[0] for plan in plans], step)
    bare = [Sample((0, 0, 0, 0), x, y, 0, int(index in starts)) for index, (x, y) in enumerate(points)]

    requests = gate_requests(bare)
    if requests != gate_requests(bare, carry_frame_start=True):
        raise RuntimeError("IR gate depends on the frame-start reading")

    rng = random.Random(seed)
    samples = []
    for index, (x, y) in enumerate(points):
        ir_off = index > 0 and requests[index - 1]
        _, scene, light = plans[min(frame_of[index], len(plans) - 1)]
        u, v = position(config, x, y)
        value = scene.intensity(u, v)
        channels = light.channels(value, index, ir_off, rng)
        samples.append(Sample(channels, x, y, int(ir_off), int(index in starts)))
    return samples
