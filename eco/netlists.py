# ============================================================================
# netlists.py   Liberty, netlist and layout readers, signatures
# ============================================================================

import hashlib
import multiprocessing
import random
import re
from collections import defaultdict

WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1

# Nets match only if they match in every pass. A single pass of 32,768
# vectors took nets of the APB read decode for equal to nets that differ in
# about one vector of 16,000.
PASSES = 8

SCAN_PINS = {"SCD", "SCE"}
HELD_LOW = {"scan_en"}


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
    """Liberty function to a Python function of (values by pin, all-ones)"""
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
            result = "(ones ^ %s)" % primary()
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "ones"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(ones ^ %s)" % result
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

    return eval("lambda v, ones: " + disjunction())


def cell_functions(cells):
    return {name: {pin: compile_function(text) for pin, text in cell.function.items()
                   if cell.direction.get(pin) == "output"}
            for name, cell in cells.items() if not cell.sequential}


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
        self.driver = {}
        self.loads = defaultdict(list)
        for port, net in self.inputs.items():
            self.driver[net] = (None, port)
        for name, (master, pins) in self.insts.items():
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
    """The database's netlist, from eco/dump_netlist.tcl, with the pin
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


def plain(name):
    """Register name without the escapes of the database and the suffix
    that synthesis gives, which follows the register's kind"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def layout_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def is_state(cells, master):
    cell = cells.get(master)
    return cell is None or cell.sequential


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

SALT = ""
BASE_SALT = ""
NETLISTS = []
CELLS = {}
FUNCTIONS = {}


def leaf(key):
    seed = int.from_bytes(hashlib.blake2b((SALT + key).encode(), digest_size=8).digest(), "little")
    return random.Random(seed).getrandbits(WIDTH)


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
                    values[pins[pin]] = function(inputs, MASK)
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


def digest(value):
    return hashlib.blake2b(value.to_bytes(WIDTH // 8, "little"), digest_size=16).digest()


def pass_keys(index):
    global SALT
    SALT = "%s%d " % (BASE_SALT, index)
    result = {}
    for label, netlist, skip_scan in NETLISTS:
        values = signatures(netlist, CELLS, FUNCTIONS)
        points = endpoints(netlist, CELLS, values, skip_scan)
        result[label] = ({net: digest(value) for net, value in values.items()},
                         {key: digest(value) for key, value in points.items()})
        del values
    return result


def all_keys(netlists, cells, functions, processes, salt=""):
    """Digests of every net and endpoint of each (label, netlist, skip_scan),
    joined over the passes"""
    global BASE_SALT
    BASE_SALT = salt
    NETLISTS[:] = netlists
    CELLS.update(cells)
    FUNCTIONS.update(functions)
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        passes = pool.map(pass_keys, range(PASSES))
    values = {}
    points = {}
    for label, _, _ in netlists:
        nets = passes[0][label][0]
        values[label] = {net: b"".join(one[label][0][net] for one in passes) for net in nets}
        keys = passes[0][label][1]
        points[label] = {key: b"".join(one[label][1][key] for one in passes) for key in keys}
    return values, points
