#!/usr/bin/env python3
# ============================================================================
# spare_patch.py   Patched logic mapped onto the spare cells of the base
# ============================================================================
"""Writes the Tcl patch that gives the base database the function of the
patched netlist with spare cells only, or with --verify compares the two
(eco/README.rst, section 3)."""

import argparse
import itertools
import re
import sys
from collections import defaultdict

import exact
from exact import Evaluator, Mapper, Unsupported
from netlists import (all_keys, cell_functions, direction, is_state, layout_name, plain, read_dump,
                      read_liberty, read_verilog)

# Exact truth tables are taken over at most this many variables (4 MB a
# table); a changed point with a wider cone stops the stage.
MAX_VARIABLES = 26

# Random samples for the choice of the nets that the new logic starts from
SAMPLES = 1 << 20

# The gates that the search may use, and the cells that it leaves alone
LOGIC_SPARES = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1",
                "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xor2_1")
FLOP_SPARE = "sg13g2_sdfrbpq_1"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

# Every net keeps the cells' fanout limit (the kit Liberty's
# default_max_fanout), clock leaves included.
FANOUT_LIMIT = 8
BUFFER_SPARE = "sg13g2_buf_4"

CLOCK_PASS = re.compile(r"_(buf|clkbuf|dlygate|inv|clkinv)")
CLOCK_INVERT = re.compile(r"_(inv|clkinv)_")
CLOCK_GATE = re.compile(r"lgcp")


def tcl(name):
    return "{%s}" % name


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def um(value):
    return value / 1000.0


# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

class Island:
    def __init__(self, name):
        self.name = name
        self.cells = {}           # instance -> master
        self.free = defaultdict(list)
        self.tie_low = None
        self.tie_high = None

    def centre(self, layout):
        places = [layout.place[name][:2] for name in self.cells]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


def tie_driven(layout, cells, net):
    driver = layout.driver.get(net)
    return driver is not None and driver[0] is not None and layout.insts[driver[0]][0] in TIE_CELLS


def read_islands(layout, cells):
    """Spare cells by island. A gate is free while every input is tied and
    no output has a load; a flip-flop while its D and RESET_B are tied."""
    islands = {}
    for name, (master, pins) in layout.insts.items():
        if not name.startswith("spare_"):
            continue
        island = islands.setdefault(name.split("_")[1], Island(name.split("_")[1]))
        island.cells[name] = master
        if master == "sg13g2_tielo":
            island.tie_low = pins.get("L_LO")
            continue
        if master == "sg13g2_tiehi":
            island.tie_high = name
            continue
        inputs = [net for pin, net in pins.items() if direction(cells, master, pin) == "input"]
        outputs = [net for pin, net in pins.items() if direction(cells, master, pin) == "output"]
        if master == FLOP_SPARE:
            free = all(tie_driven(layout, cells, pins.get(pin)) for pin in ("D", "RESET_B"))
        else:
            free = all(tie_driven(layout, cells, net) for net in inputs) and \
                not any(layout.loads.get(net) for net in outputs)
        if free:
            island.free[master].append(name)
    for island in islands.values():
        for names in island.free.values():
            names.sort()
    return islands


# ----------------------------------------------------------------------------
# Clock trees and scan chains of the database
# ----------------------------------------------------------------------------

def clock_root(layout, net):
    """The port or multiplexer output reached back from a clock net through
    buffers, inverters and clock gates, with the inversions on the way"""
    inversions = 0
    while True:
        driver = layout.driver.get(net)
        if driver is None or driver[0] is None:
            break
        master, pins = layout.insts[driver[0]]
        if CLOCK_INVERT.search(master):
            inversions += 1
            net = pins["A"]
        elif CLOCK_PASS.search(master):
            net = pins["A"]
        elif CLOCK_GATE.search(master):
            net = pins["CLK"]
        else:
            break
    return "%s/%d" % (net, inversions % 2)


def is_scan_flop(layout, name):
    master, pins = layout.insts[name]
    return "SCD" in pins and "CLK" in pins and not name.startswith("spare_")


