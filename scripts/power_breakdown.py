#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Power by unit and kind of a routed layout
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_fitter", "u_image_proc", "u_binner", "u_gaze_tx", "u_apb_regs",
         "u_smp_fifo", "u_smp_frontend", "u_clock_ctrl"]
SHARED_CLOCK = "clock tree"
TOP = "top"
ROWS = UNITS + [SHARED_CLOCK, TOP]
KINDS = ["clock tree", "clock gates", "flip-flops", "logic", "macros"]

TOTAL_TOLERANCE = 1e-3

# Clocks of the workload run (FULL), by clock root
CORE_HZ = 128e6
ROOT_HZ = {"clk_hi": CORE_HZ, "clk_lo": 32e6, "clk_smp": 40e6, "pclk": 50e6, "scan_clk": 25e6}
UNIT_HZ = {"u_smp_frontend": 40e6}

# Busy and valid signals of the workload
BUSY_SIGNALS = [
    ("u_fitter", "fit_busy", "u_fitter.fit_busy"),
    ("u_fitter", "pkt_valid", "u_fitter.pkt_valid"),
    ("u_image_proc", "state != PASS_IDLE", "u_image_proc.state"),
    ("u_image_proc", "fit_start", "u_image_proc.fit_start"),
    ("u_image_proc", "centroid_busy", "u_image_proc.u_glint_finder.centroid_busy"),
    ("u_gaze_tx", "gz_valid", "u_gaze_tx.gz_valid"),
    ("u_gaze_tx", "skid_valid", "u_gaze_tx.skid_valid"),
]
FITTER_BUSY = ("u_fitter", "fit_busy")
IMAGE_BUSY = ("u_image_proc", "state != PASS_IDLE")
IMAGE_BUSY_GIVEN = None
PACKET_VALID = ("u_gaze_tx", "gz_valid")

DESCRIPTION = """\
Power by unit and kind of a routed layout, from the per-instance table of the
sign-off power step and the routed Verilog netlist of the same layout.

Kinds: clock tree (buffers, inverters and delay cells whose output net
reaches a clock pin of a flip-flop, latch, clock gate or macro through such
cells only), clock gates (sg13g2_slgcp, sg13g2_lgcp), flip-flops (sg13g2_*df* and
the latches sg13g2_dlh*, sg13g2_dll*), macros (RM_IHPSG13_*) and logic
(everything else, hold buffers, ties, fill and the clock muxes included).

Units: a cell whose name begins with a unit's instance name belongs to that
unit. A clock tree cell belongs to the unit that owns every sink it reaches.
A leaf clock buffer (one that drives clock pins only) with sinks of several
units is split between them by its sinks, and any other clock tree cell with
sinks of several units belongs to the shared clock tree. Every other cell is
walked forward through combinational cells to the first inputs of
flip-flops, latches, clock gates, macros and output ports; it belongs to the
unit that owns most of those endpoints. Output ports and unnamed endpoints
count as top, and so does a cell that reaches nothing.

Hold share (with --activity and --registers): a kept register bit of the
register record is found in the netlist by its instance, or else by its
source name. Its change share is the transition rate of its Q pin over the
frequency of its clock root (traced back from the clock pin through buffers,
clock gates and the clock switch, or else the unit's clock), and its hold
share is one minus that. The table gives the mean over the bits of each unit,
and the sum (held). The busy duty is the static probability of a busy or
valid register, or of a NOR of every bit of a state register.

Frame estimate (with --frame-cycles): the power of the workload is split into
a per-cycle part (leakage, the free-running clock tree, clock gates and the
clock-pin internal power of flip-flops on a free-running clock) and a work
part (logic and macros, flip-flop data transitions, and the clock of
flip-flops and buffers behind a clock gate). The clock-pin and Q-pin energy of
a flip-flop come from a least-squares fit of its internal power over every
flip-flop of the most common cell. The work part of the image processor and
the fitter scales with their busy share (busy cycles over frame cycles,
against fit_busy plus the image processor's non-idle state in the workload),
that of the gaze port with the packet rate, and every other unit works as in
the workload.

The run fails on a missing file, a line it cannot parse, or a table total
that differs by more than 0.1 % from the sum of the power table (and from the
total of the sign-off report, with --report)."""


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^;"]*)"?\s*;|\}')


