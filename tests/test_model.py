# ============================================================================
# test_model.py   Self-test of the reference model
# ============================================================================

import filecmp
import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import generate, image, packet  # noqa: E402
from model.binner import Binner, COUNT_MAX, Image  # noqa: E402
from model.cabourg import finish, run  # noqa: E402
from model.casefiles import write_case  # noqa: E402
from model.config import Config  # noqa: E402
from model.fit import fit  # noqa: E402
from model.frontend import (FrontEnd, Sample, gate_requests, intensity,  # noqa: E402
                            map_axis, map_bin, sample_entry, token_entry,
                            TOKEN_PREVIOUS, TOKEN_SWITCH, WIDTH)

ANGLE_UNITS_PER_DEGREE = 16384 / 180


# ----------------------------------------------------------------------------
# Support functions
# ----------------------------------------------------------------------------

def ellipse_points(centre_x, centre_y, semi_major, semi_minor, angle, count):
    points = []
    for index in range(count):
        t = 2 * math.pi * index / count
        u = semi_major * math.cos(t)
        v = semi_minor * math.sin(t)
        x = centre_x + u * math.cos(angle) - v * math.sin(angle)
        y = centre_y + u * math.sin(angle) + v * math.cos(angle)
        points.append((round(16 * x), round(16 * y)))
    return points


def image_from_means(means):
    picture = Image()
    for (x, y), value in means.items():
        picture.counts[y * WIDTH + x] = 1
        picture.sums[y * WIDTH + x] = value
    return picture


def uniform_image(value, columns=range(WIDTH), rows=range(64)):
    return {(x, y): value for x in columns for y in rows}


def record(config=Config()):
    binner = Binner(config)
    binner.take(token_entry(0))
    return binner.record


# ----------------------------------------------------------------------------
# Fitter
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("centre_x, centre_y, semi_major, semi_minor, degrees", [
    (40.3, 30.7, 14.0, 10.0, 28.6),
    (48.0, 32.0, 9.0, 7.4, -35.0),
    (20.6, 45.2, 6.0, 3.5, 88.0),
    (70.1, 15.9, 12.0, 11.0, -71.0),
])
def test_clean_ellipse_recovered(centre_x, centre_y, semi_major, semi_minor, degrees):
    points = ellipse_points(centre_x, centre_y, semi_major, semi_minor, math.radians(degrees), 240)
    result = fit(points, 0x4000)
    assert result.fitted, result.reason
    shape = result.ellipse
    assert abs(shape.centre_x - 16 * centre_x) <= 1
    assert abs(shape.centre_y - 16 * centre_y) <= 1
    assert abs(shape.semi_major - 16 * semi_major) <= 1
    assert abs(shape.semi_minor - 16 * semi_minor) <= 1
    error = (shape.angle / ANGLE_UNITS_PER_DEGREE - degrees + 90) % 180 - 90
    assert abs(error) <= 1.0
    assert result.inlier_count == len(points)


def test_outliers_rejected():
    points = ellipse_points(40.0, 30.0, 12.0, 8.0, 0.4, 200)
    rng = random.Random(7)
    points += [(rng.randint(8, 1520), rng.randint(8, 1000)) for _ in range(20)]
    result = fit(points, 0x1000)
    assert result.fitted
    assert 200 <= result.inlier_count < len(points)
    assert abs(result.ellipse.centre_x - 640) <= 1
    assert abs(result.ellipse.centre_y - 480) <= 1


def test_collinear_points_give_no_fit():
    points = [(16 * column + 8, 400) for column in range(60)]
    result = fit(points, 0x4000)
    assert not result.fitted
    assert result.reason == "pivot"


def test_four_points_give_no_fit():
    points = ellipse_points(40.0, 30.0, 5.0, 4.0, 0.0, 4)
    result = fit(points, 0x4000)
    assert not result.fitted
    assert result.reason == "inliers"


# ----------------------------------------------------------------------------
# Packet
# ----------------------------------------------------------------------------