def scan_successor(layout, net, depth=0):
    """The load of a flip-flop's output net that continues its chain. The
    routed repair puts hold buffers and delay cells into chain links, so the
    load may be a buffer whose output leads on to the next scan input."""
    for inst, pin in layout.loads.get(net, []):
        if pin == "SCD":
            return inst, pin
        master = layout.insts[inst][0]
        if inst.startswith(("scan_lockup_", "scan_out_buffer_")):
            return inst, pin
        if depth < 8 and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
            if scan_successor(layout, layout.insts[inst][1].get("X"), depth + 1) is not None:
                return inst, pin
    return None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    """Pin moves, with the loads of every net kept under the fanout limit:
    a net that is full gives way to the nearest net of the same function
    with room."""

    def __init__(self, layout, cells, functions, values):
        self.layout = layout
        self.cells = cells
        self.functions = functions
        self.values = values
        self.lines = []
        self.record = []
        self.names = {}           # spare flip-flop -> register of the new netlist
        self.over = []
        self.loads = defaultdict(int)
        for net, pins in layout.loads.items():
            self.loads[net] = len(pins)
        self.twins = {}

    def same_nets(self, net):
        """Database nets with exactly the function of a database net"""
        if net in self.twins:
            return self.twins[net]
        key = self.values["layout"].get(net)
        found = []
        variables = exact.support(self.layout, self.cells, net)
        if key is not None and len(variables) <= MAX_VARIABLES:
            reference = Evaluator(self.layout, self.cells, self.functions, sorted(variables))
            for other, value in self.values["layout"].items():
                if value != key or other == net or not self.layout.driver.get(other):
                    continue
                driver = self.layout.driver[other][0]
                if driver is None or driver.startswith("spare_"):
                    continue
                try:
                    if exact.support(self.layout, self.cells, other) - variables:
                        continue
                    if reference.value(other) == reference.value(net):
                        found.append(other)
                except Unsupported:
                    continue
        self.twins[net] = found
        return found

    def room(self, net, count):
        """Twins of a net with room for count more loads"""
        return [other for other in self.same_nets(net) if self.loads[other] + count <= FANOUT_LIMIT]

    def connect(self, inst, pin, net, why):
        old = self.layout.insts[inst][1].get(pin)
        if old == net:
            return
        master = self.layout.insts[inst][0]
        if direction(self.cells, master, pin) == "input" and self.loads[net] >= FANOUT_LIMIT:
            room = self.room(net, 1)
            if room:
                net = nearest_net(self.layout, room, self.layout.place[inst][:2])
                why += ", a twin of the full net"
            else:
                self.over.append("%s/%s on %s" % (inst, pin, net))
        self.lines.append("eco_connect %s %s %s" % (tcl(inst), pin, tcl(net)))
        self.record.append("connect %s/%s %s -> %s  (%s)" % (inst, pin, old, net, why))
        self.layout.insts[inst][1][pin] = net
        if direction(self.cells, master, pin) == "input":
            self.loads[net] += 1
            if old is not None:
                self.loads[old] -= 1


def group_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


