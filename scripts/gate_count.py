#!/usr/bin/env python3
# ============================================================================
# gate_count.py   Flip-flops behind clock gates, by unit and class
# ============================================================================
"""Count the flip-flops of a netlist behind clock gates.

Each flip-flop's clock is traced back through buffers, inverters and delay
cells to the clock roots in u_clock_ctrl. A flip-flop is behind a fine gate,
behind its unit's gate alone (an instance u_unit_gate) or ungated, and no
clock may pass two gates. Every ungated flip-flop must match a pattern of the
class file, whose lines hold a class, a pattern of register names without
bit indexes and the reason, separated by tabs. The script fails on an
unparsed cell, a clock that it cannot trace, a flip-flop behind two gates,
an ungated flip-flop of no class, and a class pattern that matches a gated
one. A spare flip-flop (spare_*) is counted apart while its clock comes
straight from its own island's shift-only gate, whose GATE shares the scan
enable net of its SCE, and its D is tied. Such a gate drives at most four flip-flops."""

import argparse
import collections
import fnmatch
import re
import sys


def fail(message):
    print(f"GATE COUNT FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="flat Verilog netlist")
parser.add_argument("classes", help="class file of the ungated flip-flops")
parser.add_argument("--table", help="write the table as reStructuredText here")
arguments = parser.parse_args()

# Class file
classes = []
try:
    with open(arguments.classes) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                fail(f"{arguments.classes}:{number}: expected class, pattern and reason")
            classes.append(fields)
except OSError as error:
    fail(str(error))
if not classes:
    fail(f"{arguments.classes} holds no class")

# Netlist instances
try:
    with open(arguments.netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(str(error))
body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
body = re.sub(r"//[^\n]*", "", body)
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
keywords = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg", "supply0", "supply1"}

cells = {}
driver = {}
tie_nets = set()
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "Z"}
for match in instance_pattern.finditer(body):
    master, name, connections = match.groups()
    if master in keywords:
        continue
    name = name.lstrip("\\").strip()
    pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(connections)}
    if not pins and connections.strip():
        fail(f"unparsed connections of {name}")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = name
    if master in ("sg13g2_tielo", "sg13g2_tiehi"):
        tie_nets.update(net for net in pins.values() if net)
if not cells:
    fail("no cell instances found")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", master) is not None


# Gates on each flip-flop's clock path
def gates_of(name):
    net = cells[name][1].get("CLK")
    if not net:
        fail(f"{name} has no clock connection")
    gates = []
    for _ in range(200):
        source = driver.get(net)
        if source is None:
            fail(f"clock net {net} of {name} has no driver")
        master, pins = cells[source]
        if source.startswith("u_clock_ctrl."):
            return gates
        if is_gate(master):
            gates.append(source)
            net = pins.get("CLK")
        elif is_repeater(master):
            net = pins.get("A")
        else:
            fail(f"clock of {name} passes {master} {source}")
        if not net:
            fail(f"clock path of {name} ends at {source}")
    fail(f"clock path of {name} does not end")


# A spare flip-flop shifts in scan and holds in function. It is listed
# apart only while its island's own gate, closed outside shift, clocks it
# and its D is tied. A spare in use is counted like the rest.
def island_of(name):
    return name.split("_")[1] if name.startswith("spare_") and name.count("_") >= 2 else None


def is_idle_spare(name, pins):
    if island_of(name) is None or pins.get("D") not in tie_nets:
        return False
    gate = driver.get(pins.get("CLK"))
    if gate is None or island_of(gate) != island_of(name):
        return False
    master, gate_pins = cells[gate]
    enable = buffered_source(gate_pins.get("GATE"))
    return is_gate(master) and enable[0] is not None and enable[0] not in tie_nets \
        and enable == buffered_source(gate_pins.get("SCE"))


# The net ahead of the buffers and inverter pairs that repair put on a
# signal, with the count of inversions on the way
def buffered_source(net):
    inverted = 0
    for _ in range(200):
        source = driver.get(net)
        if source is None or not re.match(r"sg13g2_(buf|inv)_", cells[source][0]):
            return net, inverted % 2
        inverted += cells[source][0].startswith("sg13g2_inv_")
        net = cells[source][1].get("A")
    return None, None


gate_loads = collections.Counter()
for name, (master, pins) in cells.items():
    source = driver.get(pins.get("CLK"))
    if source is not None and is_gate(cells[source][0]) and island_of(source) is not None:
        gate_loads[source] += 1


