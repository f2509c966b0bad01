#!/usr/bin/env python3
# ============================================================================
# spare_count.py   Spare cells by type, island and region
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import section

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_")
ISLAND_MIX = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_slgcp_1": 1, "sg13g2_mux2_1": 1, "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_and2_1": 1, "sg13g2_or2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1,
    "sg13g2_tielo": 5, "sg13g2_tiehi": 1,
}
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_GATE = "sg13g2_slgcp_1"
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
DISTANCE_LIMIT_UM = 320.0
TIE_FANOUT = 8
GATE_FANOUT = 4
ISLAND_ROWS = 2


def fail(message):
    print(f"SPARE COUNT ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes, blocks, inputs, outputs = {}, set(), defaultdict(set), defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    (inputs if words[1] == "INPUT" else outputs)[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
                    outputs[macro].discard(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks, inputs, outputs


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError("DEF has no UNITS line")
    scale = float(units.group(1))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, status)
        else:
            components[name.replace("\\", "")] = (master, None, None, "UNPLACED")

    pins_of = defaultdict(dict)
    members = defaultdict(list)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        body = rest.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins_of[inst.replace("\\", "")][pin] = name.replace("\\", "")
            members[name.replace("\\", "")].append((inst.replace("\\", ""), pin))

    regions = {}
    try:
        body = section(text, "REGIONS")
    except ValueError:
        body = ""
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", body, re.M | re.S):
        name, rest = match.groups()
        points = [(float(x) / scale, float(y) / scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
        regions[name] = list(zip(points[0::2], points[1::2]))
    return components, pins_of, members, regions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a DEF and check their distance rule.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells and macros")
    parser.add_argument("--islands", action="store_true", help="print one line per island")
    parser.add_argument("--base", action="store_true", help="fail on a spare cell in use")
    args = parser.parse_args()

    if args.lef:
        lefs = args.lef
    else:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        sram = os.path.join(kit, "sg13g2_sram", "lef")
        lefs += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
    sizes, blocks, inputs, outputs = read_lef(lefs)
    components, pins_of, nets, regions = read_def(args.def_file)

    unplaced = [name for name, c in components.items() if c[3] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if unknown:
        fail(f"no LEF size for {unknown[:5]}")

    def centre(component):
        master, x, y, _ = component
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    islands = defaultdict(dict)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            islands[match.group(1)][name] = component
    if not islands:
        fail("no instance named spare_*")

    # Regions: the channel fences, and outside them the stack above the
    # lowest macro (corridor between the bank columns) and the south band
    macros = [(c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1])
              for c in components.values() if c[0] in blocks]
    if not macros:
        fail("no macros in the DEF")
    stack_bottom = min(box[1] for box in macros)
    west_edge = min(box[2] for box in macros if box[0] == min(m[0] for m in macros))
    east_edge = min(box[0] for box in macros if box[0] > west_edge)

    def region_of(x, y):
        for name, boxes in regions.items():
            if any(x0 <= x <= x1 and y0 <= y <= y1 for (x0, y0), (x1, y1) in boxes):
                return name
        if y < stack_bottom:
            return "south band"
        return "corridor" if west_edge <= x <= east_edge else "stack"

    # The island gate opens with the scan enable on GATE and SCE, each of
    # which repair may reach through buffers or inverter pairs of its own.
    driver = {}
    for net, terms in nets.items():
        for name, pin in terms:
            if name in components and pin in outputs.get(components[name][0], ()):
                driver[net] = name

    def buffered_source(net):
        inverted = 0
        for _ in range(200):
            source = driver.get(net)
            if source is None or not re.match(r"sg13g2_(buf|inv)_", components[source][0]):
                return net, inverted % 2
            inverted += components[source][0].startswith("sg13g2_inv_")
            net = pins_of.get(source, {}).get("A")
        return None, None

    errors = []
    by_type = Counter()
    by_region = defaultdict(Counter)
    centres = []
    rows = []
    in_use = []
    for island, cells in sorted(islands.items()):
        mix = Counter(c[0] for c in cells.values())
        by_type.update(mix)
        points = [centre(c) for c in cells.values()]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        centres.append((island, x, y))
        region = region_of(x, y)
        by_region[region]["islands"] += 1
        by_region[region]["cells"] += len(cells)
        by_region[region]["area"] += sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values())

        if mix != Counter(ISLAND_MIX):
            extra = mix - Counter(ISLAND_MIX)
            missing = Counter(ISLAND_MIX) - mix
            errors.append(f"island {island}: mix differs, extra {dict(extra)}, missing {dict(missing)}")
        loose = [name for name, c in cells.items() if c[3] != "FIXED"]
        if loose:
            errors.append(f"island {island}: {len(loose)} cells not fixed, first {loose[0]}")
        boxes = [(c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1]) for c in cells.values()]
        width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
        height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
        row_height = sizes[TIE_LOW[0]][1]
        if height > ISLAND_ROWS * row_height + 1e-3:
            errors.append(f"island {island}: {height:.2f} um high, more than {ISLAND_ROWS} rows")

        # Ties of the island and their loads
        low = {pins_of.get(name, {}).get(TIE_LOW[1]) for name, c in cells.items() if c[0] == TIE_LOW[0]} - {None}
        high = {pins_of.get(name, {}).get(TIE_HIGH[1]) for name, c in cells.items() if c[0] == TIE_HIGH[0]} - {None}
        for net in low | high:
            loads = len(nets[net]) - 1
            if loads > TIE_FANOUT:
                errors.append(f"island {island}: tie net {net} has {loads} loads (at most {TIE_FANOUT})")
        gates = [name for name, c in cells.items() if c[0] == SPARE_GATE]
        gate_clock = pins_of.get(gates[0], {}).get("GCLK") if gates else None
        enable = buffered_source(pins_of.get(gates[0], {}).get("GATE")) if gates else (None, None)
        gate_ok = (enable[0] is not None and enable[0] not in low | high
                   and enable == buffered_source(pins_of.get(gates[0], {}).get("SCE")))
        if gates:
            gate_pins = pins_of.get(gates[0], {})
            if gate_pins.get("CLK") is None or gate_pins.get("CLK") in low | high:
                errors.append(f"{gates[0]}: CLK has no clock")
            if gate_pins.get("SCE") is None or gate_pins.get("SCE") in low | high:
                errors.append(f"{gates[0]}: SCE is not on the scan enable")
            clock_pins = [p for p in nets.get(gate_clock, []) if p[0] != gates[0]]
            if len(clock_pins) > GATE_FANOUT:
                errors.append(f"{gates[0]}: drives {len(clock_pins)} clock pins (at most {GATE_FANOUT})")

        # A flip-flop is spare while its island's closed gate clocks it and
        # its D is tied. Other cells are spare while every input is tied.
        free_flops = 0
        for name, component in sorted(cells.items()):
            master = component[0]
            pins = pins_of.get(name, {})
            if master in (TIE_LOW[0], TIE_HIGH[0]):
                continue
            if master == SPARE_FLOP:
                spare = gate_ok and pins.get("CLK") == gate_clock and pins.get("D") in low | high
                if spare and pins.get("RESET_B") not in high:
                    errors.append(f"{name}: RESET_B not on the island's high tie")
                if spare and (pins.get("SCE") is None or pins.get("SCE") in low | high):
                    errors.append(f"{name}: SCE is not on the scan enable")
                free_flops += spare
            elif master == SPARE_GATE:
                spare = gate_ok
            else:
                spare = all(pins.get(pin) in low for pin in inputs[master])
                driving = sorted(pin for pin in outputs[master] if pin in pins)
                if spare and driving:
                    errors.append(f"{name}: outputs {driving} drive a net while its inputs are tied")
            if not spare:
                in_use.append(name)
        rows.append((island, region, len(cells), free_flops, x, y, width, height))

    if args.base and in_use:
        errors.append(f"{len(in_use)} spare cells in use on the base, first {in_use[0]}")

    # Distance along the axes from every register of the design to the
    # nearest island centre
    registers = [(name, centre(c)) for name, c in components.items()
                 if REGISTER.match(c[0]) and not SPARE.match(name)]
    if not registers:
        fail("no registers found")
    worst = (0.0, None, None)
    far = 0
    for name, (x, y) in registers:
        island, distance = min(((i, abs(x - cx) + abs(y - cy)) for i, cx, cy in centres), key=lambda item: item[1])
        far += distance > DISTANCE_LIMIT_UM
        if distance > worst[0]:
            worst = (distance, name, island)
    if worst[0] > DISTANCE_LIMIT_UM:
        errors.append(f"{far} registers lie more than {DISTANCE_LIMIT_UM:.0f} um from an island centre, "
                      f"worst {worst[1]} at {worst[0]:.1f} um")

    # Report
    if args.islands:
        print(f"{'island':<10} {'region':<12} {'cells':>5} {'flops':>5} {'x (um)':>9} {'y (um)':>9} {'w x h (um)':>14}")
        for island, region, count, free_flops, x, y, width, height in rows:
            print(f"{island:<10} {region:<12} {count:>5} {free_flops:>5} {x:>9.1f} {y:>9.1f} "
                  f"{width:>7.2f} x {height:<5.2f}")
        print()
    total_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in by_type.items())
    print(f"{'cell':<18} {'count':>6} {'area (um2)':>11}")
    for master, count in sorted(by_type.items()):
        print(f"{master:<18} {count:>6} {sizes[master][0] * sizes[master][1] * count:>11.1f}")
    print(f"{'total':<18} {sum(by_type.values()):>6} {total_area:>11.1f}")
    print()
    print(f"{'region':<12} {'islands':>7} {'cells':>6} {'area (um2)':>11}")
    for region, counts in sorted(by_region.items()):
        print(f"{region:<12} {counts['islands']:>7} {counts['cells']:>6} {counts['area']:>11.1f}")
    print()
    print(f"registers {len(registers)}, spare flip-flops {sum(r[3] for r in rows)} in {len(islands)} islands, "
          f"spare cells in use {len(in_use)}")
    print(f"worst distance to an island centre {worst[0]:.1f} um along the axes ({worst[1]}, island {worst[2]}), "
          f"limit {DISTANCE_LIMIT_UM:.0f} um")
    print("dont_touch is not written in DEF and is not checked here")
    for error in errors[:20]:
        print(f"SPARE COUNT FAIL: {error}")
    if len(errors) > 20:
        print(f"SPARE COUNT FAIL: {len(errors) - 20} more")
    if errors:
        return 1
    print(f"SPARE COUNT PASS: {len(islands)} islands, {sum(by_type.values())} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"SPARE COUNT ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