def read_liberty(paths):
    """{cell: {"out": pins, "clock": pins}}, buses by their bare name."""
    cells = {}
    for path in paths:
        with open_input(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack, cell, pin = [], None, None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                name = name.split(",")[0].strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"out": set(), "clock": set()})
                elif group in ("pin", "bus") and cell is not None and pin is None:
                    pin = (len(stack), re.sub(r"\[.*", "", name))
            elif attribute:
                if pin is None:
                    continue
                if attribute == "direction" and value.strip() == "output":
                    cell["out"].add(pin[1])
                elif attribute == "clock" and value.strip() == "true":
                    cell["clock"].add(pin[1])
            else:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if pin is not None and pin[0] == len(stack):
                    pin = None
                if stack.pop() == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")
    if not cells:
        fail("no Liberty cell read")
    return cells


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|\S+)\s*$")
ASSIGN = re.compile(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path):
    """Instances {name: (cell, {pin: [net]})}, ports {bit: direction} and assigns [(lhs, rhs)]."""
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances, ports, assigns, buses = {}, {}, [], {}
    modules = 0
    for number, statement in enumerate(text.split(";"), start=1):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module"):
            modules += 1
            continue

        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                bits = [name]
            else:
                first, last = sorted((int(high), int(low)))
                bits = [f"{name}[{index}]" for index in range(first, last + 1)]
                buses[name] = bits
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
            continue

        match = ASSIGN.match(statement)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue

        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement {number} not parsed: {statement[:120]}")
        cell, name, body = match.groups()
        name = net_name(name)
        rest = CONNECTION.sub("", body).replace(",", "").strip()
        if rest:
            fail(f"{path}: connections of {name} not parsed: {rest[:120]}")
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            nets = nets.strip()
            if nets.startswith("{"):
                if not nets.endswith("}"):
                    fail(f"{path}: concatenation on {name}.{pin} not parsed")
                tokens = nets[1:-1].split(",")
            else:
                tokens = [nets] if nets else []
            bits = []
            for token in tokens:
                token = net_name(token)
                if not token:
                    fail(f"{path}: empty net in {name}.{pin}")
                if not CONSTANT.match(token):
                    bits.extend(buses.get(token, [token]))
            pins[pin] = bits
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)

    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has exactly one")
    if not instances:
        fail(f"{path}: no instance")
    return instances, ports, assigns


# ----------------------------------------------------------------------------
# Power table, sign-off report
# ----------------------------------------------------------------------------

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    power = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, {len(POWER_HEADER)} expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instance")
    return power


def read_report(path):
    """Total power of a sign-off report in watts."""
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except ValueError:
            fail(f"{path}: not JSON")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{path}: no figures.power_mw")
    return value * 1e-3


# ----------------------------------------------------------------------------
# Activity, register record
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(path):
    """{instance.pin: (transitions per second, static probability)}."""
    activity = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: activity line not parsed")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity figure is not a number")
    if not activity:
        fail(f"{path}: no activity entry")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def read_registers(path):
    """[(source, instance, pin)] of the kept register bits."""
    kept = []
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            source, fate, instance, pin = fields[:4]
            if fate == "kept":
                kept.append((source, instance, pin))
            elif fate != "removed":
                fail(f"{path}:{number}: unknown fate {fate}")
    if not kept:
        fail(f"{path}: no kept register")
    return kept


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# sg13g2_dlygate* are delay buffers, not latches, and pad the clock tree too
FLOP = re.compile(r"sg13g2_(s?df|dlh|dll)")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def cell_class(cell, library):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        return "flop"
    if not library[cell]["out"]:
        return "physical"
    if BUFFER.match(cell):
        return "buffer"
    return "logic"


