#!/usr/bin/env python3
# ============================================================================
# picture.py   ECO cells drawn on the layout picture
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from cone_patch import read_dump

RESOLUTION = 2.5


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO's cells over the final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--final", required=True, help="dump of the final database")
    parser.add_argument("--release", required=True, help="committed picture of the release layout")
    parser.add_argument("png_file")
    args = parser.parse_args()

    with open(args.def_file) as lines:
        for line in lines:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                die_height = int(found.group(4)) / 1000.0
                break
        else:
            sys.exit("no DIEAREA in %s" % args.def_file)

    start = read_dump(args.start, {})
    final = read_dump(args.final, {})
    added = [name for name in final.insts
             if name not in start.insts and not final.insts[name][0].startswith("sg13g2_fill_")]
    if not added:
        sys.exit("no new cells to draw")

    layout = args.png_file + ".layout.png"
    subprocess.run([sys.executable, "scripts/layout_picture.py", args.def_file, layout,
                    "--resolution", str(RESOLUTION), "--width", "0"], check=True)

    # Flip-flops in blue, other cells in red, each as a dot a few pixels wide
    # since a cell is narrower than a pixel.
    commands = []
    for name in added:
        x, y, _ = final.place[name]
        column = x / 1000.0 / RESOLUTION
        row = (die_height - y / 1000.0) / RESOLUTION
        colour = "rgba(0,60,255,0.9)" if re.search(r"df|dl", final.insts[name][0]) else "rgba(230,0,0,0.8)"
        commands.append("fill %s circle %.1f,%.1f %.1f,%.1f" % (colour, column, row, column + 3, row))
    arguments = []
    for first in range(0, len(commands), 1000):
        arguments += ["-draw", " ".join(commands[first:first + 1000])]
    subprocess.run(["convert", layout] + arguments + ["-filter", "Box", "-resize", "600x", "-colors", "64",
                                                     layout], check=True)

    # The release picture on the left, the ECO on the right
    subprocess.run(["convert", args.release, layout, "-gravity", "center", "+append", args.png_file], check=True)
    os.unlink(layout)
    print("%d new cells drawn; wrote %s" % (len(added), args.png_file))


if __name__ == "__main__":
    main()
