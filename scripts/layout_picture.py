#!/usr/bin/env python3
# ============================================================================
# layout_picture.py   PNG of a DEF, cells coloured by unit
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
import zlib
from collections import Counter, defaultdict

import numpy as np

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Instance name prefixes, first match wins, with the legend's label and colour
UNITS = [
    ("u_smp_frontend.", "sample front end", "#e6ab02"),
    ("u_smp_fifo.", "sample FIFO", "#a6761d"),
    ("u_binner.u_image_a.", "binner image A", "#1b9e77"),
    ("u_binner.u_image_b.", "binner image B", "#7fd4b8"),
    ("u_binner.", "binner", "#2a6f97"),
    ("u_image_proc.", "image processor", "#d95f02"),
    ("u_fitter.", "fitter", "#7570b3"),
    ("u_gaze_tx.", "gaze port", "#e7298a"),
    ("u_apb_regs.", "APB registers", "#66a61e"),
    ("u_clock_ctrl.", "clock control", "#e41a1c"),
]
CLOCK_TREE = ("clock tree", "#f0f0f0")
OTHER = ("other cells", "#8c8c8c")
MACRO_FILL = "#3a4560"
MACRO_EDGE = "#aab6d3"
CORE = "#1c1c1c"
DIE = "#000000"

# Share of a gcell's capacity in use, and the colour drawn over it
SHADES = [(1.5, (200, 0, 0, 0.75)), (1.15, (255, 110, 0, 0.7)), (1.0, (255, 220, 0, 0.6))]

# Cells without a unit name take the unit of most of their neighbours.
# Nets wider than this (clocks, resets, enables) and the scan pins do not
# count as neighbourhood.
NEIGHBOUR_NET_PINS = 32
SCAN_PINS = {"SCD", "SCE"}

