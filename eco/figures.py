#!/usr/bin/env python3
# ============================================================================
# figures.py   Figures of the ECO against its start database
# ============================================================================
"""Prints the cells added, removed, moved and resized between the dumps of
the start and final databases, the spare cells used and left by type and
island, the pins moved, the nets routed again and the flow's final slack
beside the base's. Exits 1 if a cell was added, removed, moved or resized."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from netlists import read_dump


def record_lines(folder, name, key):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit("figures: %s is missing" % path)
    return [line.rstrip("\n") for line in open(path) if line.startswith(key)]


def short(master):
    return re.sub(r"^sg13g2_", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--base-metrics", required=True)
    parser.add_argument("--metrics", required=True)
    args = parser.parse_args()

    start = read_dump(args.start, {})
    final = read_dump(args.final, {})

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------

    added = [name for name in final.insts if name not in start.insts]
    removed = [name for name in start.insts if name not in final.insts]
    common = [name for name in start.insts if name in final.insts]
    moved = [name for name in common if start.place[name] != final.place[name]]
    resized = [name for name in common if start.insts[name][0] != final.insts[name][0]]
    print("cells_added    %6d" % len(added))
    print("cells_removed  %6d" % len(removed))
    print("cells_moved    %6d" % len(moved))
    print("cells_resized  %6d" % len(resized))
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            print("  %s %s" % (label, name))

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    # A spare is in use once a pin of it has moved off its tie net or its
    # output drives a load.
    def in_use(name):
        before = start.insts[name][1]
        after = final.insts[name][1]
        return any(before.get(pin) != net for pin, net in after.items())

    spares = [name for name in final.insts if name.startswith("spare_")
              and not final.insts[name][0].startswith("sg13g2_tie")]
    used = [name for name in spares if in_use(name)]
    ties_used = [name for name in final.insts if name.startswith("spare_") and
                 final.insts[name][0].startswith("sg13g2_tie") and in_use(name)]
    by_type = Counter(short(final.insts[name][0]) for name in spares)
    used_type = Counter(short(final.insts[name][0]) for name in used)
    by_island = defaultdict(Counter)
    for name in used:
        by_island[name.split("_")[1]][short(final.insts[name][0])] += 1
    islands = {name.split("_")[1] for name in spares}
    print()
    print("spare cells in use %d of %d, in %d of %d islands; tie cells newly driving %d" %
          (len(used), len(spares), len(by_island), len(islands), len(ties_used)))
    print("%-12s %6s %6s %6s" % ("type", "all", "used", "left"))
    for kind in sorted(by_type):
        print("%-12s %6d %6d %6d" % (kind, by_type[kind], used_type[kind], by_type[kind] - used_type[kind]))
    print()
    print("%-10s %s" % ("island", "cells in use"))
    for island in sorted(by_island):
        print("%-10s %s" % (island, ", ".join("%s %d" % item for item in sorted(by_island[island].items()))))
    names = dict(line.split() for line in open(args.names) if line.strip())
    for spare, register in sorted(names.items()):
        print("flip-flop  %s holds %s" % (spare, register))

    # ------------------------------------------------------------------------
    # Pins and nets
    # ------------------------------------------------------------------------

    moved_pins = sum(1 for name in common for pin, net in final.insts[name][1].items()
                     if start.insts[name][1].get(pin) != net)
    print()
    print("pins_moved     %6d" % moved_pins)
    print(record_lines(args.record, "route.txt", "nets_rerouted")[0])
    print(record_lines(args.record, "route.txt", "antenna_rounds")[0])
    print(record_lines(args.record, "route.txt", "antenna_violations")[0])

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------

    base = json.load(open(args.base_metrics))
    eco = json.load(open(args.metrics))
    print()
    print("%-24s %10s %10s %10s" % ("flow final slack (ns)", "base", "eco", "change"))
    for label, key in (("setup, slow corner", "finish__timing__setup__ws"),
                       ("hold, fast corner", "finish__timing__hold__ws"),
                       ("setup TNS", "finish__timing__setup__tns"),
                       ("hold TNS", "finish__timing__hold__tns")):
        if key not in base or key not in eco:
            sys.exit("figures: %s is missing from the final report metrics" % key)
        print("%-24s %10.3f %10.3f %+10.3f" % (label, base[key], eco[key], eco[key] - base[key]))

    if added or removed or moved or resized:
        print("FAIL: cells added, removed, moved or resized")
        sys.exit(1)


if __name__ == "__main__":
    main()
