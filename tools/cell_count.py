#!/usr/bin/env python3
# ============================================================================
# cell_count.py   Cell counts from the synthesis cell report
# ============================================================================
"""Prints total, logic (buffers, ties and macros aside), register and buffer
counts of the report written by report_cell_usage, for the top or, with
--units, for every module in it. Exits 1 on a report it cannot read."""

import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
WHOLE = "design hierarchy"
ROW = re.compile(r"^\s*(\d+)\s+([\d.]+|-)\s+(\S+)$")
SKIPPED = {"ports", "port", "cells"}


def kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if not cell.startswith("sg13g2_"):
        return "module"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "register"
    return "logic"


def read(path):
    modules, current = {}, None
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if match := SECTION.match(line):
                current = modules.setdefault(match.group(1), {})
            elif current is not None and (match := ROW.match(line)):
                count, _, cell = match.groups()
                if cell not in SKIPPED:
                    current[cell] = current.get(cell, 0) + int(count)
            elif current is not None and line.strip() and not line.lstrip().startswith(("Chip area", "of which")):
                if not re.match(r"^\s*\d+\s+-\s+port", line):
                    sys.exit(f"cell_count: cannot read line '{line.strip()}' of {path}")
    if not modules:
        sys.exit(f"cell_count: no module in {path}")
    return modules


def totals(cells):
    sums = {"cells": 0, "logic": 0, "register": 0, "buffer": 0, "tie": 0, "macro": 0}
    for cell, count in cells.items():
        what = kind(cell)
        if what == "module":
            continue
        if what != "macro":
            sums["cells"] += count
        sums[what if what in sums else "logic"] += count
    sums["logic_cells"] = sums["cells"] - sums["buffer"] - sums["tie"]
    return sums


def main(arguments):
    units = "--units" in arguments
    paths = [word for word in arguments if word != "--units"]
    if len(paths) != 1:
        sys.exit("usage: cell_count.py [--units] cells.txt")
    modules = read(paths[0])
    if units:
        names = [name for name in modules if name != WHOLE] + [name for name in modules if name == WHOLE]
    else:
        names = [WHOLE if WHOLE in modules else next(iter(modules))]
    print(f"{'module':<16} {'cells':>8} {'logic_cells':>12} {'registers':>10} {'buffers':>8} {'ties':>5} {'macros':>7}")
    for name in names:
        sums = totals(modules[name])
        label = "all" if name == WHOLE else name
        print(f"{label:<16} {sums['cells']:>8} {sums['logic_cells']:>12} {sums['register']:>10} "
              f"{sums['buffer']:>8} {sums['tie']:>5} {sums['macro']:>7}")


if __name__ == "__main__":
    main(sys.argv[1:])
