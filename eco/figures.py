#!/usr/bin/env python3
# ============================================================================
# figures.py   Figures of the ECO against its start database
# ============================================================================
"""Prints the cells added, removed, moved and resized between the dumps of
the start and final databases, the nets routed again, the new cells with
their places, the scan insertions and the flow's final slack beside the
release's."""

import argparse
import json
import os
import sys

from cone_patch import read_dump

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def record_lines(folder, name, key):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit("figures: %s is missing" % path)
    return [line.rstrip("\n") for line in open(path) if line.startswith(key)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--release-metrics", required=True)
    parser.add_argument("--metrics", required=True)
    args = parser.parse_args()

    start = read_dump(args.start, {})
    final = read_dump(args.final, {})

    def is_fill(netlist, name):
        return netlist.insts[name][0].startswith(FILL_PREFIXES)

    added = [name for name in final.insts if name not in start.insts]
    removed = [name for name in start.insts if name not in final.insts]
    common = [name for name in start.insts if name in final.insts]
    moved = [name for name in common if start.place[name][:2] != final.place[name][:2]]
    resized = [name for name in common if start.insts[name][0] != final.insts[name][0]]
    rerouted = record_lines(args.record, "route.txt", "nets_rerouted")

    added_logic = [name for name in added if not is_fill(final, name)]
    removed_logic = [name for name in removed if not is_fill(start, name)]
    print("cells_added    %6d  (%d logic, %d filler)" %
          (len(added), len(added_logic), len(added) - len(added_logic)))
    print("cells_removed  %6d  (%d logic, %d filler)" %
          (len(removed), len(removed_logic), len(removed) - len(removed_logic)))
    moved_logic = [name for name in moved if not is_fill(start, name)]
    resized_logic = [name for name in resized if not is_fill(start, name) or not is_fill(final, name)]
    print("cells_moved    %6d  (%d logic, %d filler)" %
          (len(moved), len(moved_logic), len(moved) - len(moved_logic)))
    print("cells_resized  %6d  (%d logic, %d filler of another width in its place)" %
          (len(resized), len(resized_logic), len(resized) - len(resized_logic)))
    print("nets_rerouted  %6s" % rerouted[0].split()[1])
    for name in moved_logic[:20]:
        print("moved    %s %s -> %s" % (name, start.place[name][:2], final.place[name][:2]))
    for name in resized_logic[:20]:
        print("resized  %s %s -> %s" % (name, start.insts[name][0], final.insts[name][0]))

    print()
    for line in record_lines(args.record, "place.txt", "scan ") + record_lines(args.record, "place.txt", "clock "):
        print(line)

    release = json.load(open(args.release_metrics))
    eco = json.load(open(args.metrics))
    print()
    print("%-24s %10s %10s %10s" % ("flow final slack (ns)", "release", "eco", "change"))
    for label, key in (("setup, slow corner", "finish__timing__setup__ws"),
                       ("hold, fast corner", "finish__timing__hold__ws"),
                       ("setup TNS, slow corner", "finish__timing__setup__tns"),
                       ("hold TNS, fast corner", "finish__timing__hold__tns")):
        if key not in release or key not in eco:
            sys.exit("figures: %s is missing from the final report metrics" % key)
        print("%-24s %10.3f %10.3f %+10.3f" % (label, release[key], eco[key], eco[key] - release[key]))

    print()
    print("new cells (name, master, x um, y um)")
    for name in added_logic:
        x, y, _ = final.place[name]
        print("  %s %s %.2f %.2f" % (name, final.insts[name][0], x / 1000.0, y / 1000.0))
    print()
    print("removed cells")
    for name in removed_logic:
        print("  %s %s" % (name, start.insts[name][0]))


if __name__ == "__main__":
    main()