LEGEND_WIDTH = 190

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
LOAD = re.compile(r"capacity:(\d+) usage:(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    """Units, die box, placed components and the instances on each net."""
    scale = None
    die = None
    rows = []
    components = {}
    nets = []
    section = None
    entry = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "components" and entry:
                    components[entry[0]] = entry[1:]
                section = None
                entry = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    if entry:
                        components[entry[0]] = entry[1:]
                    entry = [found.group(1).replace("\\", ""), found.group(2), None]
                placed = PLACEMENT.search(line)
                if placed and entry:
                    entry[2] = (float(placed.group(2)), float(placed.group(3)), placed.group(4))
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    nets.append([])
                    body = stripped[2:]
                elif stripped.startswith("(") and nets:
                    body = stripped
                else:
                    continue
                for instance, pin in CONNECTION.findall(body.split(" + ")[0]):
                    if instance != "PIN" and pin not in SCAN_PINS:
                        nets[-1].append(instance.replace("\\", ""))
    if scale is None or die is None or not rows or not components:
        sys.exit(f"{path}: no UNITS, DIEAREA, ROW or COMPONENTS found")
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0], max(row[0] + row[2] for row in rows), heights[-1] + pitch)
    return scale, die, core, components, nets


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

def named_unit(name):
    if name.startswith("clk"):
        return len(UNITS)
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def cell_units(names, nets):
    """Unit index of every cell, spread from the named registers to the
    anonymous logic through nets of few pins, nearest cells first."""
    unit = {name: named_unit(name) for name in names}
    neighbours = defaultdict(set)
    for members in nets:
        if 2 <= len(members) <= NEIGHBOUR_NET_PINS:
            for member in members:
                neighbours[member].update(members)
    frontier = [name for name, index in unit.items() if index is not None and index < len(UNITS)]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other in unit and unit[other] is None:
                    votes[other][unit[name]] += 1
        frontier = []
        for name, counts in votes.items():
            unit[name] = counts.most_common(1)[0][0]
            frontier.append(name)
    return unit


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def congestion_boxes(report):
    """Worst share of capacity in use for each gcell of the report."""
    worst = {}
    load = None
    with open(report) as lines:
        for line in lines:
            found = LOAD.search(line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
                load = usage / capacity if capacity else float("inf")
                continue
            found = BOX.search(line)
            if found:
                if load is None:
                    sys.exit(f"{report}: gcell without capacity and usage: {line.strip()}")
                box = tuple(float(value) for value in found.groups())
                worst[box] = max(worst.get(box, 0.0), load)
                load = None
    if not worst:
        sys.exit(f"{report}: no congested gcell found")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a PNG, cells coloured by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png_file", help="picture to write")
    parser.add_argument("--width", type=int, default=900, help="width of the PNG in pixels, legend included")
    parser.add_argument("--congestion", help="global route congestion report, drawn over the cells")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "256x32", "512x32")]
    sizes = read_lef_sizes(lefs)
    scale, die, core, components, nets = read_def(args.def_file)

    # Picture grid
    die_x0, die_y0, die_x1, die_y1 = (value / scale for value in die)
    columns = args.width - LEGEND_WIDTH
    pitch = (die_x1 - die_x0) / columns
    rows = int(np.ceil((die_y1 - die_y0) / pitch))

    # Cells by unit, macros apart
    cells = {}
    macros = []
    for name, (master, place) in components.items():
        if place is None or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit(f"{master} of {name} has no size in the LEFs")
        width, height = sizes[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
        else:
            cells[name] = box
    unit = cell_units(cells.keys(), nets)

    # Cell area by class and pixel, each cell split over the pixels it covers
    names = list(cells)
    boxes = np.array([cells[name] for name in names])
    index = np.array([unit[name] if unit[name] is not None else len(UNITS) + 1 for name in names])
    classes = len(UNITS) + 2
    counts = Counter(index.tolist())
    first_column = np.clip(((boxes[:, 0] - die_x0) / pitch).astype(int), 0, columns - 1)
    last_column = np.clip(((boxes[:, 2] - die_x0) / pitch).astype(int), 0, columns - 1)
    first_row = np.clip(((die_y1 - boxes[:, 3]) / pitch).astype(int), 0, rows - 1)
    last_row = np.clip(((die_y1 - boxes[:, 1]) / pitch).astype(int), 0, rows - 1)
    area = np.zeros((classes, rows, columns))
    for step_x in range(int((last_column - first_column).max()) + 1):
        column = np.minimum(first_column + step_x, columns - 1)
        wide = np.minimum(boxes[:, 2], die_x0 + (column + 1) * pitch) - np.maximum(boxes[:, 0], die_x0 + column * pitch)
        wide = np.where(first_column + step_x <= last_column, np.maximum(wide, 0), 0)
        for step_y in range(int((last_row - first_row).max()) + 1):
            row = np.minimum(first_row + step_y, rows - 1)
            high = np.minimum(boxes[:, 3], die_y1 - row * pitch) - np.maximum(boxes[:, 1], die_y1 - (row + 1) * pitch)
            high = np.where(first_row + step_y <= last_row, np.maximum(high, 0), 0)
            np.add.at(area, (index, row, column), wide * high)

    # Each pixel takes the colour of the class with most cell area in it,
    # darker where the cells fill little of it.
    palette = np.array([rgb(colour) for _, _, colour in UNITS] + [rgb(CLOCK_TREE[1]), rgb(OTHER[1])], float)
    total = area.sum(axis=0)
    shade = np.clip(0.3 + 0.7 * total / (0.7 * pitch * pitch), 0, 1)[..., None]
    pixels = np.tile(np.array(rgb(DIE), float), (rows, columns, 1))
    core_x0, core_y0, core_x1, core_y1 = (value / scale for value in core)
    pixels[int((die_y1 - core_y1) / pitch):int(np.ceil((die_y1 - core_y0) / pitch)),
           int((core_x0 - die_x0) / pitch):int(np.ceil((core_x1 - die_x0) / pitch))] = rgb(CORE)
    pixels = np.where(total[..., None] > 0, palette[area.argmax(axis=0)] * shade, pixels)

    # Macros with an edge
    for _, (x0, y0, x1, y1) in macros:
        left, right = int((x0 - die_x0) / pitch), int(np.ceil((x1 - die_x0) / pitch))
        top, bottom = int((die_y1 - y1) / pitch), int(np.ceil((die_y1 - y0) / pitch))
        pixels[top:bottom, left:right] = rgb(MACRO_EDGE)
        pixels[top + 1:bottom - 1, left + 1:right - 1] = rgb(MACRO_FILL)

    # Gcells over their capacity: yellow to 115 %, orange to 150 %, red above
    if args.congestion:
        drawn = 0
        for (x0, y0, x1, y1), load in congestion_boxes(args.congestion).items():
            colour = next((shade for limit, shade in SHADES if load >= limit), None)
            if colour:
                left, right = int((x0 - die_x0) / pitch), max(int((x1 - die_x0) / pitch), int((x0 - die_x0) / pitch) + 1)
                top, bottom = int((die_y1 - y1) / pitch), max(int((die_y1 - y0) / pitch), int((die_y1 - y1) / pitch) + 1)
                alpha = colour[3]
                pixels[top:bottom, left:right] = (1 - alpha) * pixels[top:bottom, left:right] + alpha * np.array(colour[:3])
                drawn += 1
        print(f"{drawn} congested gcells drawn")

    # Legend and macro labels
    os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
    with tempfile.NamedTemporaryFile(suffix=".png", delete=False) as canvas:
        write_png(canvas.name, np.clip(pixels, 0, 255).astype(np.uint8))
    draw = ["-background", "#101010", "-gravity", "northwest", "-extent", f"{args.width}x{rows}",
            "-font", "DejaVu-Sans", "-pointsize", "13"]
    entries = [(label, colour) for _, label, colour in UNITS] + [CLOCK_TREE, OTHER, ("memories", MACRO_FILL)]
    keys = [index for index in range(len(UNITS) + 2) if counts[index]] + [classes]
    for line, index in enumerate(keys):
        label, colour = entries[index]
        top = 16 + 22 * line
        draw += ["-fill", colour, "-stroke", "#c0c0c0", "-draw",
                 f"rectangle {columns + 14},{top} {columns + 30},{top + 14}",
                 "-stroke", "none", "-fill", "#e8e8e8", "-annotate", f"+{columns + 38}+{top}", label]
    draw += ["-pointsize", "10", "-fill", "#d8def0"]
    for name, (x0, y0, x1, y1) in macros:
        found = re.search(r"image_([ab])\.u_bank(\d)", name)
        label = f"{found.group(1).upper()}{found.group(2)}" if found else \
            ("line buffer" if "line_buf" in name else "edge list" if "edge_list" in name else "")
        draw += ["-annotate", f"+{int((x0 - die_x0) / pitch) + 4}+{int((die_y1 - y1) / pitch) + 3}", label]
    try:
        subprocess.run(["convert", canvas.name] + draw + ["-colors", "64", args.png_file], check=True)
    finally:
        os.unlink(canvas.name)

    unnamed = sum(1 for index in unit.values() if index is None)
    print(f"{len(cells)} cells in {len([key for key in keys if key < classes])} classes "
          f"({unnamed} without a unit), {len(macros)} macros")
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
