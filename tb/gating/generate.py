# ============================================================================
# generate.py   Writes the gating testbench case from the reference model
# ============================================================================

import argparse
import math
import os
import sys
from dataclasses import dataclass

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import packet                                     # noqa: E402
from model.cabourg import run                                # noqa: E402
from model.casefiles import write_case                       # noqa: E402
from model.generate import RASTER_CONFIG, RASTER_STEP, eye   # noqa: E402
from model.scenes import Light, Scene, raster, render       # noqa: E402

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------


@dataclass
class Pattern(Scene):
    """Bright field with a set of dark bins."""

    dark: frozenset = frozenset()

    def intensity(self, u, v):
        if (math.floor(u), math.floor(v)) in self.dark:
            return self.pupil_level
        return self.sclera_level


def bins_where(columns, rows, inside):
    return frozenset((x, y) for x in columns for y in rows if inside(x + 0.5, y + 0.5))


# Six lone dark bins: the first iteration fits all 24 points, and no five
# of them lie within FIT_REJECT of that conic
LONE_BINS = frozenset({(22, 14), (28, 15), (33, 45), (37, 35), (48, 20), (49, 29)})


def crossed_lines(u, v):
    return ((v - 32) - 0.6 * (u - 48) > 0) != ((v - 32) + 0.6 * (u - 48) > 0)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

PUPIL_WINDOW = (range(28, 69), range(16, 48))
WIDE_WINDOW  = (range(20, 76), range(10, 54))

# name: (trajectory window, scene, intent), in case order
FRAMES = [
    ("eye_0",     PUPIL_WINDOW, eye(0), "fitted"),
    ("blank",     (range(30, 60), range(20, 40)), Pattern(), "inliers"),
    ("eye_1",     PUPIL_WINDOW, eye(2), "fitted"),
    ("one_bin",   (range(40, 60), range(24, 38)), Pattern(dark=frozenset({(50, 30)})), "inliers"),
    ("eye_2",     PUPIL_WINDOW, eye(4), "fitted"),
    ("lone_bins", WIDE_WINDOW, Pattern(dark=LONE_BINS), "inliers"),
    ("border",    (range(10, 82), range(30, 50)), Scene(band_top=40.0), "pivot"),
    ("crossed",   WIDE_WINDOW, Pattern(dark=bins_where(*WIDE_WINDOW, crossed_lines)), "discriminant"),
    ("band",      (range(35, 69), range(0, 64)),
                  Pattern(dark=bins_where(range(35, 69), range(35, 40), lambda u, v: True)), "lambda"),
    ("texture",   (range(16, 56), range(10, 34)), Scene(patch=(20, 12, 50, 30, 300, 1000)), "overflow"),
    ("small",     (range(42, 58), range(24, 36)),
                  Pattern(dark=bins_where(range(42, 58), range(24, 36),
                                          lambda u, v: (u - 50) ** 2 + (v - 30) ** 2 < 12)), "fitted"),
]


def build():
    plans = [(raster(RASTER_CONFIG, *window, RASTER_STEP), scene, Light())
             for _, window, scene, _ in FRAMES]
    return RASTER_CONFIG, render(RASTER_CONFIG, plans, seed=11)


# ----------------------------------------------------------------------------
# Intent
# ----------------------------------------------------------------------------

def outcome(result):
    if result.packet.flags & packet.EDGE_OVERFLOW:
        return "overflow"
    if result.fit is None:
        return "no fit run"
    return result.fit.reason


def check(results):
    failures = []
    if len(results) != len(FRAMES):
        return [f"{len(results)} frames, {len(FRAMES)} planned"]
    for (name, _, _, intent), result in zip(FRAMES, results):
        found = outcome(result)
        if found != intent:
            failures.append(f"frame {name}: {found}, planned {intent}")
        if result.counts.outside:
            failures.append(f"frame {name}: {result.counts.outside} samples outside the image")
    blank, one_bin, lone = results[1], results[3], results[5]
    if blank.found.edges_found != 0 or one_bin.found.edges_found != 4:
        failures.append("blank and one_bin frames need 0 and 4 edge points")
    if lone.found.edges_found < 5:
        failures.append("lone_bins frame needs five edge points or more for a first iteration")
    return failures


def describe(index, result):
    names = result.packet.flag_names()
    return (f"{index:2d} {FRAMES[index][0]:10s} samples {result.counts.samples:5d}  "
            f"edges {result.found.edges_found:4d}  {outcome(result):12s}  {' '.join(names)}")


def main():
    parser = argparse.ArgumentParser(description="Write the gating testbench case from the reference model.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tb", "gating", "cases", "fitter_exits"))
    arguments = parser.parse_args()

    config, samples = build()
    results = run(config, samples)
    failures = check(results)
    for failure in failures:
        print(f"fitter_exits: {failure}", file=sys.stderr)
    if failures:
        return 1
    for index, result in enumerate(results):
        print(describe(index, result))
    write_case(arguments.output, config, samples, results, 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
