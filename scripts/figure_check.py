#!/usr/bin/env python3
# ============================================================================
# figure_check.py   One figure of a sign-off report against a bound
# ============================================================================
"""Check one figure of a sign-off report.json against an upper bound.

It fails when the report is missing or unreadable, when the run did not pass
the check that makes the figure, or when the figure is missing or above the
bound."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("figure", help="name of the figure, for example power_mw")
parser.add_argument("max", type=float, help="upper bound")
parser.add_argument("--check", help="check that must have passed, for example power")
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"FIGURE FAIL: {arguments.report}: {error}")
    sys.exit(1)


if arguments.check:
    check = report.get("checks", {}).get(arguments.check)
    status = check.get("status") if isinstance(check, dict) else None
    if str(status).upper() != "PASS":
        print(f"FIGURE FAIL: check {arguments.check} has status {status}")
        sys.exit(1)

value = report.get("figures", {}).get(arguments.figure)
if value is None:
    print(f"FIGURE FAIL: no figure {arguments.figure} in {arguments.report}")
    sys.exit(1)
value = float(value)
if value > arguments.max:
    print(f"FIGURE FAIL: {arguments.figure} = {value:g}, above {arguments.max:g}")
    sys.exit(1)
print(f"FIGURE PASS: {arguments.figure} = {value:g}, at most {arguments.max:g}")