class Design:
    def __init__(self, instances, ports, assigns, library):
        self.instances = instances
        self.classes = {}
        for name, (cell, _) in instances.items():
            if cell not in library:
                fail(f"cell {cell} of {name} is in no Liberty file")
            self.classes[name] = cell_class(cell, library)
        self.clock_pins = {cell: info["clock"] for cell, info in library.items()}

        # ports
        self.driver, self.loads = {}, defaultdict(list)
        for bit, direction in ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            elif direction == "output":
                self.loads[bit].append(("port", bit))
            else:
                fail(f"inout port {bit} not handled")
        for lhs, rhs in assigns:
            if ports.get(lhs) != "output":
                fail(f"assign to {lhs}, which is no output port")
            self.loads[rhs].append(("port", lhs))

        # cell pins
        self.outputs, self.inputs = {}, {}
        for name, (cell, pins) in instances.items():
            outputs = library[cell]["out"]
            self.outputs[name], self.inputs[name] = [], []
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def sequential(self, name):
        return self.classes[name] in ("flop", "gate", "macro")

    def combinational(self, name):
        return self.classes[name] in ("buffer", "logic")

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1:
            fail(f"{name}.{pin} has {len(nets)} nets, one expected")
        return nets[0]

    def clock_net(self, name):
        cell, pins = self.instances[name]
        clock = sorted(self.clock_pins[cell] & {pin for pin, nets in pins.items() if nets})
        return pins[clock[0]][0] if clock else None