def in_group(register, groups):
    return any(register.startswith(group + ".") for group in groups)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="dump of the start or final database")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--names", required=True, help="spare flip-flops and the registers they hold")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verify", action="store_true",
                        help="compare the new netlist with the database, on other vectors and exactly")
    args = parser.parse_args()
    if not args.verify and not args.patch:
        parser.error("--patch is needed unless --verify is given")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    layout = read_dump(args.layout, cells)
    release = read_verilog(args.release)
    new = read_verilog(args.new)
    functions = cell_functions(cells)
    layout.insts = {name: item for name, item in layout.insts.items() if item[1]}
    for netlist in (layout, release, new):
        for name, (master, _) in netlist.insts.items():
            if master not in cells:
                sys.exit("spare_patch: no Liberty or layout description of %s (%s)" % (master, name))
        netlist.index(cells)

    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    if args.verify:
        sys.exit(verify(args, cells, functions, layout, new, say))

    values, points = all_keys((("layout", layout, True), ("release", release, True), ("new", new, True)),
                              cells, functions, min(args.threads, 8))

    # The release netlist must agree with the database at every point, which
    # shows that the signatures read the database as synthesis wrote it.
    disagree = [key for key, value in points["release"].items()
                if key in points["layout"] and points["layout"][key] != value]
    missing = [key for key in points["release"] if key not in points["layout"]]
    say("release against database: %d points, %d differ, %d missing" %
        (len(points["release"]), len(disagree), len(missing)))
    for key in (disagree + missing)[:20]:
        say("  differs: %s/%s" % key)
    if disagree or missing:
        sys.exit(1)

    release_state = {plain(name): name for name, (master, _) in release.insts.items() if is_state(cells, master)}
    new_state = {plain(name): name for name, (master, _) in new.insts.items() if is_state(cells, master)}
    layout_state = {plain(name): name for name, (master, _) in layout.insts.items()
                    if is_state(cells, master) and not name.startswith("spare_")}
    added = sorted(set(new_state) - set(release_state))
    removed = sorted(set(release_state) - set(new_state))
    if removed:
        say("registers removed, which spare cells cannot undo: %s" % " ".join(removed))
        sys.exit(1)
    groups = sorted({group_of(register) for register in added})
    say("registers added %d in %d groups: %s" % (len(added), len(groups), " ".join(added)))

    # Points that differ by signature must lie in a group of a new register;
    # inside the groups every point is compared exactly below.
    changed = sorted(key for key, value in points["new"].items()
                     if key[0] not in added and points["release"].get(key) != value)
    outside = [key for key in changed if key[0] == "port" or not in_group(key[0], groups)]
    say("points changed by signature %d, outside the groups %d" % (len(changed), len(outside)))
    if outside:
        for key in outside[:20]:
            say("  outside: %s/%s" % key)
        sys.exit(1)

    islands = read_islands(layout, cells)
    say("islands %d, free spare flip-flops %d" % (len(islands), sum(len(island.free[FLOP_SPARE])
                                                                    for island in islands.values())))
    patch = Patch(layout, cells, functions, values)
    gates = {master: ([pin for pin in cells[master].direction if cells[master].direction[pin] == "input"],
                      functions[master][[pin for pin in cells[master].direction
                                          if cells[master].direction[pin] == "output"][0]])
             for master in LOGIC_SPARES}

    # ------------------------------------------------------------------------
    # Groups: points, island, logic
    # ------------------------------------------------------------------------

    used_islands = set()
    plans = []
    for group in groups:
        members = sorted(register for register in new_state if in_group(register, [group]))
        new_registers = [register for register in members if register in added]
        targets = {}
        for register in members:
            master, pins = new.insts[new_state[register]]
            for pin in ("D", "RESET_B"):
                if pin not in pins:
                    continue
                if register in added:
                    targets[(register, pin)] = pins[pin]
                    continue
                lay_pins = layout.insts[layout_state[register]][1]
                variables = exact.support(new, cells, pins[pin]) | exact.support(layout, cells, lay_pins[pin])
                if len(variables) > MAX_VARIABLES:
                    if (register, pin) in changed:
                        say("%s/%s: %d variables, too many for an exact comparison" %
                            (register, pin, len(variables)))
                        sys.exit(1)
                    continue
                evaluator = Evaluator(new, cells, functions, sorted(variables))
                other = Evaluator(layout, cells, functions, sorted(variables))
                if evaluator.value(pins[pin]) != other.value(lay_pins[pin]):
                    targets[(register, pin)] = pins[pin]
        say("")
        say("group %s: new %s, changed %s" % (group, " ".join(new_registers),
                                              " ".join("%s/%s" % key for key in sorted(targets)
                                                       if key[0] not in added)))
        plans.append((group, members, new_registers, targets))

    # Island of each group: the nearest free one that holds the group's
    # flip-flops, distinct between groups, least total distance first
    centres = {name: island.centre(layout) for name, island in islands.items()}
    group_centre = {}
    for group, members, new_registers, targets in plans:
        places = [layout.place[layout_state[register]][:2] for register, _ in targets
                  if register in layout_state]
        group_centre[group] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    options = {}
    for group, members, new_registers, targets in plans:
        fits = [name for name, island in islands.items() if len(island.free[FLOP_SPARE]) >= len(new_registers)]
        fits.sort(key=lambda name: distance(centres[name], group_centre[group]))
        options[group] = fits[:6]
    best = None
    for choice in itertools.product(*(options[plan[0]] for plan in plans)):
        if len(set(choice)) < len(choice):
            continue
        total = sum(distance(centres[name], group_centre[plan[0]]) for name, plan in zip(choice, plans))
        if best is None or total < best[0]:
            best = (total, choice)
    if best is None:
        say("no distinct islands for the groups")
        sys.exit(1)

    for (group, members, new_registers, targets), island_name in zip(plans, best[1]):
        island = islands[island_name]
        say("")
        say("group %s -> island %s, %.0f um from the group's registers" %
            (group, island_name, um(distance(centres[island_name], group_centre[group]))))
        map_group(group, members, new_registers, targets, island, layout, new, cells, functions, gates,
                  values, layout_state, new_state, patch, centres[island_name], say)

    say("")
    say("pins over the fanout limit: %d" % len(patch.over))
    for item in patch.over:
        say("  %s" % item)

    with open(args.patch, "w") as out:
        out.write("# Generated by eco/spare_patch.py from %s and %s\n" % (args.release, args.new))
        out.write("\n".join(patch.lines) + "\n")
    with open(args.names, "w") as out:
        for spare, register in sorted(patch.names.items()):
            out.write("%s %s\n" % (spare, register))
    report.write("\n".join(patch.record) + "\n")


# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------

def nearest_net(layout, nets, place):
    def driver_place(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] is None:
            return place
        return layout.place[driver[0]][:2]
    return min(sorted(nets), key=lambda net: distance(driver_place(net), place))


def same_function(layout, new, cells, functions, values, net):
    """Database nets with exactly the function of a net of the new netlist"""
    key = values["new"][net]
    candidates = [other for other, value in values["layout"].items()
                  if value == key and layout.driver.get(other)
                  and layout.driver[other][0] is not None
                  and not layout.driver[other][0].startswith("spare_")]
    variables = exact.support(new, cells, net)
    found = []
    for other in candidates:
        try:
            if exact.support(layout, cells, other) - variables:
                continue
            lay = Evaluator(layout, cells, functions, sorted(variables))
            ref = Evaluator(new, cells, functions, sorted(variables))
            if lay.value(other) == ref.value(net):
                found.append(other)
        except Unsupported:
            continue
    return found


def map_group(group, members, new_registers, targets, island, layout, new, cells, functions, gates,
              values, layout_state, new_state, patch, island_centre, say):
    # Spare flip-flops of the island for the new registers, each with an
    # output net
    flops = {}
    flop_output = {}
    for register in new_registers:
        spare = island.free[FLOP_SPARE].pop(0)
        flops[register] = spare
        patch.names[spare] = register
        flop_output[register] = layout.insts[spare][1].get("Q")
        if flop_output[register] is None:
            flop_output[register] = layout_name(register)
            patch.connect(spare, "Q", flop_output[register], "output of %s" % register)
        say("  %s on %s" % (register, spare))
    reg_inst = {register: layout_state[register] for register in members if register in layout_state}
    reg_inst.update(flops)

    # Resets: the pin takes a database net of the same function, the nearest
    for (register, pin), net in sorted(targets.items()):
        if pin != "RESET_B":
            continue
        inst = reg_inst[register]
        found = same_function(layout, new, cells, functions, values, net)
        if not found:
            say("  no database net has the function of %s/%s" % (register, pin))
            sys.exit(1)
        room = [other for other in found if patch.loads[other] < FANOUT_LIMIT] or found
        patch.connect(inst, pin, nearest_net(layout, room, layout.place[inst][:2]), "reset of the new netlist")

    # Logic: exact tables over the variables of the group's new functions
    logic = {key: net for key, net in targets.items() if key[1] == "D"}
    variables = set()
    for net in logic.values():
        variables |= exact.support(new, cells, net)
    variables = sorted(variables)
    if len(variables) > MAX_VARIABLES:
        say("  %d variables, too many for exact tables" % len(variables))
        sys.exit(1)
    full = Evaluator(new, cells, functions, variables)
    sample = Evaluator(new, cells, functions, variables, samples=SAMPLES)
    lay_full = Evaluator(layout, cells, functions, variables)
    lay_sample = Evaluator(layout, cells, functions, variables, samples=sample.width)
    lay_sample.var = sample.var

    # Candidate starting nets: the database cones of the changed points and
    # the nets of the group's resets, within the variables; the new
    # registers' outputs stand for the spare flip-flops' outputs.
    pool = set()
    for (register, pin) in logic:
        if register in layout_state:
            pool |= exact.cone_nets(layout, cells, layout.insts[layout_state[register]][1][pin])
    for register in members:
        if register in layout_state:
            pins = layout.insts[layout_state[register]][1]
            pool.add(pins.get("RESET_B"))
            pool.add(pins.get("Q"))
    pool.discard(None)

    # The old next-state logic of the changed registers is not reused: a net
    # that depends on one of their outputs and feeds nothing but changed
    # points goes.
    changed_inputs = {(layout_state[name], pin) for name, pin in logic if name in layout_state}
    changed_outputs = {("state", name, "Q") for name, _ in logic if name in layout_state}
    candidates_sample = {}
    candidates_full = {}
    for net in sorted(pool):
        try:
            net_support = exact.support(layout, cells, net)
            if net_support - set(variables):
                continue
            if net_support & changed_outputs and exact.leaf_key(layout, cells, net) is None \
                    and only_feeds(layout, cells, net, changed_inputs, set()):
                continue
            candidates_sample[net] = lay_sample.value(net)
            candidates_full[net] = lay_full.value(net)
        except Unsupported:
            continue
    for register in new_registers:
        key = ("state", register, "Q")
        if key in full.var:
            name = "%s/Q" % flops[register]
            candidates_sample[name] = sample.var[key]
            candidates_full[name] = full.var[key]

    order = sorted(logic)
    target_sample = [sample.value(logic[key]) for key in order]
    target_full = {key: full.value(logic[key]) for key in order}
    leaves = exact.choose_leaves(candidates_sample, target_sample, sample.ones, [])
    if leaves is None:
        say("  no set of database nets carries the new functions")
        sys.exit(1)
    leaf_values = [candidates_full[name] for name in leaves]
    say("  starting nets: %s" % " ".join(leaves))

    masks = exact.leaf_masks(leaf_values, full.ones)

    def leaf_space(value, care=None):
        return exact.over_leaves(masks, value, full.ones if care is None else care)

    # Signals free of charge: the starting nets and the island's constants.
    # Other database nets that are functions of them would widen the search
    # more than they shorten it.
    width = 1 << len(leaves)
    signals = {}
    for index, name in enumerate(leaves):
        signals[name] = exact.pattern(index, len(leaves))
    signals["<tie low>"] = 0
    if island.tie_high is not None:
        signals["<tie high>"] = (1 << width) - 1

    # Alternatives for each changed register: a new net on its D, or one pin
    # of its database cone moved to a new net
    alternatives = {}
    for key in order:
        register, pin = key
        table = leaf_space(target_full[key])
        options = []
        if table is not None:
            options.append(("replace", None, table))
        if register in layout_state:
            screen = (lay_sample, sample.value(logic[key]))
            for rewire, pin_table in rewire_options(layout, cells, lay_full, screen, layout_state, register,
                                                    logic, target_full[key], set(signals), leaf_space):
                options.append(("rewire", rewire, pin_table))
        if not options:
            say("  %s/%s is no function of the starting nets" % key)
            sys.exit(1)
        alternatives[key] = options

    # Cheapest first: at each budget every remaining register and each of
    # its alternatives is tried, and the first that fits is kept, so that its
    # gates' outputs can serve the registers after it. Where that leaves a
    # register without cells, the registers are taken in each fixed order
    # in turn.
    stock = {master: len(island.free[master]) for master in LOGIC_SPARES}
    mapper = Mapper(gates, width)

    built = build_group(mapper, order, alternatives, signals, stock, gates, width, None)
    for permutation in itertools.permutations(order):
        if built is not None:
            break
        built = build_group(mapper, order, alternatives, signals, stock, gates, width, permutation)
    if built is None:
        say("  the island's free cells cannot make the group's logic")
        sys.exit(1)
    # Cells and nets. A starting net that the island's gates would fill
    # beyond the fanout limit gives them a twin with room, or else the
    # island's buffer, which then drives them all.
    used = defaultdict(int)
    signal_net = {name: name for name in signals}
    uses = defaultdict(int)
    for key, kind, rewire, chain, source in built:
        for label, master, connection in chain:
            for signal in connection.values():
                if signal in signals and not signal.startswith("<") and not signal.endswith("/Q"):
                    uses[signal] += 1
    for name, count in sorted(uses.items()):
        if patch.loads[name] + count <= FANOUT_LIMIT:
            continue
        room = patch.room(name, count)
        if room:
            signal_net[name] = nearest_net(layout, room, island_centre)
            say("  %s is full, its twin %s serves the island" % (name, signal_net[name]))
        elif island.free.get(BUFFER_SPARE) and patch.loads[name] < FANOUT_LIMIT:
            buffer = island.free[BUFFER_SPARE].pop(0)
            copy = layout_name("%s_copy" % name.replace("\\", ""))
            patch.connect(buffer, "A", name, "drive of a full net")
            patch.connect(buffer, "X", copy, "drive of a full net")
            signal_net[name] = copy
            say("  %s is full, %s drives the island's loads of it" % (name, buffer))
    for register in new_registers:
        signal_net["%s/Q" % flops[register]] = flop_output[register]
    tie_high_net = None
    for key, kind, rewire, chain, source in built:
        register = key[0]
        for number, (label, master, connection) in enumerate(chain):
            spare = island.free[master][used[master]]
            used[master] += 1
            last = number == len(chain) - 1 and label == source
            output = layout_name("%s_%s%d" % (register, "next" if last else "part", number))
            for pin, signal in sorted(connection.items()):
                if signal == "<tie low>":
                    continue
                if signal == "<tie high>":
                    if tie_high_net is None:
                        # The base may tie the spare flip-flops' resets to it already
                        tie_high_net = layout.insts[island.tie_high][1].get("L_HI")
                    if tie_high_net is None:
                        tie_high_net = "%s_high" % island.tie_high.rsplit("_", 1)[0]
                        patch.connect(island.tie_high, "L_HI", tie_high_net, "constant one")
                    net = tie_high_net
                else:
                    net = signal_net[signal]
                patch.connect(spare, pin, net, "%s of %s" % (master, register))
            out_pin = [pin for pin in cells[master].direction if cells[master].direction[pin] == "output"][0]
            patch.connect(spare, out_pin, output, "%s of %s" % (master, register))
            signal_net[label] = output
            say("  %-16s %-28s %s -> %s" % (master, spare, " ".join("%s=%s" % (pin, signal_net.get(signal, signal))
                                                                   for pin, signal in sorted(connection.items())),
                                            output))
        result = signal_net[source]
        if kind == "replace":
            patch.connect(reg_inst[register], "D", result, "new function")
        else:
            inst, pin = rewire
            patch.connect(inst, pin, result, "cone of %s/D" % register)
        say("  %s/D: %s, %d cells" % (register, "new net" if kind == "replace" else
                                      "pin %s/%s of its cone moved" % rewire, len(chain)))

    # Hook-up of the spare flip-flops: clock, reset, scan
    for register, spare in sorted(flops.items()):
        hook_flop(register, spare, layout, new, new_state, layout_state, cells, functions, values, patch,
                  island, say)


