# ============================================================================
# generate.py   Writes every test case under tests/cases
# ============================================================================

import argparse
import os
import sys

from model import image, packet
from model.cabourg import run
from model.casefiles import SCENE_SINUSOID, write_case
from model.config import Config
from model.scenes import Glint, Light, Pupil, Scene, raster, render, sinusoid

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Calibrations
# ----------------------------------------------------------------------------

# 32 angle steps per column and about 48 per row
RASTER_CONFIG = Config(x_offset=500, x_scale=2048, x_shift=16,
                       y_offset=300, y_scale=1365, y_shift=16,
                       glint_threshold=0xC00, pupil_threshold=0x280, fit_reject=0x1000)

# about 36 angle steps per column and 51.2 per row
SINUSOID_CONFIG = Config(x_offset=320, x_scale=1820, x_shift=16,
                         y_offset=400, y_scale=5, y_shift=8,
                         glint_threshold=0xC00, pupil_threshold=0x280, fit_reject=0x1000)

RASTER_STEP = 15

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

GLINTS = (Glint(40.3, 24.6, 4200.0),
          Glint(52.6, 28.4, 3900.0),
          Glint(41.0, 38.7, 4000.0),
          Glint(55.6, 39.2, 4300.0),
          Glint(48.4, 21.3, 3800.0))


def eye(frame, glint_count=4):
    pupil = Pupil(46.5 + 0.45 * frame, 31.2 + 0.3 * frame, 9.0, 7.4, 0.35 + 0.02 * frame)
    return Scene(pupil=pupil, iris=(47.5, 31.5, 19.0), glints=list(GLINTS[:glint_count]))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload():
    trajectory = raster(RASTER_CONFIG, range(96), range(64), RASTER_STEP)
    glint_counts = (4, 4, 3, 5, 5)
    plans = [(trajectory, eye(frame, glint_counts[frame]), Light()) for frame in range(5)]
    return RASTER_CONFIG, render(RASTER_CONFIG, plans, seed=1), 0


def short():
    # Every other row at about 1.2 samples per column, so a frame stays short
    # and still crosses the pupil.
    plans = []
    for frame in range(10):
        rows = range(frame % 2, 64, 2)
        trajectory = raster(RASTER_CONFIG, range(96), rows, 26)
        plans.append((trajectory, eye(frame), Light()))
    return RASTER_CONFIG, render(RASTER_CONFIG, plans, seed=2), 0


def overscan():
    # 10% of each sweep falls outside the 96 columns: sin(0.45 pi) = 0.9877.
    half_width = 48 * 36.0088
    amplitude = round(half_width / 0.9877)
    plans = []
    for frame in range(3):
        trajectory = sinusoid(SINUSOID_CONFIG, 2048, amplitude, 300, 64, start=frame * 65 * 300)
        plans.append((trajectory, eye(frame, 4), Light()))
    return SINUSOID_CONFIG, render(SINUSOID_CONFIG, plans, seed=3), SCENE_SINUSOID


def edge_cases():
    config = RASTER_CONFIG
    pupil_window = (range(28, 69), range(16, 48))
    plans = []

    # stuck beam, 300 samples back to back on one bin
    trajectory = raster(config, *pupil_window, RASTER_STEP, dwell=(10, 45, 300))
    plans.append((trajectory, eye(0), Light()))

    # saturation, 1100 samples on one bin
    trajectory = raster(config, *pupil_window, RASTER_STEP, dwell=(12, 50, 1100))
    plans.append((trajectory, eye(1), Light()))

    # checkerboard about the pupil threshold, more than 512 edge points
    trajectory = raster(config, range(16, 56), range(10, 34), RASTER_STEP)
    plans.append((trajectory, Scene(patch=(20, 12, 50, 30, 300, 1000)), Light()))

    # eleven glints without noise, the last five alike
    glints = [Glint(14.5, 54.5, 2750.0, 0.7),
              Glint(30.5, 56.5, 2700.0, 0.7),
              Glint(46.5, 55.5, 2650.0, 0.7),
              Glint(62.5, 56.5, 2600.0, 0.7),
              Glint(78.5, 54.5, 2550.0, 0.7),
              Glint(84.5, 30.5, 2500.0, 0.7)]
    glints += [Glint(12.5 + 15 * index, 8.5, 2450.0, 0.7) for index in range(5)]
    scene = Scene(pupil=Pupil(47.0, 31.0, 8.0, 6.5, -0.6), iris=(47.5, 31.5, 18.0),
                  glints=glints, sclera_level=1000.0, iris_level=800.0)
    light = Light(shares=(0.25, 0.25, 0.25, 0.25), noise=0)
    trajectory = raster(config, range(8, 90), range(6, 60), RASTER_STEP)
    plans.append((trajectory, scene, light))

    # blink, no pupil
    trajectory = raster(config, range(10, 86), range(20, 44), RASTER_STEP)
    plans.append((trajectory, Scene(lid_level=1500.0), Light()))

    # ambient on channel 2 above its signal for much of each line
    trajectory = raster(config, range(24, 72), range(14, 50), RASTER_STEP)
    plans.append((trajectory, eye(3), Light(flicker=(0, 0, 1500, 0), period=101)))

    # straight border, every edge point on one line
    trajectory = raster(config, range(10, 82), range(30, 50), RASTER_STEP)
    plans.append((trajectory, Scene(band_top=40.0), Light()))

    # one dark bin, four edge points
    trajectory = raster(config, range(40, 60), range(24, 38), RASTER_STEP)
    plans.append((trajectory, Scene(spot=(50, 30)), Light()))

    return config, render(config, plans, seed=4), 0


