#!/usr/bin/env python3
# ============================================================================
# port_nets.py   Input port nets of a Liberty view against flat timing
# ============================================================================

import argparse
import json
import sys

EDGES = ("rise", "fall")
SIDES = ("min", "max")


def read_report(path):
    """{(port, edge, side): (delay ns, slew ns)} from the port to its first cell input."""
    found = {}
    key, text = None, []

    def close():
        if key is None:
            return
        body = "\n".join(text).strip()
        if not body:
            return
        checks = json.loads(body).get("checks", [])
        paths = [check["source_path"] for check in checks if len(check.get("source_path", [])) >= 2]
        if paths:
            start, load = paths[0][0], paths[0][1]
            found[key] = ((load["arrival"] - start["arrival"]) * 1e9, load["slew"] * 1e9)

    with open(path) as report:
        for line in report:
            if line.startswith("# "):
                close()
                words = line.split()
                key, text = (words[1], words[2], words[3]), []
            else:
                text.append(line)
    close()
    if not found:
        raise SystemExit(f"{path}: no path from an input port")
    return found


def write_slews(args):
    view = read_report(args.view)
    with open(args.out, "w") as out:
        for (port, edge, side), (delay, slew) in sorted(view.items()):
            out.write(f"{{{port}}} {edge} {side} {slew:.6f}\n")
    return 0


def write_shifts(args):
    view, ideal, driven = read_report(args.view), read_report(args.ideal), read_report(args.driven)
    rows, untimed = [], set()
    for port in sorted({key[0] for key in driven}):
        excess = {}
        for edge in EDGES:
            for side in SIDES:
                key = (port, edge, side)
                if key in driven and key in view and key in ideal:
                    excess[(edge, side)] = view[key][0] + ideal[key][0] - driven[key][0]
                elif key in driven:
                    untimed.add(port)
        if excess:
            rows.append((port, excess))
    with open(args.out, "w") as out:
        out.write("# port  edge  early excess (ns)  late excess (ns)\n")
        for port, excess in rows:
            for edge in EDGES:
                early, late = excess.get((edge, "min")), excess.get((edge, "max"))
                out.write(f"{port} {edge} {'-' if early is None else f'{early:.6f}'} "
                          f"{'-' if late is None else f'{late:.6f}'}\n")
    worst = max((abs(value), port) for port, excess in rows for value in excess.values())
    print(f"{args.out}: {len(rows)} ports, largest excess {worst[0]:.3f} ns at {worst[1]}")
    if untimed:
        print(f"not timed in the view's context, left as written: {' '.join(sorted(untimed))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Input port nets of a Liberty view against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slews", help="slew at each view pin, for the ideal flat session")
    command.add_argument("--view", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=write_slews)

    command = commands.add_parser("excess", help="delay that the view adds on each port net")
    command.add_argument("--view", required=True, help="the view in its context")
    command.add_argument("--ideal", required=True, help="flat timing at the view's slews, no driving cell")
    command.add_argument("--driven", required=True, help="flat timing with the driving cell")
    command.add_argument("--out", required=True)
    command.set_defaults(run=write_shifts)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