def unit_of_name(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def clock_tree(design):
    """{buffer: sequential cells whose clock pins it reaches through buffers}."""
    sinks = defaultdict(set)
    for name, (cell, pins) in design.instances.items():
        if not design.sequential(name):
            continue
        for pin in design.clock_pins[cell] & set(pins):
            for net in pins[pin]:
                seen = set()
                while net in design.driver:
                    source = design.driver[net][0]
                    if source == "port" or design.classes[source] != "buffer" or source in seen:
                        break
                    seen.add(source)
                    sinks[source].add(name)
                    net = design.pin_net(source, "A")
    return sinks


def clock_path_logic(design, sinks):
    """Logic cells that drive a clock net, such as the clock muxes."""
    found = set()
    for name, (cell, pins) in design.instances.items():
        if not design.sequential(name) and name not in sinks:
            continue
        nets = [design.pin_net(name, "A")] if name in sinks else \
            [net for pin in design.clock_pins[cell] & set(pins) for net in pins[pin]]
        for net in nets:
            source = design.driver.get(net, ("port",))[0]
            if source != "port" and design.classes[source] == "logic":
                found.add(source)
    return sorted(found)


def clock_root(design, name, cache):
    """Clock input port that clocks a sequential cell in function mode."""
    net = design.clock_net(name)
    path = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        source = design.driver.get(net)
        if source is None:
            break
        if source[0] == "port":
            root = source[1]
            break
        source_cell = design.instances[source[0]][0]
        kind = design.classes[source[0]]
        if kind == "buffer":
            net = design.pin_net(source[0], "A")
        elif kind == "gate":
            net = design.pin_net(source[0], "CLK")
        elif source_cell.startswith("sg13g2_mux2"):
            # The clock muxes take the scan clock on A1.
            net = design.pin_net(source[0], "A0")
        elif source_cell.startswith("sg13g2_or2"):
            # The clock switch ORs its two gated clocks, clk_hi on A and clk_lo on B.
            net = design.pin_net(source[0], "A")
        else:
            break
    for step in path:
        cache[step] = root
    return root


def behind_gate(design, net, cache):
    """True when a clock gate other than the clock switch's lies between the net and its root."""
    path = []
    result = False
    while True:
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            break
        kind = design.classes[source[0]]
        if kind == "gate" and not design.instances[source[0]][0].startswith("sg13g2_lgcp"):
            result = True
            break
        if kind == "gate":
            net = design.pin_net(source[0], "CLK")
        elif kind == "buffer":
            net = design.pin_net(source[0], "A")
        else:
            break
    for step in path:
        cache[step] = result
    return result


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def assign_units(design, sinks):
    """{instance: row} and {instance: kind} of the netlist instances."""
    units, kinds = {}, {}
    for name in design.instances:
        kind = design.classes[name]
        if kind == "buffer" and name in sinks:
            kinds[name] = "clock tree"
        elif kind == "gate":
            kinds[name] = "clock gates"
        elif kind == "flop":
            kinds[name] = "flip-flops"
        elif kind == "macro":
            kinds[name] = "macros"
        else:
            kinds[name] = "logic"
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit

    # endpoints as bits
    endpoints = [name for name in design.instances if design.sequential(name)]
    ports = sorted({pin for loads in design.loads.values() for load, pin in loads if load == "port"})
    index = {name: position for position, name in enumerate(endpoints)}
    for position, port in enumerate(ports, start=len(endpoints)):
        index[("port", port)] = position
    masks = defaultdict(int)
    for name in endpoints:
        masks[units.get(name, TOP)] |= 1 << index[name]
    for port in ports:
        masks[TOP] |= 1 << index[("port", port)]

    def direct(name, reach):
        bits = 0
        for net in design.outputs[name]:
            for load, pin in design.loads.get(net, []):
                if load == "port":
                    bits |= 1 << index[("port", pin)]
                elif design.sequential(load):
                    bits |= 1 << index[load]
                elif design.combinational(load):
                    if reach.get(load) is None:
                        fail(f"combinational loop through {load}")
                    bits |= reach[load]
        return bits

    # endpoints reached by every combinational cell
    reach = {}
    for start in design.instances:
        if start in reach or not design.combinational(start):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                reach[name] = direct(name, reach)
                continue
            if name in reach:
                continue
            reach[name] = None
            stack.append((name, True))
            for net in design.outputs[name]:
                for load, _ in design.loads.get(net, []):
                    if load == "port" or not design.combinational(load):
                        continue
                    if load not in reach:
                        stack.append((load, False))
                    elif reach[load] is None:
                        fail(f"combinational loop through {load}")

    def majority(bits):
        counts = [(bin(bits & masks[row]).count("1"), -position, row)
                  for position, row in enumerate(UNITS + [TOP])]
        best = max(counts)
        return best[2] if best[0] > 0 else TOP

    # unnamed sequential cells (scan lock-up latches)
    for name in endpoints:
        if name not in units:
            units[name] = majority(direct(name, reach))

    for name in design.instances:
        if kinds[name] == "clock tree":
            owners = {units[sink] for sink in sinks[name]}
            units[name] = owners.pop() if len(owners) == 1 and TOP not in owners else SHARED_CLOCK
        elif name not in units:
            units[name] = majority(reach[name]) if name in reach else TOP
    return units, kinds


def row_shares(design, units, kinds, sinks):
    """{instance: {row: share}}, with a leaf clock buffer of several units split by its sinks."""
    shares, split = {}, []
    for name, row in units.items():
        shares[name] = {row: 1.0}
        if kinds[name] != "clock tree" or row != SHARED_CLOCK:
            continue
        loads = [load for net in design.outputs[name] for load, _ in design.loads.get(net, [])]
        if loads and all(load != "port" and design.sequential(load) for load in loads):
            owners = Counter(units[sink] for sink in sinks[name])
            shares[name] = {owner: count / len(sinks[name]) for owner, count in owners.items()}
            split.append(name)
    return shares, split


# ----------------------------------------------------------------------------
# Hold share and busy duties
# ----------------------------------------------------------------------------

def locate_registers(design, registers):
    """[(source, recorded instance, netlist instance, pin)]."""
    # The layout keeps the cell suffix of an older synthesis on some bits, so a bit
    # that is not found by its instance is found by its source name.
    by_source = defaultdict(list)
    for name in design.instances:
        if design.classes[name] == "flop" and "$" in name:
            by_source[name.split("$", 1)[0]].append(name)
    located = []
    for source, recorded, pin in registers:
        instance = recorded
        if instance not in design.instances:
            candidates = by_source.get(source, [])
            if len(candidates) != 1:
                fail(f"register {source}: {len(candidates)} netlist flip-flops carry its name")
            instance = candidates[0]
        located.append((source, recorded, instance, pin))
    return located


def hold_table(design, units, kinds, activity, registers):
    cache = {}
    bits, enabled, roots = Counter(), Counter(), defaultdict(Counter)
    held = defaultdict(float)
    for source, recorded, instance, pin in registers:
        unit = units[instance]
        root = clock_root(design, instance, cache)
        hertz = ROOT_HZ.get(root, UNIT_HZ.get(unit, CORE_HZ))
        roots[unit][root or "unknown"] += 1
        bits[unit] += 1
        if "$_DFFE_" in recorded or "$_SDFFE_" in recorded:
            enabled[unit] += 1
        transitions = pin_activity(activity, instance, pin)[0]
        held[unit] += 1.0 - min(transitions / hertz, 1.0)
    cells = Counter(units[name] for name in design.instances if kinds[name] == "flip-flops")

    print("Flip-flops and hold share of the workload")
    print(f"{'unit':<16}{'cells':>8}{'bits':>8}{'enable':>8}{'hold share':>12}{'held':>8}  clock roots")
    for unit in UNITS:
        if not bits[unit]:
            continue
        clocks = ", ".join(f"{root} {count}" for root, count in roots[unit].most_common())
        print(f"{unit:<16}{cells[unit]:>8}{bits[unit]:>8}{enabled[unit]:>8}"
              f"{held[unit] / bits[unit]:>12.4f}{held[unit]:>8.0f}  {clocks}")
    total = sum(bits.values())
    print(f"{'total':<16}{sum(cells.values()):>8}{total:>8}{sum(enabled.values()):>8}"
          f"{sum(held.values()) / total:>12.4f}{sum(held.values()):>8.0f}")
    renamed = sum(1 for _, recorded, instance, _ in registers if recorded != instance)
    print(f"register bits: {total - renamed} found by instance, {renamed} by source name")
    print()


def busy_table(design, activity, registers):
    """{(unit, signal): (duty, transitions per second)}."""
    print("Busy duty of the workload (static probability)")
    print(f"{'unit':<16}{'signal':<22}{'duty':>10}{'transitions/s':>15}  pin")
    duties = {}
    for unit, label, source in BUSY_SIGNALS:
        found = [(instance, pin) for name, _, instance, pin in registers
                 if name == source or re.fullmatch(re.escape(source) + r"\[\d+\]", name)]
        if not found:
            fail(f"busy signal {source} has no register bit")
        if len(found) == 1:
            rate, duty = pin_activity(activity, *found[0])
            where = ".".join(found[0])
        else:
            busy = state_busy(design, activity, source, found)
            if busy is None:
                # A gated netlist may decode the state without such a NOR.
                # The duty measured on an earlier netlist of the same
                # function and workload may then be given.
                if IMAGE_BUSY_GIVEN is None:
                    fail(f"no NOR of every bit of {source}; give --image-busy")
                rate, duty, where = 0.0, IMAGE_BUSY_GIVEN, "given (--image-busy)"
            else:
                rate, duty, where = busy
        duties[(unit, label)] = (duty, rate)
        print(f"{unit:<16}{label:<22}{duty:>10.6f}{rate:>15.1f}  {where}")
    print()
    return duties


def state_busy(design, activity, source, found):
    """Share of a state register being non-zero, from a NOR of all of its bits."""
    nets = {design.pin_net(instance, pin) for instance, pin in found}
    for name, (cell, _) in design.instances.items():
        if re.match(r"sg13g2_nor\d_", cell) and {net for _, net in design.inputs[name]} == nets:
            rate, idle = pin_activity(activity, name, "Y")
            return rate, 1.0 - idle, f"1 - {name}.Y"
    return None


# ----------------------------------------------------------------------------
# Frame estimate
# ----------------------------------------------------------------------------

def flop_energies(power, kinds, activity):
    """Internal energy per clock-pin and per Q-pin transition, fitted over the most common flip-flop."""
    flops = [name for name in power if kinds.get(name) == "flip-flops"]
    common = Counter(power[name][0] for name in flops).most_common(1)[0][0]
    clock_clock = clock_data = data_data = clock_power = data_power = 0.0
    for name in flops:
        if power[name][0] != common:
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        data = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        internal = power[name][1]
        clock_clock += clock * clock
        clock_data += clock * data
        data_data += data * data
        clock_power += clock * internal
        data_power += data * internal
    determinant = clock_clock * data_data - clock_data * clock_data
    if determinant <= 0:
        fail("flip-flop internal power fit is singular")
    clock_energy = (clock_power * data_data - data_power * clock_data) / determinant
    data_energy = (clock_clock * data_power - clock_data * clock_power) / determinant
    return common, clock_energy, data_energy


def estimate(design, shares, kinds, power, activity, duties, args):
    busy_workload = duties[FITTER_BUSY][0] + duties[IMAGE_BUSY][0]
    busy_frame = args.busy_cycles / args.frame_cycles
    packets_workload = duties[PACKET_VALID][1] / 2
    packets_frame = CORE_HZ / args.frame_cycles
    scale = {row: 1.0 for row in ROWS}
    scale["u_image_proc"] = scale["u_fitter"] = busy_frame / busy_workload
    scale["u_gaze_tx"] = min(packets_frame / packets_workload, 1.0)
    common, clock_energy, data_energy = flop_energies(power, kinds, activity)

    cache = {}
    cycle, work = defaultdict(float), defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kinds[name]
        dynamic = internal + switching
        every, busy = leakage, 0.0
        if kind == "clock gates":
            every += dynamic
        elif kind == "clock tree":
            if behind_gate(design, design.outputs[name][0], cache):
                busy += dynamic
            else:
                every += dynamic
        elif kind == "flip-flops":
            data = activity.get(f"{name}.Q", (0.0, 0.0))[0]
            data_part = min(max(data * data_energy, 0.0), internal) + switching
            if behind_gate(design, design.clock_net(name), cache):
                busy += dynamic - data_part
            else:
                every += dynamic - data_part
            busy += data_part
        else:
            busy += dynamic
        for row, share in shares[name].items():
            cycle[(row, kind)] += every * share
            work[(row, kind)] += busy * share
    frame = defaultdict(float)
    for key in set(cycle) | set(work):
        frame[key] = cycle[key] + work[key] * scale[key[0]]

    print(f"Frame estimate: {args.frame_cycles} core cycles a frame, {args.busy_cycles} of them busy")
    print(f"flip-flop internal fit on {common}: {clock_energy * 1e15:.2f} fJ a clock transition, "
          f"{data_energy * 1e15:.2f} fJ a Q transition")
    print(f"busy share: workload {busy_workload:.4f}, frame {busy_frame:.4f}")
    print(f"packets: workload {packets_workload:.1f} /s, frame {packets_frame:.1f} /s")
    print(f"work scale: u_fitter and u_image_proc {scale['u_fitter']:.4f}, "
          f"u_gaze_tx {scale['u_gaze_tx']:.4f}, other rows 1")
    print()
    print_table("Per-cycle part of the workload (mW)", cycle, ROWS, KINDS)
    print_table("Work part of the workload (mW)", work, ROWS, KINDS)
    print_table("Frame estimate (mW)", frame, ROWS, KINDS)


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def print_table(title, table, rows, columns, scale=1e3, digits=3):
    width = max(len(row) for row in rows + ["total"]) + 2
    column = max(len(name) for name in columns + ["total"]) + 2
    print(title)
    print(" " * width + "".join(f"{name:>{column}}" for name in columns + ["total"]))
    for row in rows + ["total"]:
        if row == "total":
            values = [sum(table[(name, col)] for name in rows) for col in columns]
        else:
            values = [table[(row, col)] for col in columns]
        values.append(sum(values))
        print(f"{row:<{width}}" + "".join(f"{value * scale:>{column}.{digits}f}" for value in values))
    print()


def breakdown(args):
    library = read_liberty(args.liberty)
    power = read_power(args.instances)
    instances, ports, assigns = read_netlist(args.netlist)
    design = Design(instances, ports, assigns, library)

    # Fill cells are left out of the exported netlist, any other missing cell is an error.
    physical = {name for name, (cell, *_) in power.items()
                if name not in instances and cell in library and not library[cell]["out"]}
    missing = [name for name in power if name not in instances and name not in physical]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    unpowered = [name for name in instances if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} netlist instances have no power, first {unpowered[0]}")
    for name, (cell, *_) in power.items():
        if name not in physical and instances[name][0] != cell:
            fail(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")

    sinks = clock_tree(design)
    units, kinds = assign_units(design, sinks)
    for name in physical:
        units[name], kinds[name] = TOP, "logic"
    shares, split = row_shares(design, units, kinds, sinks)

    # unit by kind
    table, parts = defaultdict(float), defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        for row, share in shares[name].items():
            table[(row, kinds[name])] += total * share
        for part, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
            parts[(kinds[name], part)] += value
    file_total = sum(entry[4] for entry in power.values())
    table_total = sum(table.values())
    print(f"{args.instances}: {len(power)} instances, {file_total * 1e3:.3f} mW")
    print()
    print_table("Power by unit and kind (mW)", table, ROWS, KINDS)
    print_table("Power by kind and component (mW)", parts, KINDS, ["internal", "switching", "leakage"])

    shared = [name for name in sinks if units[name] == SHARED_CLOCK and name not in split]
    print(f"clock tree: {len(sinks)} cells, {len(sinks) - len(shared) - len(split)} within one unit, "
          f"{len(split)} leaf buffers split between units "
          f"({sum(power[name][4] for name in split) * 1e3:.3f} mW), "
          f"{len(shared)} shared ({sum(power[name][4] for name in shared) * 1e3:.3f} mW)")
    logic = clock_path_logic(design, sinks)
    print(f"logic on clock nets: {len(logic)} cells "
          f"({sum(power[name][4] for name in logic) * 1e3:.3f} mW): {' '.join(logic)}")
    print()

    if args.activity:
        activity = read_activity(args.activity)
        registers = locate_registers(design, read_registers(args.registers))
        hold_table(design, units, kinds, activity, registers)
        duties = busy_table(design, activity, registers)
        if args.frame_cycles:
            estimate(design, shares, kinds, power, activity, duties, args)

    if abs(table_total - file_total) > TOTAL_TOLERANCE * abs(file_total):
        fail(f"table total {table_total * 1e3:.3f} mW differs from the power table's {file_total * 1e3:.3f} mW")
    print(f"table total {table_total * 1e3:.3f} mW, power table {file_total * 1e3:.3f} mW")
    if args.report:
        reported = read_report(args.report)
        if abs(table_total - reported) > TOTAL_TOLERANCE * abs(reported):
            fail(f"table total {table_total * 1e3:.3f} mW differs from the report's {reported * 1e3:.3f} mW")
        print(f"report {reported * 1e3:.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances", help="per-instance table of the power step (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file for pin directions and clock pins, once for each library")
    parser.add_argument("--report", help="sign-off report.json of the same run, whose total is checked too")
    parser.add_argument("--activity", help="activity of the run, for the hold share and busy tables")
    parser.add_argument("--registers", help="register record of synthesis, with --activity")
    parser.add_argument("--frame-cycles", type=int, help="core cycles of a real frame, for the frame estimate")
    parser.add_argument("--busy-cycles", type=int, default=25000,
                        help="core cycles of image processing and fitting in a real frame (%(default)s)")
    parser.add_argument("--image-busy", type=float,
                        help="share of workload cycles outside the image processor's idle state, "
                             "where the netlist has no NOR of the state to measure it")
    args = parser.parse_args()
    global IMAGE_BUSY_GIVEN
    IMAGE_BUSY_GIVEN = args.image_busy
    if bool(args.activity) != bool(args.registers):
        parser.error("--activity and --registers go together")
    if args.frame_cycles and not args.activity:
        parser.error("--frame-cycles needs --activity and --registers")
    try:
        return breakdown(args)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
