#!/usr/bin/env python3
# ============================================================================
# cone_patch.py   Functional patch from two netlists onto the layout
# ============================================================================
"""Writes the Tcl patch that brings the layout's netlist to the function of
the new synthesized netlist, or with --verify compares the two, by random
signatures (eco/README.rst, section 3)."""

import argparse
import hashlib
import multiprocessing
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1

# Signatures are taken in several passes of WIDTH vectors with seeds of their
# own, and nets match only if they match in every pass. A single pass of
# 32,768 vectors took 21 nets of the APB read decode for equal to nets that
# differ in about one vector of 16,000.
PASSES = 8

# A net that is 0 or 1 in fewer than this many vectors is not reused: its
# signature says too little about its function.
RARE = WIDTH >> 11

SCAN_PINS = {"SCD"}
HELD_LOW = {"scan_en"}
SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock = set()
        self.sequential = False


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text)
            if match and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", text) and depth == cell_depth + 1:
                cell.sequential = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match:
                    cell.direction[pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell.function[pin] = match.group(1)
                if re.match(r"clock\s*:\s*true", text):
                    cell.clock.add(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over v[pin] and MASK"""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(MASK ^ %s)" % primary()
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in "+^)":
            if peek() == "*":
                take()
            result = "(%s & %s)" % (result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek() == "+":
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    expression = disjunction()
    return eval("lambda v, MASK=MASK: " + expression)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.insts = {}          # name -> [master, {pin: net}]
        self.inputs = {}         # port -> net
        self.outputs = {}        # port -> net
        self.driver = {}         # net -> (inst, pin) or (None, port)
        self.loads = defaultdict(list)
        self.place = {}
        self.net_type = {}

    def index(self, cells):
        for port, net in self.inputs.items():
            self.driver[net] = (None, port)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        return "input"
    return cell.direction.get(pin, "input")


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = verilog_name(name)
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            for bit in bits:
                (netlist.inputs if kind == "input" else netlist.outputs)[bit] = bit
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
    for master, name, pins in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connected = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [verilog_name(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for bit, part in zip(range(len(parts) - 1, -1, -1), parts):
                    connected["%s[%d]" % (pin, bit)] = part
            else:
                connected[pin] = verilog_name(net)
        netlist.insts[verilog_name(name)] = [master, connected]
    return netlist


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
        elif line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(line[position:end])
            position = end
    return words


def read_dump(path, cells):
    """The layout's netlist, from eco/dump_netlist.tcl, with the pin
    directions of masters that no Liberty file here describes"""
    netlist = Netlist()
    current = None
    for line in open(path):
        words = tcl_words(line.rstrip("\n"))
        if words[0] == "port":
            (netlist.inputs if words[2] == "INPUT" else netlist.outputs)[words[1]] = words[3]
        elif words[0] == "inst":
            current = words[1]
            netlist.place[current] = (int(words[3]), int(words[4]), words[5])
            netlist.insts[current] = [words[2], {}]
        elif words[0] == "pin":
            pin, io, net, kind = words[1:5]
            master = netlist.insts[current][0]
            netlist.insts[current][1][pin] = net
            netlist.net_type[net] = kind
            cell = cells.setdefault(master, Cell(master))
            if pin not in cell.direction:
                cell.direction[pin] = "output" if io == "OUTPUT" else "input"
                if not cells[master].function:
                    cell.sequential = True
    return netlist


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def plain(name):
    """Register name without the escapes of the layout and the cell suffix
    that synthesis gives, which follows the register's kind"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


SALT = ""
BASE_SALT = ""
NETLISTS = []
CELLS = {}
FUNCTIONS = {}


def leaf(key):
    seed = int.from_bytes(hashlib.blake2b((SALT + key).encode(), digest_size=8).digest(), "little")
    return random.Random(seed).getrandbits(WIDTH)


def is_state(cells, master):
    cell = cells.get(master)
    return cell is None or cell.sequential


def signatures(netlist, cells, functions):
    values = {}
    for port, net in netlist.inputs.items():
        values[net] = 0 if port in HELD_LOW else leaf("port " + port)
    for name, (master, pins) in netlist.insts.items():
        if not is_state(cells, master):
            continue
        for pin, net in pins.items():
            if direction(cells, master, pin) != "output":
                continue
            if pin in ("Q_N", "QN"):
                values[net] = MASK ^ leaf("state %s Q" % plain(name))
            else:
                values[net] = leaf("state %s %s" % (plain(name), pin))

    def evaluate(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] is None:
                values[net] = 0
                stack.pop()
                continue
            master, pins = netlist.insts[driver[0]]
            cell = cells[master]
            missing = [pins[pin] for pin in cell.direction
                       if cell.direction[pin] == "input" and pin in pins and pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[pins[pin]] if pin in pins else 0
                      for pin in cell.direction if cell.direction[pin] == "input"}
            for pin, function in functions[master].items():
                if pin in pins:
                    values[pins[pin]] = function(inputs)
            if net not in values:
                values[net] = 0
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values


def endpoints(netlist, cells, values, skip_scan):
    """Inputs of registers, gates and memories, and output ports"""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if not is_state(cells, master):
            continue
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output" or (skip_scan and pin in SCAN_PINS):
                continue
            points[(plain(name), pin)] = values.get(net, 0)
    for port, net in netlist.outputs.items():
        if not port.startswith("scan_out"):
            points[("port", port)] = values.get(net, 0)
    return points


def rare(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) < RARE


def digest(value):
    return hashlib.blake2b(value.to_bytes(WIDTH // 8, "little"), digest_size=16).digest()


def pass_keys(index):
    """Digests of every net and endpoint of each netlist for one seed, and
    the layout's rare nets in the first pass"""
    global SALT
    SALT = "%s%d " % (BASE_SALT, index)
    result = {}
    for label, netlist in NETLISTS:
        values = signatures(netlist, CELLS, FUNCTIONS)
        points = endpoints(netlist, CELLS, values, label == "layout")
        rare_nets = None
        if index == 0 and label == "layout":
            rare_nets = {net for net, value in values.items() if rare(value)}
        result[label] = ({net: digest(value) for net, value in values.items()},
                         {key: digest(value) for key, value in points.items()}, rare_nets)
        del values
    return result


def all_keys(netlists, processes):
    NETLISTS[:] = netlists
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        passes = pool.map(pass_keys, range(PASSES))
    values = {}
    points = {}
    for label, _ in netlists:
        nets = passes[0][label][0]
        values[label] = {net: b"".join(one[label][0][net] for one in passes) for net in nets}
        keys = passes[0][label][1]
        points[label] = {key: b"".join(one[label][1][key] for one in passes) for key in keys}
    return values, points, passes[0]["layout"][2]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl(name):
    return "{%s}" % name


def layout_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="dump of the start database")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--verify", action="store_true",
                        help="compare the new netlist with the layout, by vectors other than the patch's")
    args = parser.parse_args()
    global BASE_SALT
    if args.verify:
        BASE_SALT = "verify "
    elif not args.patch:
        parser.error("--patch is needed unless --verify is given")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    layout = read_dump(args.layout, cells)
    release = read_verilog(args.release)
    new = read_verilog(args.new)
    functions = {name: {pin: compile_function(text) for pin, text in cell.function.items()
                        if cell.direction.get(pin) == "output"}
                 for name, cell in cells.items() if not cell.sequential}
    layout.insts = {name: item for name, item in layout.insts.items() if item[1]}
    for netlist in (layout, release, new):
        for name, (master, pins) in netlist.insts.items():
            if master not in cells:
                sys.exit("cone_patch: no Liberty or layout description of %s (%s)" % (master, name))
        netlist.index(cells)

    CELLS.update(cells)
    FUNCTIONS.update(functions)
    values, points, rare_nets = all_keys((("layout", layout), ("release", release), ("new", new)),
                                         min(args.threads, PASSES))

    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # After the patch the new netlist and the layout must agree everywhere.
    if args.verify:
        disagree = [key for key, value in points["new"].items()
                    if key in points["layout"] and points["layout"][key] != value]
        missing = [key for key in points["new"] if key not in points["layout"]]
        say("new netlist against layout: %d points, %d differ, %d missing" %
            (len(points["new"]), len(disagree), len(missing)))
        for key in (disagree + missing)[:20]:
            say("  differs: %s/%s" % key)
        sys.exit(1 if disagree or missing else 0)

    # The map: the release netlist and the layout must agree everywhere.
    disagree = [key for key, value in points["release"].items()
                if key in points["layout"] and points["layout"][key] != value]
    missing = [key for key in points["release"] if key not in points["layout"]]
    say("release against layout: %d points, %d differ, %d missing" %
        (len(points["release"]), len(disagree), len(missing)))
    for key in (disagree + missing)[:20]:
        say("  differs: %s/%s" % key)
    if disagree or missing:
        sys.exit(1)

    # Changed, added and removed points
    release_state = {plain(name): name for name, (master, _) in release.insts.items() if is_state(cells, master)}
    new_state = {plain(name): name for name, (master, _) in new.insts.items() if is_state(cells, master)}
    layout_state = {plain(name): name for name, (master, _) in layout.insts.items() if is_state(cells, master)}
    added = sorted(set(new_state) - set(release_state))
    removed = sorted(set(release_state) - set(new_state))
    changed = sorted(key for key, value in points["new"].items()
                     if key[0] not in added and points["release"].get(key) != value)
    clock_changes = [key for key in changed if key[0] != "port"
                     and key[1] in cells[new.insts[new_state[key[0]]][0]].clock]
    say("registers added %d, removed %d, inputs changed %d" % (len(added), len(removed), len(changed)))
    if clock_changes:
        say("clock pins changed, which this patch does not rewire: %s" %
            " ".join("%s/%s" % key for key in clock_changes))
        sys.exit(1)

    # Reusable nets of the layout by signature. Clock and scan nets are left
    # out, and so are nets without a driving cell other than input ports.
    reuse = {}
    for net, value in values["layout"].items():
        if layout.net_type.get(net, "SIGNAL") != "SIGNAL" or net in rare_nets:
            continue
        driver = layout.driver.get(net)
        if driver is None:
            continue
        if driver[0] is not None and (is_state(cells, layout.insts[driver[0]][0])
                                      or layout.insts[driver[0]][1].get("SCE") is not None):
            continue
        if value not in reuse or driver[0] is not None:
            reuse[value] = net

    lines = []
    copies = {}
    created = []
    count = [0]

    def new_net_name(name):
        if not name.startswith("_") and layout_name(name) not in layout.driver and layout_name(name) not in layout.loads:
            return layout_name(name)
        count[0] += 1
        return "eco_net_%d" % count[0]

    # New registers first, so that cones can end on their outputs.
    state_out = {}
    for register in added:
        name = new_state[register]
        master, pins = new.insts[name]
        layout_master = SCAN_MASTERS.get(master, master)
        layout_register = layout_name(name)
        lines.append("eco_register %s %s" % (tcl(layout_register), layout_master))
        created.append(layout_register)
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output":
                net_name = new_net_name(net)
                lines.append("eco_drive %s %s %s" % (tcl(layout_register), pin, tcl(net_name)))
                state_out[net] = net_name

    def layout_net(net):
        """A layout net with the function of this net of the new netlist"""
        if net in copies:
            return copies[net]
        if net in state_out:
            return state_out[net]
        value = values["new"][net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] is not None and is_state(cells, new.insts[driver[0]][0]):
            register = layout_state[plain(driver[0])]
            pin = driver[1]
            layout_pins = layout.insts[register][1]
            if pin in layout_pins:
                copies[net] = layout_pins[pin]
                return copies[net]
        if driver is not None and driver[0] is None:
            copies[net] = layout.inputs[driver[1]]
            if value in reuse:
                copies[net] = reuse[value]
            return copies[net]
        if value in reuse:
            copies[net] = reuse[value]
            return copies[net]
        if driver is None:
            sys.exit("cone_patch: %s has no driver in the new netlist" % net)
        master, pins = new.insts[driver[0]]

        # Buffers are not copied: the new net takes all their loads, and
        # repair builds its tree where the loads are placed.
        if functions[master].get(driver[1]) is not None and cells[master].function.get(driver[1]) == "A":
            copies[net] = layout_net(pins["A"])
            return copies[net]

        count[0] += 1
        cell_name = "eco_cell_%d" % count[0]
        output = new_net_name(net)
        copies[net] = output
        lines.append("eco_cell %s %s" % (tcl(cell_name), master))
        created.append(cell_name)
        for pin, pin_net in pins.items():
            if direction(cells, master, pin) == "output":
                if pin_net == net:
                    lines.append("eco_drive %s %s %s" % (tcl(cell_name), pin, tcl(output)))
        for pin, pin_net in pins.items():
            if direction(cells, master, pin) != "output":
                lines.append("eco_connect %s %s %s" % (tcl(cell_name), pin, tcl(layout_net(pin_net))))
        return output

    # Changed inputs of kept registers and memories, and changed outputs
    rewired = []
    for key in changed:
        if key[0] == "port":
            target = layout_net(new.outputs[key[1]])
            lines.append("eco_port %s %s" % (tcl(key[1]), tcl(target)))
        else:
            register = layout_state[key[0]]
            net = new.insts[new_state[key[0]]][1][key[1]]
            target = layout_net(net)
            if layout.insts[register][1].get(key[1]) != target:
                lines.append("eco_connect %s %s %s" % (tcl(register), key[1], tcl(target)))
        rewired.append(key)

    # Inputs of new registers. Their clock pins join the nearest leaf of a
    # register that shares their clock in the new netlist.
    for register in added:
        name = new_state[register]
        master, pins = new.insts[name]
        clock_pins = cells[master].clock
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output":
                continue
            if pin in clock_pins:
                siblings = [layout_state[plain(other)] for other, other_pin in new.loads[net]
                            if other_pin == pin and plain(other) in layout_state]
                if not siblings:
                    sys.exit("cone_patch: no register of the layout shares the clock of %s" % name)
                lines.append("eco_clock %s %s {%s}" % (tcl(layout_name(name)), pin,
                                                       " ".join(tcl(other) for other in siblings)))
            else:
                lines.append("eco_connect %s %s %s" % (tcl(layout_name(name)), pin, tcl(layout_net(net))))

    for register in removed:
        lines.append("eco_remove %s" % tcl(layout_state[register]))

    with open(args.patch, "w") as out:
        out.write("# Generated by eco/cone_patch.py from %s and %s\n" % (args.release, args.new))
        out.write("\n".join(lines) + "\n")

    say("cells copied %d, nets reused %d" % (sum(1 for name in created if name.startswith("eco_cell_")),
                                              sum(1 for net in copies.values() if not net.startswith("eco_net_"))))
    say("added registers: %s" % " ".join(added))
    say("removed registers: %s" % " ".join(removed))
    by_pin = defaultdict(int)
    for key in rewired:
        by_pin[key[1] if key[0] != "port" else "output port"] += 1
    say("changed inputs by pin: %s" % ", ".join("%s %d" % item for item in sorted(by_pin.items())))
    for key in rewired:
        report.write("  changed %s/%s\n" % key)
    for net, target in sorted(copies.items()):
        if not target.startswith("eco_net_") and target not in state_out.values():
            report.write("  reused %s %s\n" % (net, target))


if __name__ == "__main__":
    main()
