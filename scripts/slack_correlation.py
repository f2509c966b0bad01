#!/usr/bin/env python3
# ============================================================================
# slack_correlation.py   Flow slack against sign-off slack, worst endpoints
# ============================================================================

"""Flow setup slack against sign-off's on the worst sign-off endpoints.

Each --step is a slack_correlation.tcl run with one more setting taken as
sign-off has it, so the change of slack at each step is that setting's
share. The remainder after the last step is listed as "rest".
"""

import argparse
import math
import statistics
import sys

SETUP_ROLES = ("setup", "output setup", "latch setup")
FLOW_COLUMNS = ["endpoint", "role", "slack"]


class ReportError(Exception):
    pass


def read_signoff(path, roles):
    slacks = {}
    worst = None
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "max":
                if fields[2] not in roles:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{path}:{number}: unreadable slack {fields[4]!r}")
                pin = fields[5]
                slacks[pin] = min(slack, slacks.get(pin, math.inf))
            elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == "max":
                worst = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise ReportError(f"{path}: no end line, the timing run did not finish")
    if not slacks or worst is None:
        raise ReportError(f"{path}: no setup slack lines")
    return slacks


def read_flow(path, roles):
    slacks = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:3] != FLOW_COLUMNS:
            raise ReportError(f"{path}: not written by slack_correlation.tcl")
        for number, line in enumerate(report, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            if fields[1] not in roles:
                continue
            try:
                slack = float(fields[2])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable slack {fields[2]!r}")
            slacks[fields[0]] = min(slack, slacks.get(fields[0], math.inf))
    if not slacks:
        raise ReportError(f"{path}: no setup slack lines")
    return slacks


def labelled(text):
    label, separator, path = text.partition("=")
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=FILE, got {text!r}")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="flow slacks (slack_correlation.tcl)")
    parser.add_argument("--signoff", required=True, help="sign-off sta.tsv of the mode and corner")
    parser.add_argument("--step", action="append", default=[], type=labelled,
                        help="LABEL=FILE, slacks with one more setting as sign-off has it")
    parser.add_argument("--count", type=int, default=20, help="worst sign-off endpoints (20)")
    args = parser.parse_args()

    try:
        signoff = read_signoff(args.signoff, SETUP_ROLES)
        runs = [("flow", read_flow(args.flow, SETUP_ROLES))]
        runs += [(label, read_flow(path, SETUP_ROLES)) for label, path in args.step]
    except (OSError, ReportError) as error:
        print(f"ERROR {error}")
        return 2

    worst = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:args.count]
    for label, slacks in runs:
        missing = [pin for pin in worst if pin not in slacks]
        if missing:
            print(f"ERROR {label}: no slack for {', '.join(missing)}")
            return 2

    # Table
    steps = [label for label, _ in runs[1:]] + (["rest"] if len(runs) > 1 else [])
    width = max(len("Endpoint"), *(len(pin) for pin in worst))
    head = f"{'Endpoint':<{width}}  {'Flow':>7}  {'Sign-off':>8}  {'Diff':>7}"
    head += "".join(f"  {label:>{max(7, len(label))}}" for label in steps)
    print(f"Setup slack in ns, worst {len(worst)} sign-off endpoints; Diff = Flow - Sign-off")
    print(head + ("  Cause" if steps else ""))

    differences = []
    shares = {label: [] for label in steps}
    for pin in worst:
        flow = runs[0][1][pin]
        difference = flow - signoff[pin]
        differences.append(difference)
        line = f"{pin:<{width}}  {flow:7.3f}  {signoff[pin]:8.3f}  {difference:7.3f}"
        if steps:
            chain = [slacks[pin] for _, slacks in runs] + [signoff[pin]]
            parts = dict(zip(steps, (before - after for before, after in zip(chain, chain[1:]))))
            for label in steps:
                shares[label].append(parts[label])
                line += f"  {parts[label]:{max(7, len(label))}.3f}"
            line += "  " + max(steps, key=lambda label: parts[label])
        print(line)

    # Summary
    mean = statistics.fmean(differences)
    largest = max(differences)
    print()
    print(f"{'Mean difference':<26}{mean:7.3f} ns")
    print(f"{'Worst difference':<26}{largest:7.3f} ns")
    print(f"{'Smallest difference':<26}{min(differences):7.3f} ns")
    if len(differences) > 1:
        print(f"{'Standard deviation':<26}{statistics.stdev(differences):7.3f} ns")
    for label in steps:
        print(f"{'Mean share, ' + label:<26}{statistics.fmean(shares[label]):7.3f} ns")

    # A flow slack at the margin leaves sign-off at zero or above on every
    # endpoint of the table.
    print(f"{'Margin implied':<26}{math.ceil(largest * 100 - 1e-9) / 100:7.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