def test_packet_fields_in_place():
    beats = packet.pack(packet.Packet(frame=0xA5))
    assert beats == [0xA5 << 56, 0, 0, 0]
    beats = packet.pack(packet.Packet(inlier_count=0x3FF, hit_total=1))
    assert beats[0] == (1 << 22) | (0x3FF << 2)
    beats = packet.pack(packet.Packet(centre_x=-1, angle=-8192))
    assert beats[1] == (0x1FFF << 51) | 0x2000
    glints = [(0, 0)] * 5 + [(0xAB, 0xCD)]
    beats = packet.pack(packet.Packet(glint_count=6, glints=glints))
    assert beats[3] == 0xABCD << 16


def test_packet_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        count = rng.randint(0, 8)
        original = packet.Packet(frame=rng.randrange(256),
                                 flags=rng.randrange(256),
                                 glint_count=count,
                                 lost=rng.randrange(16),
                                 hit_total=rng.randrange(1 << 18),
                                 edge_count=rng.randrange(513),
                                 inlier_count=rng.randrange(513),
                                 centre_x=rng.randrange(-4096, 4096),
                                 centre_y=rng.randrange(-4096, 4096),
                                 semi_major=rng.randrange(4096),
                                 semi_minor=rng.randrange(4096),
                                 angle=rng.randrange(-8192, 8192),
                                 glints=[(rng.randrange(192), rng.randrange(256)) for _ in range(count)])
        assert packet.unpack(packet.pack(original)) == original


def test_packet_rejects_wide_field():
    with pytest.raises(ValueError):
        packet.pack(packet.Packet(hit_total=1 << 18))


# ----------------------------------------------------------------------------
# Front end and binner
# ----------------------------------------------------------------------------

def test_ambient_clamps_at_zero():
    assert intensity((100, 400, 50, 4095), (300, 0, 60, 95)) == (0 + 400 + 0 + 4000) >> 2


def test_mapping_signs():
    config = Config(x_offset=100, x_scale=1, x_shift=0, y_offset=100, y_scale=1, y_shift=0)
    assert map_bin(config, 100, 100) == 0
    assert map_bin(config, 99, 100) is None
    assert map_bin(config, 195, 163) == 63 * 96 + 95
    assert map_bin(config, 196, 163) is None
    assert map_axis(90, 100, 3, 2) == -8
    assert map_axis(4095, 0, 0xFFFF, 31) == 0


def test_ir_gate_rules():
    xs = [10, 20, 30, 30, 25, 20, 20, 25, 30]
    samples = [Sample((0, 0, 0, 0), x, 0, 0, int(index == 0)) for index, x in enumerate(xs)]
    assert gate_requests(samples) == [False, False, False, False, True, False, False, True, False]
    restarted = list(samples)
    restarted[5] = Sample((0, 0, 0, 0), 20, 0, 0, 1)
    assert gate_requests(restarted) == [False, False, False, False, True, False, False, False, False]


def test_saturation_holds_count_and_sum():
    binner = Binner(Config())
    binner.take(token_entry(0))
    for _ in range(COUNT_MAX + 77):
        binner.take(sample_entry(200, 3000))
    finished, picture = binner.take(token_entry(TOKEN_PREVIOUS))
    assert picture.counts[200] == COUNT_MAX
    assert picture.sums[200] == COUNT_MAX * 3000
    assert finished.hit_total == COUNT_MAX + 77
    assert finished.flags == packet.FIRST | packet.SATURATED
    assert binner.saturated == 77


def test_frame_numbers_and_first():
    binner = Binner(Config())
    binner.take(token_entry(0))
    records = [binner.take(token_entry(TOKEN_PREVIOUS))[0] for _ in range(258)]
    assert [item.frame for item in records[254:]] == [254, 255, 0, 1]
    assert [item.flags for item in records[:2]] == [packet.FIRST, 0]
    assert records[256].flags == 0


