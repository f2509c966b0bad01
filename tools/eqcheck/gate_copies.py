#!/usr/bin/env python3
# ============================================================================
# gate_copies.py   Layout's clock gate copies carried into the golden
# ============================================================================
"""usage: gate_copies.py GOLDEN.v ROUTED.v > golden_copies.v

The layout copies a clock gate once for each far group of its registers
(instance NAME_N beside NAME). eqcheck finds no partner for such a copy,
so the golden gets the same copies: each takes the inputs of its original
in the golden, and the registers that the copy clocks in the routed
netlist, found through the clock buffers and delay cells, move to it. A
copy whose original is missing, or a register of a copy that is not on its
original's clock in the golden, stops the script."""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
GATE = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")


def escaped(net):
    return net + " " if net.startswith("\\") else net


def instances(text):
    """Statements of the module body that are cell instances, by name."""
    found = {}
    for match in re.finditer(r"[^;]*;", text):
        statement = match.group(0)[:-1]
        parsed = INSTANCE.match(statement)
        if not parsed or parsed.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, body = parsed.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found[name.strip()] = (master, pins, match.start(), match.end())
    return found


def main(arguments):
    if len(arguments) != 2:
        sys.exit(__doc__)
    golden_text = open(arguments[0]).read()
    routed = instances(open(arguments[1]).read())
    golden = instances(golden_text)

    # Copies in the routed netlist
    copies = {}
    for name, (master, pins, _, _) in routed.items():
        bare = name.lstrip("\\")
        matched = re.fullmatch(r"(.*\.u_cell)_(\d+)", bare)
        if master == GATE and matched:
            original = "\\" + matched.group(1)
            if original not in golden or golden[original][0] != GATE:
                sys.exit(f"gate_copies: {bare} has no original {matched.group(1)} in the golden")
            copies[name] = original
    if not copies:
        sys.stdout.write(golden_text)
        return

    # Loads of each routed net
    loads = defaultdict(list)
    for name, (master, pins, _, _) in routed.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A0", "A1", "B"):
                loads[net].append((name, master, pin))

    def registers(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, master, pin in loads[current]:
                if PASS_THROUGH.match(master):
                    pending.append(routed[name][1]["X"])
                elif pin == "CLK" and master != GATE:
                    found.append(name)
        return found

    added = []
    wires = []
    edits = []
    for copy, original in sorted(copies.items()):
        copy_net = routed[copy][1]["GCLK"]
        original_pins = golden[original][1]
        clock = original_pins["GCLK"]
        net = "\\" + copy.lstrip("\\") + "_eq "
        moved = registers(copy_net)
        if not moved:
            sys.exit(f"gate_copies: {copy} clocks no register")
        for register in moved:
            if register not in golden or golden[register][1].get("CLK") != clock:
                sys.exit(f"gate_copies: {register} of {copy} is not clocked by {original} in the golden")
            edits.append((register, net))
        inputs = ", ".join(f".{pin}({escaped(original_pins[pin])})" for pin in ("CLK", "GATE", "SCE") if pin in original_pins)
        wires.append(f"  wire {net};\n")
        added.append(f"  {GATE} {copy} ({inputs}, .GCLK({net}));\n")

    # Registers move to their copy's clock
    text = golden_text
    for register, net in sorted(edits, key=lambda edit: golden[edit[0]][2], reverse=True):
        _, _, start, end = golden[register]
        statement = text[start:end]
        statement, count = re.subn(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".CLK({net})", statement)
        if count != 1:
            sys.exit(f"gate_copies: {register} has no single CLK pin")
        text = text[:start] + statement + text[end:]
    # The new nets are declared ahead of their first use.
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    sys.stdout.write(text[:header.end()] + "\n" + "".join(wires) + text[header.end():end] + "".join(added) + text[end:])
    print(f"gate_copies: {len(copies)} copies, {len(edits)} registers moved", file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1:])