# ----------------------------------------------------------------------------
# Intent checks, one list of failures per case
# ----------------------------------------------------------------------------

def fitted(result):
    return not result.packet.flags & packet.NO_FIT


def check_workload(samples, results):
    failures = []
    if len(results) != 5:
        failures.append(f"{len(results)} frames")
    for result in results:
        if min(result.image.counts) < 2:
            failures.append(f"frame {result.record.frame} has a bin with fewer than 2 samples")
        if not 3 <= result.packet.glint_count <= 5 or not fitted(result):
            names = result.packet.flag_names()
            failures.append(f"frame {result.record.frame} glints {result.packet.glint_count}, flags {names}")
    return failures


def check_short(samples, results):
    failures = []
    if len(results) != 10:
        failures.append(f"{len(results)} frames")
    longest = max(result.counts.samples for result in results)
    if not 3400 <= longest <= 4000:
        failures.append(f"longest frame {longest} samples")
    return failures


def check_overscan(samples, results):
    failures = []
    for result in results:
        share = result.counts.outside / result.counts.samples
        if not 0.08 <= share <= 0.13:
            failures.append(f"frame {result.record.frame} outside share {share:.3f}")
    return failures


def clamped_samples(samples, frame):
    ambient = (0, 0, 0, 0)
    current = -1
    clamped = 0
    for sample in samples:
        current += sample.frame_start
        if sample.ir_phase:
            ambient = sample.channels
        elif current == frame:
            clamped += any(channel < level for channel, level in zip(sample.channels, ambient))
    return clamped


def check_edge_cases(samples, results):
    failures = []
    if len(results) != 8:
        return [f"{len(results)} frames"]
    stuck, saturated, texture, glints, blink, ambient, border, spot = results

    if max(stuck.image.counts) < 300 or stuck.packet.flags & packet.SATURATED or not fitted(stuck):
        failures.append("stuck beam frame")
    if not saturated.packet.flags & packet.SATURATED:
        failures.append("saturation frame not SATURATED")
    if not texture.packet.flags & packet.EDGE_OVERFLOW:
        failures.append("texture frame not EDGE_OVERFLOW")

    means = image.means(glints.image)
    candidates = image.glint_candidates(glints.image, means, glints.record.glint_threshold)
    peaks = sorted((peak for peak, _, _ in candidates), reverse=True)
    if not glints.packet.flags & packet.GLINT_OVERFLOW or peaks[7] != peaks[8]:
        failures.append("glint frame has no overflow or no tie at the eighth place")
    if fitted(blink) or blink.found.edges_found:
        failures.append("blink frame has edge points or a fit")
    if clamped_samples(samples, 5) < 100 or not fitted(ambient):
        failures.append("ambient frame clamps too few samples")
    if fitted(border) or border.fit.reason != "pivot":
        failures.append("straight border frame not rejected at a pivot")
    if fitted(spot) or spot.found.edge_count != 4:
        failures.append("dark bin frame")
    return failures


CASES = {
    "workload":   (workload, check_workload),
    "short":      (short, check_short),
    "overscan":   (overscan, check_overscan),
    "edge_cases": (edge_cases, check_edge_cases),
}


def summary(name, samples, results):
    count = sum(1 for result in results if fitted(result))
    return (f"{name:12s} frames {len(results):3d}  samples {len(samples):6d}  "
            f"fitted {count:3d}  no_fit {len(results) - count:3d}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write, default all")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    status = 0
    for name in arguments.cases:
        build, check = CASES[name]
        config, samples, scene_flags = build()
        results = run(config, samples)
        failures = check(samples, results)
        for failure in failures:
            print(f"{name}: {failure}", file=sys.stderr)
        if failures:
            status = 1
            continue
        write_case(os.path.join(arguments.output, name), config, samples, results, scene_flags)
        print(summary(name, samples, results))
    return status


if __name__ == "__main__":
    sys.exit(main())
