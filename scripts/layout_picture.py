#!/usr/bin/env python3
# ============================================================================
# layout_picture.py   PNG of a DEF, with congestion if given
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

PICTURE_TCL = """
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
read_def {def_file}

# Cells and macros only: the grid would hide the placement.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
puts "die [expr {{[$die xMax] / double($units)}}] [expr {{[$die yMax] / double($units)}}]"
save_image -area [list 0 0 [expr {{[$die xMax] / double($units)}}] [expr {{[$die yMax] / double($units)}}]] \
  -resolution {resolution} -display_option {{Layers/* false}} {png_file}
"""

# Share of a gcell's capacity in use, and the colour drawn for it
SHADES = [(1.5, "rgba(200,0,0,0.75)"), (1.15, "rgba(255,110,0,0.7)"), (1.0, "rgba(255,220,0,0.6)")]

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
LOAD = re.compile(r"capacity:(\d+) usage:(\d+)")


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


def draw_congestion(png_file, report, die_height, resolution):
    commands = []
    for (x0, y0, x1, y1), load in congestion_boxes(report).items():
        colour = next((shade for limit, shade in SHADES if load >= limit), None)
        if colour:
            commands.append(f"fill {colour} rectangle {x0 / resolution:.1f},{(die_height - y1) / resolution:.1f} "
                            f"{x1 / resolution:.1f},{(die_height - y0) / resolution:.1f}")
    # The drawing goes on the command line in pieces, because a single
    # argument is limited to 128 kB and convert's policy refuses @file.
    arguments = []
    for start in range(0, len(commands), 1000):
        arguments += ["-draw", " ".join(commands[start:start + 1000])]
    subprocess.run(["convert", png_file] + arguments + [png_file], check=True)
    print(f"{len(commands)} congested gcells drawn")


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a PNG.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png_file", help="picture to write")
    parser.add_argument("--resolution", type=float, default=2.5, help="microns per pixel when drawn")
    parser.add_argument("--width", type=int, default=900, help="width of the PNG in pixels, 0 to keep")
    parser.add_argument("--congestion", help="global route congestion report, drawn over the cells")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    # The platform's technology LEF holds the via rules that the DEF names.
    lefs = [os.path.join(platform, "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "256x32", "512x32")]

    os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(PICTURE_TCL.format(lefs=" ".join(lefs), def_file=os.path.abspath(args.def_file),
                                        resolution=args.resolution,
                                        png_file=os.path.abspath(args.png_file)))
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", script.name], env=environment,
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"no picture written to {args.png_file}")

    # Gcells over their capacity: yellow to 115 %, orange to 150 %, red above
    if args.congestion:
        die = re.search(r"^die ([\d.]+) ([\d.]+)$", result.stdout, re.MULTILINE)
        if not die:
            sys.exit("die size not found in the drawing run's output")
        draw_congestion(args.png_file, args.congestion, float(die.group(2)), args.resolution)

    # Cells narrower than a pixel are not drawn, so the picture is drawn
    # large and then shrunk to a small palette image.
    if args.width:
        subprocess.run(["convert", args.png_file, "-filter", "Box", "-resize", f"{args.width}x",
                        "-colors", "32", args.png_file], check=True)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