counts = collections.defaultdict(collections.Counter)
class_counts = collections.defaultdict(collections.Counter)
stacked = collections.defaultdict(list)
unclassed = []
misclassed = collections.Counter()
flops = 0
spares = []
for name, (master, pins) in sorted(cells.items()):
    if not is_flop(master):
        continue
    if is_idle_spare(name, pins):
        spares.append(name)
        continue
    flops += 1
    unit = name.split(".")[0] if "." in name else "top"
    gates = gates_of(name)
    register = re.sub(r"\[\d+\]", "", name.split("$")[0])
    matched = next((entry for entry in classes if fnmatch.fnmatchcase(register, entry[1])), None)
    if len(gates) > 1:
        kind = "stacked"
        stacked[unit].append((name, gates))
    elif gates and ".u_unit_gate." in gates[0]:
        kind = "unit"
    elif gates:
        kind = "fine"
    else:
        kind = "none"
        if matched is None:
            unclassed.append(name)
        else:
            class_counts[unit][matched[0]] += 1
    if kind != "none" and matched is not None:
        misclassed[matched[1]] += 1
    counts[unit][kind] += 1
if flops == 0:
    fail("no flip-flops found")

# Table
# Flip-flops behind two gates are counted in the total and the gated share
# only, so the three columns add up to the total when the count passes.
rows = []
for unit in sorted(counts):
    row = counts[unit]
    total = sum(row.values())
    rows.append((unit, total, row["fine"], row["unit"], row["none"]))
rows.append(("total", *(sum(row[i] for row in rows) for i in range(1, 5))))
header = ("Unit", "Flip-flops", "Fine gate", "Unit gate only", "Ungated", "Gated (%)")
widths = (16, 10, 9, 14, 8, 9)


def row_text(row):
    unit, total, fine, unit_only, ungated = row
    return (unit, str(total), str(fine), str(unit_only), str(ungated), f"{100.0 * (total - ungated) / total:.1f}")


print(f"{header[0]:<{widths[0]}} " + " ".join(f"{text:>{width}}" for text, width in zip(header[1:], widths[1:])))
for row in rows:
    text = row_text(row)
    print(f"{text[0]:<{widths[0]}} " + " ".join(f"{value:>{width}}" for value, width in zip(text[1:], widths[1:])))
stacked_total = sum(len(names) for names in stacked.values())
stacked_units = ", ".join(f"{unit} {len(names)}" for unit, names in sorted(stacked.items()))
print(f"Flip-flops behind two gates (must be 0): {stacked_total}" + (f" ({stacked_units})" if stacked else ""))
print(f"Spare flip-flops, gated by scan enable and not counted: {len(spares)}")
print()
print("Ungated flip-flops by class")
by_class = collections.Counter()
for unit in sorted(class_counts):
    for name, count in sorted(class_counts[unit].items()):
        print(f"  {unit:<16} {name:<20} {count:>6}")
        by_class[name] += count
for name, count in sorted(by_class.items()):
    print(f"  {'total':<16} {name:<20} {count:>6}")

if arguments.table:
    with open(arguments.table, "w") as out:
        rule = "  ".join("=" * width for width in widths)
        out.write(rule + "\n")
        out.write("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(f"{text:<{width}}" for text, width in zip(row_text(row), widths)).rstrip() + "\n")
        out.write(rule + "\n\n")
        out.write(f"Flip-flops behind two gates (must be 0): {stacked_total}\n")
        out.write(f"Spare flip-flops, gated by scan enable and not counted: {len(spares)}\n")

# Verdict
errors = []
if stacked:
    examples = [f"{names[0][0]} through {', '.join(names[0][1])}" for unit, names in sorted(stacked.items())]
    errors.append(f"{stacked_total} flip-flops behind two gates ({stacked_units}), such as {'; '.join(examples)}")
if unclassed:
    errors.append(f"{len(unclassed)} ungated flip-flops of no class, first {unclassed[:5]}")
for pattern, count in sorted(misclassed.items()):
    errors.append(f"class pattern {pattern} matches {count} gated flip-flops")
crowded = sorted(gate for gate, count in gate_loads.items() if count > 4)
if crowded:
    errors.append(f"{len(crowded)} spare island gates drive more than 4 clock pins, first {crowded[0]}")
if errors:
    for error in errors:
        print(f"GATE COUNT FAIL: {error}")
    sys.exit(1)
print(f"GATE COUNT PASS: {flops} flip-flops, {flops - rows[-1][4]} behind a gate, none behind two, "
      f"{len(spares)} idle spares apart")
