#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed design against floorplan and scan rules
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Rules of the specification
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RATIO_MAX = 1.6
DIE_AREA_MAX_MM2 = 7.0
MACRO_HALO_UM = 10.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

PIN_EDGES = [
    (re.compile(r"^(smp_.*|clk_smp)$"), "west"),
    (re.compile(r"^(gz_.*|clk_core)$"), "east"),
    (re.compile(r".*"), "south"),
]

# Image banks 0 to 2 face down (R0), 3 to 5 face up (MX); the line buffer
# and the edge list face down.
MACRO_ORIENTATIONS = [
    (re.compile(r"(img_|u_image_)[ab](_|\.u_)bank[0-2]\b"), "N"),
    (re.compile(r"(img_|u_image_)[ab](_|\.u_)bank[3-5]\b"), "FS"),
    (re.compile(r"line_buf\b"), "N"),
    (re.compile(r"edge_list\b"), "N"),
]

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\$|\[|$)")
SPARE = re.compile(r"^spare_")


PENDING_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


def read_pending(path):
    """Rows of the pending list whose key is one of this script's, floorplan-NAME."""
    rows = {}
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                words = line.split(None, 1)
                if words and words[0].startswith("floorplan-"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def check(self, name, passed, detail):
        key = "floorplan-" + name.replace(" ", "-")
        if key in self.pending:
            if passed:
                print(f"FAIL  {name:<22} {detail}; it passes, so the pending row {key} must go")
                self.failures += 1
            else:
                print(f"PEND  {name:<22} {detail}; listed as {key}: {self.pending[key]}")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError("DEF has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die_points"] = points

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale,
                     float(x) / scale + int(count_x) * float(step_x) / scale,
                     float(y) / scale + max(int(count_y) * float(step_y), 0) / scale))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[unescape(name)] = (master, float(x) / scale, float(y) / scale, orient)
        else:
            components[unescape(name)] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, rest = match.groups()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[unescape(name)] = (layer.group(1) if layer else None,
                                (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None)
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        body = rest.split("+", 1)[0]
        nets[unescape(name)] = [(unescape(inst), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "NETS")))
    return design


def read_netlist_masters(path):
    masters = defaultdict(int)
    modules = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                modules.add(words[1].split("(")[0])
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] += 1
    return masters, modules