def build_group(mapper, order, alternatives, signals, stock, gates, width, fixed):
    have = dict(signals)
    stock = dict(stock)
    remaining = list(order if fixed is None else fixed)
    built = []
    rewired = False
    while remaining:
        found = None
        keys = remaining if fixed is None else remaining[:1]
        for budget in range(mapper.budget + 1):
            for key in keys:
                for kind, rewire, table in alternatives[key]:
                    # At most one database cone is changed, so that no two
                    # changes meet in a shared gate.
                    if kind == "rewire" and rewired:
                        continue
                    result = mapper.solve(table, have, stock, budget)
                    if result is not None:
                        found = (key, kind, rewire, result)
                        break
                if found:
                    break
            if found:
                break
        if found is None:
            return None
        key, kind, rewire, (chain, source) = found
        rewired = rewired or kind == "rewire"
        kept = []
        for label, master, connection in chain:
            if label in have:
                continue
            stock[master] -= 1
            have[label] = evaluate_gate(gates[master], connection, have, width)
            kept.append((label, master, connection))
        built.append((key, kind, rewire, kept, source))
        remaining.remove(key)
    return built


def evaluate_gate(gate, connection, have, width):
    pins, function = gate
    inputs = {pin: have[signal] for pin, signal in connection.items()}
    return function(inputs, (1 << width) - 1)