def test_switch_token_drops_frame():
    binner = Binner(Config())
    binner.take(token_entry(0))
    binner.take(token_entry(TOKEN_PREVIOUS))
    binner.take(sample_entry(100, 50))
    finished = binner.take(token_entry(TOKEN_PREVIOUS | TOKEN_SWITCH))
    assert finished[0].flags == packet.DROPPED | packet.SWITCH
    gaze = finish(*finished).packet
    assert gaze.flags == packet.DROPPED | packet.SWITCH | packet.NO_FIT
    assert packet.pack(gaze)[1] == 0


def test_frame_counts_add_up():
    config, samples, _ = generate.edge_cases()
    results = run(config, samples)
    starts = [index for index, sample in enumerate(samples) if sample.frame_start]
    assert len(results) == len(starts) - 1
    for result, first, last in zip(results, starts, starts[1:]):
        counts = result.counts
        assert counts.accepted + counts.outside + counts.ambient == last - first
        assert counts.accepted == result.record.hit_total
        assert counts.ambient == sum(sample.ir_phase for sample in samples[first:last])
    front_end = FrontEnd(config)
    for sample in samples:
        front_end.take(sample)
    assert front_end.samples == front_end.accepted + front_end.outside + front_end.ambient_samples + front_end.discarded


# ----------------------------------------------------------------------------
# Image processor
# ----------------------------------------------------------------------------

def test_glint_tie_order_and_overflow():
    means = uniform_image(1000)
    spots = [(10 + 8 * index, 20) for index in range(10)]
    for x, y in spots:
        means[x, y] = 3500
    means[60, 40] = 3600
    result = image.process(record(), image_from_means(means))
    assert result.flags == packet.GLINT_OVERFLOW
    assert result.glint_candidates == 11
    peaks = [(60, 40)] + spots[:7]
    assert result.glints == [(2 * x + 1, 4 * y + 2) for x, y in peaks]


def test_glint_neighbour_rule():
    means = uniform_image(1000)
    means[30, 30] = 3500
    means[31, 30] = 3500
    means[50, 30] = 3500
    means[49, 30] = 3500
    result = image.process(record(), image_from_means(means))
    assert result.glint_candidates == 2
    centres = [(x // 2, y // 4) for x, y in result.glints]
    assert centres == [(30, 30), (49, 30)]


def test_edge_order():
    means = uniform_image(1000)
    means[5, 5] = 100
    result = image.process(record(), image_from_means(means))
    assert result.edges == [(88, 80), (80, 88), (96, 88), (88, 96)]


def test_edge_limit():
    means = uniform_image(1000)
    for x in range(20, 60):
        for y in range(10, 30):
            means[x, y] = 100 if (x + y) % 2 else 1000
    picture = image_from_means(means)
    result = image.process(record(), picture)
    full = image.edge_points(picture, image.means(picture), 0x200)
    assert len(full) > 512
    assert result.edges == full[:512]
    assert result.flags == packet.EDGE_OVERFLOW
    gaze = finish(record(), picture).packet
    assert gaze.edge_count == 512
    assert gaze.flags & packet.NO_FIT
    assert gaze.inlier_count == 0


def test_empty_bins_give_no_edge():
    means = uniform_image(1000, columns=range(10, 20), rows=range(10, 20))
    means[15, 15] = 100
    del means[14, 15]
    result = image.process(record(), image_from_means(means))
    assert (16 * 14 + 16, 16 * 15 + 8) not in result.edges
    assert len(result.edges) == 3


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(generate.CASES))
def test_case_files_current(name, tmp_path):
    config, samples, scene_flags = generate.CASES[name][0]()
    write_case(str(tmp_path), config, samples, run(config, samples), scene_flags)
    committed = os.path.join(ROOT, "tests", "cases", name)
    for file_name in ("counts.hex", "config.hex", "samples.hex", "expected.hex", "frames.hex"):
        written = os.path.join(tmp_path, file_name)
        assert filecmp.cmp(os.path.join(committed, file_name), written, shallow=False), file_name