def read_make_variables(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounding_box(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_chains(design):
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of[inst][pin] = net

    def successors(net):
        # Scan loads reached from a net through buffers and inverters alone
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[inst][0]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", inst))
                elif pin == "D" and LOCKUP.match(master):
                    found.append(("lockup", inst))
                elif pin == "A" and BUFFER.match(master):
                    pending += [pins_of[inst][out] for out in ("X", "Y") if out in pins_of[inst]]
        return found

    chains = {}
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        net = next((n for n, t in design["nets"].items() if ("PIN", port) in t), None)
        if net is None:
            raise ValueError(f"{port} is on no net")
        flops = []
        lockups = 0
        end = None
        while end is None:
            following = successors(net)
            if len(following) != 1:
                raise ValueError(f"chain {index} branches or stops after {len(flops)} flip-flops: {following[:4]}")
            kind, name = following[0]
            if kind == "port":
                end = name
            elif kind == "lockup":
                lockups += 1
                net = pins_of[name].get("Q")
            else:
                flops.append(name)
                net = pins_of[name].get("Q")
            if net is None:
                raise ValueError(f"chain {index} stops at {name}, whose output is on no net")
            if len(flops) > len(components):
                raise ValueError(f"chain {index} loops")
        chains[index] = (flops, lockups, end)
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization "
                        "(default: the flow's copy, 1_2_yosys.v beside the DEF)")
    parser.add_argument("--config", required=True, help="layout flow settings (config.mk)")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells and macros")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not stitched yet")
    args = parser.parse_args()

    if args.lef:
        lefs = args.lef
    else:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        sram = os.path.join(kit, "sg13g2_sram", "lef")
        lefs += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))

    netlist = args.netlist or os.path.join(os.path.dirname(args.def_file), "1_2_yosys.v")
    sizes, blocks = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    settings = read_make_variables(args.config)
    report = Report(read_pending(PENDING_FILE))
    components = design["components"]

    # Outline
    points = design["die_points"]
    die = bounding_box([(x, y, x, y) for x, y in points])
    rectangular = len(points) == 2 or (len(points) == 4 and len({x for x, _ in points}) == 2
                                       and len({y for _, y in points}) == 2)
    die_mm2 = area(die) / 1e6
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.check("die area", die_mm2 < DIE_AREA_MAX_MM2,
                 f"{width:.2f} x {height:.2f} um = {die_mm2:.3f} mm2 (limit {DIE_AREA_MAX_MM2})")
    report.check("outline", rectangular, f"{len(points)} corner points")

    # Macros
    macros = {name: c for name, c in components.items() if c[0] in blocks}
    unplaced = [name for name, c in components.items() if c[1] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced")
    if unplaced:
        return report.failures
    macro_boxes = {name: cell_box(c, sizes) for name, c in macros.items()}

    # The core is the rows together with the macros at its edges.
    core = bounding_box(design["rows"] + list(macro_boxes.values()))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_aspect = max(core_width, core_height) / min(core_width, core_height)
    report.check("aspect ratio", aspect <= ASPECT_RATIO_MAX and core_aspect <= ASPECT_RATIO_MAX,
                 f"die {aspect:.3f}, core {core_aspect:.3f} (limit {ASPECT_RATIO_MAX})")

    # Utilization
    masters, modules = read_netlist_masters(netlist)
    unknown = [m for m in masters if m not in sizes and m not in modules]
    if unknown:
        report.check("netlist cells", False, f"no LEF size for {unknown[:5]}")
        return report.failures
    # The spare cells are placed before the design's own, so they count in
    # the start.
    netlist_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in masters.items() if m in sizes)
    spares = {n: c for n, c in components.items() if SPARE.match(n)}
    spare_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in spares.values())
    start_pct = 100.0 * (netlist_area + spare_area) / area(core)
    report.check("start utilization", abs(start_pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{start_pct:.2f}% of {core_width:.2f} x {core_height:.2f} um core, netlist "
                 f"{100.0 * netlist_area / area(core):.2f}% and {len(spares)} spare cells "
                 f"{100.0 * spare_area / area(core):.2f}% (target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT})")
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    print(f"INFO  placed utilization  {100.0 * placed_area / area(core):.2f}% "
          f"({len(components)} instances, {placed_area / 1e6:.3f} mm2)")

    # Macro orientations and keep-outs
    wrong = []
    for name, component in macros.items():
        rule = next((orient for pattern, orient in MACRO_ORIENTATIONS if pattern.search(name)), None)
        if rule is None or component[3] != rule:
            wrong.append(f"{name} {component[3]} (wants {rule})")
    report.check("macro orientation", len(macros) == 14 and not wrong,
                 f"{len(macros)} macros; {wrong[:3] if wrong else 'all as planned'}")

    crossing = [(a, b) for a in macro_boxes for b in macro_boxes
                if a < b and overlaps(macro_boxes[a], macro_boxes[b])]
    outside = [n for n, box in macro_boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.check("macro overlap", not crossing and not outside,
                 f"{len(crossing)} overlapping pairs, {len(outside)} outside the die")

    halos = [grow(box, MACRO_HALO_UM - 1e-3) for box in macro_boxes.values()]
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        box = cell_box(component, sizes)
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(name)
    report.check("macro keep-out", not intruders,
                 f"{len(intruders)} cells within {MACRO_HALO_UM} um of a macro {intruders[:3]}")

    # Pins
    misplaced = []
    wrong_layer = []
    for name, (layer, location) in design["pins"].items():
        if location is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = next(side for pattern, side in PIN_EDGES if pattern.match(name))
        if edge != wanted or distances[edge] > 1.0:
            misplaced.append(f"{name} on {edge} (wants {wanted})")
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {layer}")
    report.check("pin sides", not misplaced and len(design["pins"]) == 267,
                 f"{len(design['pins'])} pins; {misplaced[:3] if misplaced else 'all on their edges'}")
    report.check("pin layers", not wrong_layer, f"{wrong_layer[:3] if wrong_layer else 'Metal2 to Metal5'}")

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    stray = sorted(design["wire_layers"] - set(SIGNAL_LAYERS) - {"Metal1"})
    report.check("routing layers", (low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]) and not stray,
                 f"settings {low} to {high}, signal wires above Metal5: {stray}")

    # Scan chains
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c[0])}
    if args.unstitched:
        print("SKIP  scan chains         not stitched at this stage (--unstitched)")
    else:
        try:
            chains = trace_chains(design)
        except ValueError as error:
            report.check("scan chains", False, str(error))
        else:
            lengths = [len(flops) for flops, _, _ in chains.values()]
            chained = [f for flops, _, _ in chains.values() for f in flops]
            ends = [f"scan_out[{i}]" for i in range(SCAN_CHAINS)]
            wrong_end = [i for i, (_, _, end) in chains.items() if end != ends[i]]
            tails = [i for i, (flops, _, _) in chains.items() if FIRST_STAGE.search(flops[-1])]
            lockups = sum(lockup for _, lockup, _ in chains.values())
            report.check("scan chains", len(chains) == SCAN_CHAINS and not wrong_end,
                         f"{len(chains)} chains, {lockups} lockup latches, wrong ends {wrong_end}")
            report.check("scan balance", max(lengths) - min(lengths) <= 1,
                         f"lengths {min(lengths)} to {max(lengths)}")
            report.check("scan coverage", set(chained) == scan_flops and len(chained) == len(scan_flops),
                         f"{len(chained)} of {len(scan_flops)} scan flip-flops chained")
            report.check("scan chain ends", not tails, f"chains ending on a synchronizer first stage: {tails}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return report.failures


if __name__ == "__main__":
    try:
        sys.exit(1 if main() else 0)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        sys.exit(2)
