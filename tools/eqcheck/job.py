#!/usr/bin/env python3
# ============================================================================
# job.py   Fills an equivalence job template
# ============================================================================
"""usage: job.py TEMPLATE THREADS LIBERTY... > job.yaml"""

import os
import sys


def main(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    template, threads, libraries = arguments[0], arguments[1], arguments[2:]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing or not threads.isdigit():
        sys.exit(f"job.py: bad thread count or missing Liberty: {threads} {' '.join(missing)}")
    text = open(template).read()
    if "@LIBERTY@" not in text or "@THREADS@" not in text:
        sys.exit(f"job.py: {template} lacks @LIBERTY@ or @THREADS@")
    listed = "[" + ", ".join(f"'{path}'" for path in libraries) + "]"
    body = [line for line in text.replace("@LIBERTY@", listed).replace("@THREADS@", threads).splitlines()
            if not line.startswith("#")]
    print("\n".join(body))


if __name__ == "__main__":
    main(sys.argv[1:])
