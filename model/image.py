# ============================================================================
# image.py   Image pass: means, glints and pupil-edge points
# ============================================================================

from dataclasses import dataclass

from model import packet
from model.frontend import HEIGHT, WIDTH

GLINT_MAX = 8
EDGE_MAX  = 512

# Neighbours the centre must exceed, and those it must equal or exceed
BEFORE = ((-1, -1), (0, -1), (1, -1), (-1, 0))
AFTER  = ((1, 0), (-1, 1), (0, 1), (1, 1))


@dataclass
class ImageResult:
    glints: list
    glint_candidates: int
    edges: list
    edges_found: int
    flags: int

    @property
    def edge_count(self):
        return len(self.edges)


def means(image):
    return [[image.mean(y * WIDTH + x) for x in range(WIDTH)] for y in range(HEIGHT)]


# ----------------------------------------------------------------------------
# Glints
# ----------------------------------------------------------------------------

def glint_candidates(image, mean, threshold):
    candidates = []
    for y in range(1, HEIGHT - 1):
        for x in range(1, WIDTH - 1):
            centre = mean[y][x]
            if image.counts[y * WIDTH + x] == 0 or centre <= threshold:
                continue
            if any(centre <= mean[y + dy][x + dx] for dx, dy in BEFORE):
                continue
            if any(centre < mean[y + dy][x + dx] for dx, dy in AFTER):
                continue
            candidates.append((centre, x, y))
    return candidates


def brightest(candidates):
    # Raster order breaks ties, and candidates are listed in raster order.
    order = sorted(range(len(candidates)), key=lambda index: (-candidates[index][0], index))
    return [candidates[index] for index in order[:GLINT_MAX]]


def centroid(mean, x, y):
    weight = 0
    moment_x = 0
    moment_y = 0
    for v in range(y - 1, y + 2):
        for u in range(x - 1, x + 2):
            w = mean[v][u]
            weight += w
            moment_x += w * (2 * u + 1)
            moment_y += w * (4 * v + 2)
    return moment_x // weight, moment_y // weight


# ----------------------------------------------------------------------------
# Pupil edge
# ----------------------------------------------------------------------------

def edge_points(image, mean, threshold):
    """Every edge point in list order, before the length limit."""
    points = []
    for y in range(HEIGHT):
        for x in range(WIDTH):
            if image.counts[y * WIDTH + x] == 0:
                continue
            dark = mean[y][x] < threshold
            if x + 1 < WIDTH and image.counts[y * WIDTH + x + 1]:
                if dark != (mean[y][x + 1] < threshold):
                    points.append((16 * x + 16, 16 * y + 8))
            if y + 1 < HEIGHT and image.counts[(y + 1) * WIDTH + x]:
                if dark != (mean[y + 1][x] < threshold):
                    points.append((16 * x + 8, 16 * y + 16))
    return points


# ----------------------------------------------------------------------------
# Pass
# ----------------------------------------------------------------------------

def process(record, image):
    mean = means(image)
    flags = 0

    candidates = glint_candidates(image, mean, record.glint_threshold)
    kept = brightest(candidates)
    if len(candidates) > GLINT_MAX:
        flags |= packet.GLINT_OVERFLOW
    glints = [centroid(mean, x, y) for _, x, y in kept]

    found = edge_points(image, mean, record.pupil_threshold)
    if len(found) > EDGE_MAX:
        flags |= packet.EDGE_OVERFLOW
    return ImageResult(glints, len(candidates), found[:EDGE_MAX], len(found), flags)
