#!/usr/bin/env python3
# ============================================================================
# liberty_view.py   On-chip variation derates into a timing view
# ============================================================================

import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}


class ViewError(Exception):
    pass


def read_derates(path):
    """Early and late derates of an SDC, which must treat cells and nets alike."""
    found = {}
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if words[:1] != ["set_timing_derate"]:
                continue
            if "-early" in words:
                side = "early"
            elif "-late" in words:
                side = "late"
            else:
                raise ViewError(f"{path}: derate without -early or -late: {line.strip()}")
            kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
            for kind in kinds or ["-cell_delay", "-net_delay"]:
                found[(side, kind)] = float(words[-1])
    if not found:
        raise ViewError(f"{path}: no set_timing_derate")
    for side in ("early", "late"):
        if found.get((side, "-cell_delay"), 1.0) != found.get((side, "-net_delay"), 1.0):
            raise ViewError(f"{path}: {side} derates differ between cells and nets")
    return found.get(("early", "-cell_delay"), 1.0), found.get(("late", "-cell_delay"), 1.0)


def read_excess(path):
    """{(pin, edge): (early, late)} from scripts/port_nets.py, in ns."""
    found = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[1] not in ("rise", "fall"):
                raise ViewError(f"{path}: unreadable line: {line.strip()}")
            found[(words[0], words[1])] = tuple(0.0 if word == "-" else float(word) for word in words[2:])
    if not found:
        raise ViewError(f"{path}: no port")
    return found


def scale(line, factor, offset=0.0):
    def replace(match):
        return ",".join(f"{float(value) * factor + offset:.5f}" for value in match.group(1).split(","))
    return re.sub(r'(?<=")([-0-9.eE+,]+)(?=")', replace, line)


def rewrite(lines, early, late, excess=None):
    """Scales the delay tables of every arc, early groups by early, late by late.

    With excess, the hold and removal tables of each listed input gain its
    early excess and the setup and recovery tables lose its late excess.
    """
    out = []
    timing_type, early_group, factor, offset, pin = None, False, None, 0.0, None
    tables, shifted = 0, set()
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            timing_type, early_group = None, False
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match.group(1)
        if stripped.startswith("sdf_cond"):
            early_group = True

        if re.match(r"cell_(rise|fall)\s*\(", stripped):
            factor = None
            if timing_type in DELAY_TYPES:
                factor = early if early_group else late
            elif timing_type == "min_clock_tree_path":
                factor = early
            elif timing_type == "max_clock_tree_path":
                factor = late
            tables += factor is not None
        elif excess and re.match(r"(rise|fall)_constraint\s*\(", stripped):
            edge = stripped[:4]
            early_excess, late_excess = excess.get((pin, edge), (0.0, 0.0))
            if timing_type and timing_type.startswith(("hold_", "removal_")):
                factor, offset = 1.0, early_excess
            elif timing_type and timing_type.startswith(("setup_", "recovery_")):
                factor, offset = 1.0, -late_excess
            if factor is not None and (pin, edge) in excess:
                shifted.add(pin)
        elif stripped.startswith("}"):
            factor, offset = None, 0.0
        elif factor is not None and ("values(" in stripped or stripped.startswith('"')):
            line = scale(line, factor, offset)
        out.append(line)
    return out, tables, shifted


def main():
    parser = argparse.ArgumentParser(description="On-chip variation derates into a timing view")
    parser.add_argument("view", help="Liberty view as written")
    parser.add_argument("--sdc", required=True, help="the SDC that the view was written with")
    parser.add_argument("--excess", help="delay that the view adds on each input's net (scripts/port_nets.py)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        early, late = read_derates(args.sdc)
        excess = read_excess(args.excess) if args.excess else None
        with open(args.view) as view:
            lines = view.read().splitlines()
        if not any("Early times stand in the groups with an sdf_cond" in line for line in lines[:10]):
            raise ViewError(f"{args.view}: early and late groups are not marked as expected")
    except (OSError, ValueError, ViewError) as error:
        print(f"{sys.argv[0]}: {error}", file=sys.stderr)
        return 1

    lines, tables, shifted = rewrite(lines, early, late, excess)
    if tables == 0:
        print(f"{sys.argv[0]}: no delay table in {args.view}", file=sys.stderr)
        return 1
    missing = sorted({pin for pin, edge in excess or {}} - shifted)
    if missing:
        print(f"{sys.argv[0]}: no setup or hold table of {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: derates {early:g} (early) and {late:g} (late) on {tables} delay tables"
          + (f", port nets corrected on {len(shifted)} inputs" if excess else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