def possible(evaluator, root, pin, target):
    """The function a pin must have for the root to take the target, or
    None where no function does"""
    low = evaluator.value(root, forced={pin: 0})
    high = evaluator.value(root, forced={pin: evaluator.ones})
    good_low = ~(low ^ target) & evaluator.ones
    good_high = ~(high ^ target) & evaluator.ones
    if evaluator.ones & ~good_low & ~good_high:
        return None
    return good_high & ~good_low, good_low ^ good_high


def rewire_options(layout, cells, evaluator, screen, layout_state, register, logic, target, leaves,
                   leaf_space):
    """Pins of a register's database cone that, given the right function,
    make its new function. The pin's gate may feed only points that the
    patch changes, and no starting net may lie behind it."""
    pins = layout.insts[layout_state[register]][1]
    root = pins["D"]
    changed_inputs = {(layout_state[name], pin) for name, pin in logic if name in layout_state}
    options = []
    for net in sorted(exact.cone_nets(layout, cells, root)):
        if exact.leaf_key(layout, cells, net) is not None:
            continue
        inst = layout.driver[net][0]
        if not only_feeds(layout, cells, net, changed_inputs, leaves):
            continue
        master, gate_pins = layout.insts[inst]
        for pin, other in sorted(gate_pins.items()):
            if direction(cells, master, pin) == "output":
                continue
            if possible(screen[0], root, (inst, pin), screen[1]) is None:
                continue
            need = possible(evaluator, root, (inst, pin), target)
            if need is None:
                continue
            table = leaf_space(*need)
            if table is not None:
                options.append(((inst, pin), table))
    return options


