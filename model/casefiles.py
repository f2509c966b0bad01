# ============================================================================
# casefiles.py   Test case files read by the testbench
# ============================================================================

import os

from model.frontend import Sample

SCENE_SINUSOID = 1 << 0


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_case(directory, config, samples, results, scene_flags):
    os.makedirs(directory, exist_ok=True)
    writes = config.writes()
    lengths = [counts.samples for counts in (result.counts for result in results)]

    counts = [len(writes), len(samples), len(results), max(lengths), scene_flags]
    write_lines(os.path.join(directory, "counts.hex"), [f"{value:08x}" for value in counts])
    write_lines(os.path.join(directory, "config.hex"), [f"{address:03x}{data:08x}" for address, data in writes])
    write_lines(os.path.join(directory, "samples.hex"), [f"{sample.line():019x}" for sample in samples])

    beats = [beat for result in results for beat in result.beats]
    write_lines(os.path.join(directory, "expected.hex"), [f"{beat:016x}" for beat in beats])

    frames = []
    for result in results:
        counts = result.counts
        frames.append(f"{counts.ambient:04x}{counts.outside:06x}{counts.accepted:06x}")
    write_lines(os.path.join(directory, "frames.hex"), frames)


def read_case(directory):
    counts = read_lines(os.path.join(directory, "counts.hex"))
    writes = [(line >> 32, line & 0xFFFFFFFF) for line in read_lines(os.path.join(directory, "config.hex"))]
    samples = [Sample.from_line(line) for line in read_lines(os.path.join(directory, "samples.hex"))]
    expected = read_lines(os.path.join(directory, "expected.hex"))
    frames = []
    for line in read_lines(os.path.join(directory, "frames.hex")):
        frames.append((line >> 48, (line >> 24) & 0xFFFFFF, line & 0xFFFFFF))
    return counts, writes, samples, expected, frames
