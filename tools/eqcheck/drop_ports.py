#!/usr/bin/env python3
# ============================================================================
# drop_ports.py   Turns output ports of a netlist into wires
# ============================================================================
"""usage: drop_ports.py TOP PORT... < netlist.v > copy.v

The ports leave the module header of TOP, and their output declarations
become wire declarations, so that what drives them stays in the copy."""

import re
import sys


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)
    top, ports = arguments[0], arguments[1:]
    text = sys.stdin.read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {top}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        names.remove(port)
    kept = "module " + top + "(" + ", ".join(names) + ");"
    sys.stdout.write(text[:header.start()] + kept + body + text[end:])


if __name__ == "__main__":
    main(sys.argv[1:])