def only_feeds(layout, cells, net, allowed, leaves):
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in leaves or layout.net_type.get(net) == "CLOCK":
            return False
        if layout.outputs and net in layout.outputs.values():
            return False
        for inst, pin in layout.loads.get(net, []):
            master, pins = layout.insts[inst]
            if is_state(cells, master):
                if (inst, pin) not in allowed:
                    return False
                continue
            for out_pin, out_net in pins.items():
                if direction(cells, master, out_pin) == "output":
                    stack.append(out_net)
    return True


def same_tree(layout, flop, leaf):
    return clock_root(layout, layout.insts[flop][1]["CLK"]) == clock_root(layout, leaf)


def hook_flop(register, spare, layout, new, new_state, layout_state, cells, functions, values, patch,
              island, say):
    master, new_pins = new.insts[new_state[register]]
    place = layout.place[spare][:2]
    pins = layout.insts[spare][1]

    # Clock leaves: those of the registers that share the new register's
    # clock in the new netlist, with room under the fanout limit
    siblings = [plain(other) for other, pin in new.loads[new_pins["CLK"]]
                if pin == "CLK" and plain(other) in layout_state]
    leaves = {layout.insts[layout_state[other]][1]["CLK"] for other in siblings}
    leaves = {net for net in leaves if patch.loads[net] < FANOUT_LIMIT}
    if not leaves:
        say("  no clock leaf of %s has room" % register)
        sys.exit(1)

    def leaf_distance(net):
        return distance(layout.place[layout.driver[net][0]][:2], place)

    # Scan enable: the net of the nearest scan flip-flop's SCE. Scan: the
    # flip-flop takes the clock leaf of its successor on the chain,
    # so that the shift path into the successor sees no skew. Its
    # predecessor's link was timed against that leaf already. A leaf with a
    # gate or delay cells before it came 0.2 to 0.3 ns later than another
    # free leaf of the APB tree, and the shift paths into it missed hold at
    # the fast corner in the first trials. A flip-flop already on a chain
    # stays there if its successor's leaf qualifies; otherwise the chain
    # closes over it, and it joins the link that costs least clock and scan
    # wire.
    if pins.get("SCE") and not tie_driven(layout, cells, pins["SCE"]):
        say("  %s SCE stays on %s" % (spare, pins["SCE"]))
    else:
        scan_nets = {layout.insts[name][1]["SCE"] for name in layout.insts
                     if is_scan_flop(layout, name) and "SCE" in layout.insts[name][1]}
        scan_nets = {net for net in scan_nets if not tie_driven(layout, cells, net)
                     and patch.loads[net] < FANOUT_LIMIT}
        patch.connect(spare, "SCE", nearest_net(layout, scan_nets, place), "scan enable")

    scan_in = pins.get("SCD")
    stitched = scan_in is not None and not tie_driven(layout, cells, scan_in)
    if stitched:
        after = scan_successor(layout, pins.get("Q")) if pins.get("Q") else None
        before = layout.driver.get(scan_in)
        if after is not None and after[1] == "SCD" and layout.insts[after[0]][1].get("CLK") in leaves \
                and before is not None and before[0] is not None and is_scan_flop(layout, before[0]) \
                and same_tree(layout, before[0], layout.insts[after[0]][1]["CLK"]):
            leaf = layout.insts[after[0]][1]["CLK"]
            patch.connect(spare, "CLK", leaf, "clock leaf of its scan successor")
            say("  %s stays on its chain before %s, CLK %s" % (spare, after[0], leaf))
            return
        if after is not None:
            patch.connect(after[0], after[1], scan_in, "closes the chain over %s" % spare)
    best = None
    for name in layout.insts:
        if not is_scan_flop(layout, name) or name == spare:
            continue
        leaf = layout.insts[name][1]["CLK"]
        scan_net = layout.insts[name][1].get("SCD")
        if leaf not in leaves or scan_net is None:
            continue
        before = layout.driver.get(scan_net)
        if before is None or before[0] is None or not is_scan_flop(layout, before[0]) or before[1] != "Q":
            continue
        if not same_tree(layout, before[0], leaf):
            continue
        here = layout.place[before[0]][:2]
        there = layout.place[name][:2]
        added = distance(here, place) + distance(place, there) - distance(here, there)
        cost = added + leaf_distance(leaf)
        if best is None or cost < best[0]:
            best = (cost, added, before[0], name, leaf)
    if best is None:
        say("  no chain link on a free clock leaf takes %s" % spare)
        sys.exit(1)
    cost, added, before, after, leaf = best
    patch.connect(spare, "CLK", leaf, "clock leaf of its scan successor")
    patch.connect(after, "SCD", layout.insts[spare][1]["Q"], "scan after %s" % spare)
    patch.connect(spare, "SCD", layout.insts[before][1]["Q"], "scan after %s" % before)
    driver = layout.driver[leaf][0]
    say("  %s CLK: %s (%s, %d sinks, driver %.0f um away), root %s" %
        (spare, leaf, layout.insts[driver][0], patch.loads[leaf],
         um(leaf_distance(leaf)), clock_root(layout, leaf)))
    say("  %s scan: after %s, before %s, %.0f um of chain added" % (spare, before, after, um(added)))


# ----------------------------------------------------------------------------
# Check of the final database
# ----------------------------------------------------------------------------

def verify(args, cells, functions, layout, new, say):
    names = dict(line.split() for line in open(args.names) if line.strip())
    renamed = {}
    for name, item in layout.insts.items():
        renamed[names.get(name, name)] = item
    layout.insts = renamed
    layout.index(cells)
    values, points = all_keys((("layout", layout, True), ("new", new, True)), cells, functions,
                              min(args.threads, 8), salt="verify ")
    disagree = [key for key, value in points["new"].items()
                if key in points["layout"] and points["layout"][key] != value]
    missing = [key for key in points["new"] if key not in points["layout"]]
    say("new netlist against database, signatures on other vectors: %d points, %d differ, %d missing" %
        (len(points["new"]), len(disagree), len(missing)))
    for key in (disagree + missing)[:20]:
        say("  differs: %s/%s" % key)

    # Every point of the registers that share a group with a spare in use,
    # exactly
    groups = {group_of(register) for register in names.values()}
    new_state = {plain(name): name for name, (master, _) in new.insts.items() if is_state(cells, master)}
    compared = 0
    wrong = []
    for register, name in sorted(new_state.items()):
        if not in_group(register, groups):
            continue
        lay_name = [other for other in layout.insts if plain(other) == register]
        if len(lay_name) != 1:
            wrong.append((register, "missing"))
            continue
        master, pins = new.insts[name]
        lay_pins = layout.insts[lay_name[0]][1]
        for pin, net in sorted(pins.items()):
            if direction(cells, master, pin) == "output" or pin in ("SCD", "SCE"):
                continue
            variables = exact.support(new, cells, net) | exact.support(layout, cells, lay_pins[pin])
            if len(variables) > MAX_VARIABLES:
                wrong.append((register, pin + " too wide"))
                continue
            first = Evaluator(new, cells, functions, sorted(variables)).value(net)
            second = Evaluator(layout, cells, functions, sorted(variables)).value(lay_pins[pin])
            compared += 1
            if first != second:
                wrong.append((register, pin))
    say("exact comparison of the groups' register inputs: %d compared, %d differ" % (compared, len(wrong)))
    for item in wrong:
        say("  differs: %s/%s" % item)
    return 1 if disagree or missing or wrong else 0


if __name__ == "__main__":
    main()
