#!/usr/bin/env python3
# ============================================================================
# load_enable_resets.py   Resets behind the load of read-back registers
# ============================================================================
"""Check that presetn cannot change the load of the read-back registers
between pclk edges.

Each target flip-flop is traced backwards from its data pins through
combinational cells, and from its clock pin through single-input cells to
its clock gate and on from the gate's enable pins. A trace stops at
flip-flops, latches, macros, ports and constants. The case values
(test_mode and scan_en low by default) are propagated first, so that
inputs without effect in function, such as scan data or the scan bypass
of a reset synchronizer, are not followed. A cone of at most 16 sources is
then evaluated on every pattern of its sources, and only the sources it
depends on are kept. A larger cone keeps every source it reaches, except
for the reset of a target, which must be decided exactly.

Rule for the select path. A data-side trace also reaches the value that
is loaded. The flip-flops of the target registers themselves (the hold
value) and those of the data registers (--data, the far-side copies
captured and result by default) are the data and are set aside. Every
other source of the data-side trace and every source behind the clock
gate belongs to the load enable. A source that is also the target's own
reset source (the reset term of the gate enable) is set aside too,
because the target is held in reset whenever that term opens the gate.

Each remaining flip-flop or latch has its reset and set pins traced back
through combinational cells to the first flip-flops and ports. The check
fails if one of these, or a remaining source itself, is the presetn
synchronizer (--presetn-sync) or the presetn port (--presetn-port). It
also fails on an unknown cell, a missing target, a target without a clock
gate, an undriven net and anything it cannot parse. The exit status is 1
on a failed check and 2 on a check that cannot run."""

import argparse
import collections
import itertools
import os
import re
import sys


EXACT_LIMIT = 16


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Return (variables, evaluator) of a Liberty Boolean function."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                pass
            else:
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        kind, value = take() if position < len(tokens) else (None, None)
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CheckError(f"cannot parse function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot parse function '{text}'")

    # Values are bit vectors, one bit a pattern, and mask has every pattern set.
    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ evaluate(node[1], values, mask)
        results = [evaluate(term, values, mask) for term in node[1]]
        value = results[0]
        for result in results[1:]:
            if kind == "and":
                value &= result
            elif kind == "or":
                value |= result
            else:
                value ^= result
        return value

    variables = sorted({value for kind, value in tokens if kind == "name"})
    return variables, lambda values, mask=1: evaluate(tree, values, mask)


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\[\s\S])*)"|([{}();:,])|([^\s{}();:,"\\]+)|(\\\s*\n)|(\S)')


def parse_liberty(path):
    """Return the library group as nested (name, arguments, attributes, groups)."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        string, symbol, word, _continuation, other = match.groups()
        if string is not None:
            tokens.append(("word", string))
        elif symbol:
            tokens.append(("sym", symbol))
        elif word:
            tokens.append(("word", word))
        elif other:
            raise CheckError(f"{path}: unexpected '{other}'")
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != ("sym", "}"):
            kind, name = tokens[position]
            if kind != "word":
                if name == ";":
                    position += 1
                    continue
                raise CheckError(f"{path}: unexpected '{name}'")
            position += 1
            if tokens[position] == ("sym", ":"):
                # Some kit files leave out the semicolon after a value.
                attributes[name] = tokens[position + 1][1]
                position += 2
                if tokens[position] == ("sym", ";"):
                    position += 1
            elif tokens[position] == ("sym", "("):
                position += 1
                arguments = []
                while tokens[position] != ("sym", ")"):
                    if tokens[position][0] == "word":
                        arguments.append(tokens[position][1])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == ("sym", "{"):
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ("sym", ";"):
                    position += 1
            else:
                raise CheckError(f"{path}: cannot parse after '{name}'")
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens) or not groups or groups[0][0] != "library":
        raise CheckError(f"{path}: no library group")
    return groups[0]


class Cell:
    def __init__(self, name, attributes, groups, bus_types):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.load_function = None
        self.clock_pins = []
        self.reset_pins = []
        self.enable_pins = []
        self.gate_clock = None
        self.gate_output = None
        if "clock_gating_integrated_cell" in attributes:
            self.kind = "gate"

        for group, arguments, pin_attributes, pin_groups in groups:
            if group == "pin":
                for pin in arguments:
                    self.add_pin(pin, pin_attributes)
            elif group == "bus":
                bus_type = bus_types.get(pin_attributes.get("bus_type"))
                if bus_type is None:
                    raise CheckError(f"cell {name}: bus {arguments[0]} of unknown type")
                for index in bus_type:
                    self.add_pin(f"{arguments[0]}[{index}]", pin_attributes)
            elif group == "ff" and self.kind != "gate":
                self.kind = "ff"
                self.load_function = parse_function(pin_attributes["next_state"])
                self.clock_pins = parse_function(pin_attributes["clocked_on"])[0]
                self.add_resets(pin_attributes)
            elif group == "latch" and self.kind != "gate":
                self.kind = "latch"
                self.load_function = parse_function(pin_attributes.get("data_in", "0"))
                self.clock_pins = parse_function(pin_attributes.get("enable", "0"))[0]
                self.add_resets(pin_attributes)
            elif group in ("statetable", "memory") and self.kind == "comb":
                self.kind = "other"

        if self.kind == "comb" and any(direction == "output" and pin not in self.functions
                                       for pin, direction in self.directions.items()):
            self.kind = "other"
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]

    def add_pin(self, pin, attributes):
        direction = attributes.get("direction", "")
        if direction not in ("input", "output", "inout", "internal"):
            raise CheckError(f"cell {self.name}: pin {pin} without direction")
        if direction == "internal":
            return
        self.directions[pin] = direction
        if "function" in attributes and direction == "output":
            self.functions[pin] = parse_function(attributes["function"])
        if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
            self.enable_pins.append(pin)
        if attributes.get("clock_gate_clock_pin") == "true":
            self.gate_clock = pin
        if attributes.get("clock_gate_out_pin") == "true":
            self.gate_output = pin

    def add_resets(self, attributes):
        for key in ("clear", "preset"):
            if key in attributes:
                self.reset_pins += parse_function(attributes[key])[0]


def load_cells(paths):
    cells = {}
    for path in paths:
        _, _, attributes, groups = parse_liberty(path)
        bus_types = {}
        for group, arguments, type_attributes, _ in groups:
            if group == "type":
                first, last = int(type_attributes["bit_from"]), int(type_attributes["bit_to"])
                step = 1 if last >= first else -1
                bus_types[arguments[0]] = list(range(first, last + step, step))
        for group, arguments, cell_attributes, cell_groups in groups:
            if group == "cell":
                cells[arguments[0]] = Cell(arguments[0], cell_attributes, cell_groups, bus_types)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|([()\[\]{},;.:=#])|(\S)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = VERILOG_TOKEN.finditer(text)
        self.lookahead = None
        self.ranges = {}
        self.ports = set()
        self.constants = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    # Tokens
    def next(self):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        match = next(self.tokens, None)
        if match is None:
            return ("end", None)
        escaped, name, based, number, symbol, other = match.groups()
        if escaped is not None:
            return ("name", escaped)
        if name is not None:
            return ("name", name)
        if based is not None:
            return ("based", based)
        if number is not None:
            return ("number", int(number))
        if symbol is not None:
            return ("sym", symbol)
        raise CheckError(f"netlist: unexpected '{other}'")

    def peek(self):
        if self.lookahead is None:
            self.lookahead = self.next()
        return self.lookahead

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckError(f"netlist: expected '{token[1]}', found '{found[1]}'")

    def expect_name(self):
        kind, value = self.next()
        if kind != "name":
            raise CheckError(f"netlist: expected a name, found '{value}'")
        return value

    # Structure
    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            if self.next() != ("name", "module"):
                raise CheckError("netlist: text outside a module")
            modules += 1
            if modules > 1:
                raise CheckError("netlist: more than one module, the check needs a flat netlist")
            self.expect_name()
            self.skip_to(";")
            self.module_body()

    def skip_to(self, symbol):
        while True:
            kind, value = self.next()
            if kind == "end":
                raise CheckError(f"netlist: missing '{symbol}'")
            if (kind, value) == ("sym", symbol):
                return

    def module_body(self):
        while True:
            kind, word = self.next()
            if (kind, word) == ("name", "endmodule"):
                return
            if kind != "name":
                raise CheckError(f"netlist: unexpected '{word}' in the module")
            if word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect(("sym", "="))
                right = self.expression()
                self.expect(("sym", ";"))
                if len(left) != len(right):
                    raise CheckError("netlist: assignment of unequal widths")
                self.assigns += zip(left, right)
            else:
                self.instance(word)

    def declaration(self, word):
        bounds = None
        if self.peek() == ("sym", "["):
            bounds = self.bounds()
        while True:
            name = self.expect_name()
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits(name, bounds)
            if word in ("input", "inout"):
                self.ports.update(bits)
            elif word.startswith("supply"):
                for bit in bits:
                    self.constants[bit] = int(word[-1])
            kind, value = self.next()
            if value == ";":
                return
            if value != ",":
                raise CheckError(f"netlist: unexpected '{value}' in a declaration of {name}")

    def bounds(self):
        self.expect(("sym", "["))
        first = self.next()
        self.expect(("sym", ":"))
        last = self.next()
        self.expect(("sym", "]"))
        if first[0] != "number" or last[0] != "number":
            raise CheckError("netlist: range without numbers")
        return first[1], last[1]

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        first, last = bounds
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        """Return the bits of a connection, most significant first."""
        kind, value = self.peek()
        if (kind, value) == ("sym", ")"):
            return []
        self.next()
        if (kind, value) == ("sym", "{"):
            if self.peek()[0] == "number":
                count = self.next()[1]
                self.expect(("sym", "{"))
                inner = self.concatenation()
                self.expect(("sym", "}"))
                return inner * count
            return self.concatenation()
        if kind == "based":
            return self.constant(value)
        if kind == "number":
            return self.constant(f"32'd{value}")
        if kind != "name":
            raise CheckError(f"netlist: unexpected '{value}' in a connection")
        if self.peek() != ("sym", "["):
            return self.bits(value, self.ranges.get(value))
        self.next()
        first = self.next()
        if self.peek() == ("sym", ":"):
            self.next()
            last = self.next()
            self.expect(("sym", "]"))
            return self.bits(value, (first[1], last[1]))
        self.expect(("sym", "]"))
        if first[0] != "number":
            raise CheckError(f"netlist: index of {value} is not a number")
        return [f"{value}[{first[1]}]"]

    def concatenation(self):
        bits = self.expression()
        while self.peek() == ("sym", ","):
            self.next()
            bits += self.expression()
        self.expect(("sym", "}"))
        return bits

    def constant(self, literal):
        width, _, digits = literal.partition("'")
        base = digits.lstrip("sS")[0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        if any(digit in "xXzZ?" for digit in digits):
            raise CheckError(f"netlist: constant {literal} is not fully defined")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(width) if width else 32
        bits = []
        for index in reversed(range(width)):
            bit = (value >> index) & 1
            self.constants[f"1'b{bit}"] = bit
            bits.append(f"1'b{bit}")
        return bits

    def instance(self, cell):
        if self.peek() == ("sym", "#"):
            self.next()
            self.expect(("sym", "("))
            depth = 1
            while depth:
                kind, value = self.next()
                if kind == "end":
                    raise CheckError(f"netlist: parameters of a {cell} do not end")
                if kind == "sym":
                    depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.expect_name()
        self.expect(("sym", "("))
        connections = {}
        while self.peek() != ("sym", ")"):
            if self.next() != ("sym", "."):
                raise CheckError(f"netlist: {name} has positional connections")
            pin = self.expect_name()
            self.expect(("sym", "("))
            connections[pin] = self.expression()
            self.expect(("sym", ")"))
            if self.peek() == ("sym", ","):
                self.next()
        self.next()
        self.expect(("sym", ";"))
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, connections)


# ----------------------------------------------------------------------------
# Connectivity and case values
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells, cases):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.fanout = collections.defaultdict(list)

        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if unknown:
            raise CheckError(f"unknown cells {', '.join(unknown)}")

        def drive(net, source):
            if net in self.driver and self.driver[net] != source:
                raise CheckError(f"net {net} has two drivers")
            self.driver[net] = source

        for port in netlist.ports:
            drive(port, ("port", port))
        for net in netlist.constants:
            drive(net, ("const", netlist.constants[net]))

        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells[cell_name]
            self.cells[name] = cell
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if len(bits) == 1 and pin in cell.directions:
                    pins[pin] = bits[0]
                    continue
                names = sorted((key for key in cell.directions if key.startswith(pin + "[")),
                               key=lambda key: -int(key[len(pin) + 1:-1]))
                if len(names) != len(bits):
                    raise CheckError(f"{name}: pin {pin} of {cell_name} is unknown or has another width")
                pins.update(zip(names, bits))
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = cell.directions[pin]
                if direction == "output":
                    drive(net, ("cell", name, pin))
                elif direction == "inout":
                    raise CheckError(f"{name}: inout pin {pin} cannot be traced")
                else:
                    self.fanout[net].append((name, pin))

        for left, right in netlist.assigns:
            drive(left, ("assign", right))
            self.fanout[right].append((None, left))

        self.values = {}
        pending = []
        for port, value in cases.items():
            if port not in netlist.ports:
                raise CheckError(f"case port {port} is not an input of the netlist")
            self.values[port] = value
            pending.append(port)
        for net, value in netlist.constants.items():
            self.values[net] = value
            pending.append(net)
        for name, cell in self.cells.items():
            if cell.kind == "comb" and not cell.inputs:
                pending += self.evaluate(name)
        while pending:
            net = pending.pop()
            for name, pin in self.fanout.get(net, ()):
                if name is None:
                    if pin not in self.values:
                        self.values[pin] = self.values[net]
                        pending.append(pin)
                elif self.cells[name].kind == "comb":
                    pending += self.evaluate(name)

    def evaluate(self, name):
        """Set the outputs of a cell that the known inputs fix; return them."""
        cell, pins = self.cells[name], self.pins[name]
        fixed = []
        for pin, (variables, function) in cell.functions.items():
            net = pins.get(pin)
            if net is None or net in self.values:
                continue
            known = {var: self.values[pins[var]] for var in variables if pins.get(var) in self.values}
            free = [var for var in variables if var not in known]
            results = {function({**known, **dict(zip(free, combination))})
                       for combination in itertools.product((0, 1), repeat=len(free))}
            if len(results) == 1:
                self.values[net] = results.pop()
                fixed.append(net)
        return fixed

    def relevant(self, name, variables, function):
        """Input pins on which a function of an instance still depends."""
        pins = self.pins[name]
        for var in variables:
            if var not in pins:
                raise CheckError(f"{name}: pin {var} is not connected")
        known = {var: self.values[pins[var]] for var in variables if pins[var] in self.values}
        free = [var for var in variables if var not in known]
        needed = []
        for var in free:
            others = [other for other in free if other != var]
            for combination in itertools.product((0, 1), repeat=len(others)):
                values = {**known, **dict(zip(others, combination))}
                if function({**values, var: 0}) != function({**values, var: 1}):
                    needed.append(var)
                    break
        return needed

    def source(self, net):
        if net not in self.driver:
            raise CheckError(f"net {net} has no driver")
        return self.driver[net]

    # Traces
    def cone(self, nets):
        """Sources on which the nets depend, through combinational cells.

        The cells are first followed on the inputs that matter to each one
        alone. Where the sources are few enough, the whole cone is then
        evaluated on every pattern of them, which drops sources that only
        reconverging logic had kept (a reset mux that synthesis rebuilt
        from gates, for example)."""
        sources, seen = self.structure(nets)
        if len(sources) > EXACT_LIMIT:
            return sources, False
        order = sorted(sources)
        size = 1 << len(order)
        mask = (1 << size) - 1
        vectors = {}
        for index, source in enumerate(order):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            vector, width = unit, 2 * block
            while width < size:
                vector |= vector << width
                width *= 2
            vectors[source] = vector
        memo = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in self.values:
                    memo[current] = mask if self.values[current] else 0
                    continue
                if current not in seen:
                    # An input that no pattern can change here
                    memo[current] = 0
                    continue
                driver = self.driver[current]
                if driver[0] == "port":
                    memo[current] = vectors[("port", driver[1])]
                elif driver[0] == "assign":
                    if driver[1] not in memo:
                        stack.append(driver[1])
                        continue
                    memo[current] = memo[driver[1]]
                elif self.cells[driver[1]].kind != "comb":
                    memo[current] = vectors[(self.cells[driver[1]].kind, driver[1])]
                else:
                    name, pin = driver[1], driver[2]
                    variables, function = self.cells[name].functions[pin]
                    missing = [self.pins[name][var] for var in variables if self.pins[name][var] not in memo]
                    if missing:
                        stack += missing
                        continue
                    memo[current] = function({var: memo[self.pins[name][var]] for var in variables}, mask)
                stack.pop()
            return memo[net]

        results = [value(net) for net in nets]
        needed = set()
        for source in order:
            shift = order.index(source)
            low = mask ^ vectors[source]
            if any((result & low) != ((result >> (1 << shift)) & low) for result in results):
                needed.add(source)
        return needed, True

    def structure(self, nets):
        sources, seen, stack = set(), set(), [net for net in nets if net not in self.values]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.source(net)
            if driver[0] == "port":
                sources.add(("port", driver[1]))
            elif driver[0] == "assign":
                if driver[1] not in self.values:
                    stack.append(driver[1])
            elif driver[0] == "cell":
                name, pin = driver[1], driver[2]
                cell = self.cells[name]
                if cell.kind == "comb":
                    variables, function = cell.functions[pin]
                    for var in self.relevant(name, variables, function):
                        stack.append(self.pins[name][var])
                else:
                    sources.add((cell.kind, name))
        return sources, seen

    def load_nets(self, name):
        cell = self.cells[name]
        variables, function = cell.load_function
        return [self.pins[name][var] for var in self.relevant(name, variables, function)]

    def reset_sources(self, name):
        cell = self.cells[name]
        nets = [self.pins[name][pin] for pin in cell.reset_pins if pin in self.pins[name]]
        return self.cone(nets)

    def clock_gate(self, name):
        """The clock gate reached from a clock pin through single-input cells."""
        cell = self.cells[name]
        if len(cell.clock_pins) != 1:
            raise CheckError(f"{name}: clock of {cell.name} cannot be traced")
        net = self.pins[name][cell.clock_pins[0]]
        for _ in range(10000):
            driver = self.source(net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return None
            source = self.cells[driver[1]]
            if source.kind == "gate":
                return driver[1]
            if source.kind != "comb":
                return None
            variables, function = source.functions[driver[2]]
            needed = self.relevant(driver[1], variables, function)
            if len(needed) != 1:
                return None
            net = self.pins[driver[1]][needed[0]]
        raise CheckError(f"{name}: clock trace does not end")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def register_of(instance):
    return instance.split("$")[0]


def matches(instance, prefixes):
    register = register_of(instance)
    return any(register == prefix or register.startswith(prefix + "[") or register.startswith(prefix + ".")
               for prefix in prefixes)


def describe(source):
    kind, name = source
    return name if kind == "port" else register_of(name)


def check(design, arguments):
    presetn_sync = re.compile(arguments.presetn_sync)

    def is_presetn(source):
        kind, name = source
        if kind == "port":
            return name in arguments.presetn_port
        return bool(presetn_sync.search(name))

    sequential = sorted(name for name, cell in design.cells.items() if cell.kind == "ff")
    reset_cache = {}

    def resets_of(source):
        if source not in reset_cache:
            kind, name = source
            reset_cache[source] = design.reset_sources(name) if kind in ("ff", "latch") else (set(), True)
        return reset_cache[source]

    failures = 0
    cone_total = set()
    failing_total = set()
    target_count = 0
    for prefix in arguments.target:
        targets = [name for name in sequential if matches(name, [prefix])]
        if not targets:
            raise CheckError(f"target {prefix} not found")
        target_count += len(targets)
        gates, own_resets = set(), set()
        paths = collections.defaultdict(lambda: collections.Counter())
        data = set()
        structural = set()
        for target in targets:
            gate = design.clock_gate(target)
            if gate is None:
                raise CheckError(f"{register_of(target)} is reached by no clock gate")
            gates.add(gate)
            # A structural set could set aside a source that the reset does
            # not depend on, so the own reset must be exact.
            own, exact = resets_of(("ff", target))
            if not exact:
                raise CheckError(f"reset of {register_of(target)} has too many sources to decide")
            own_resets |= own
            gate_cell = design.cells[gate]
            enable_nets = [design.pins[gate][pin] for pin in gate_cell.enable_pins if pin in design.pins[gate]]
            for path, (sources, exact) in (("select", design.cone(design.load_nets(target))),
                                           ("gate", design.cone(enable_nets))):
                if not exact:
                    structural.add(path)
                for source in sources:
                    if source in own:
                        paths[source]["own"] += 1
                    elif path == "select" and source[0] != "port" and \
                            matches(source[1], arguments.data + arguments.target):
                        data.add(source)
                    else:
                        paths[source][path] += 1

        print(f"REGISTER {prefix}  {len(targets)} flip-flops")
        for gate in sorted(gates):
            print(f"  clock gate  {gate}")
        print(f"  own reset   {', '.join(sorted(describe(source) for source in own_resets)) or 'none'}")
        print(f"  data        {len(data)} flip-flops set aside")
        for path in sorted(structural):
            print(f"  {path:11} cone over {EXACT_LIMIT} sources, kept as traced")
        for source in sorted(paths, key=describe):
            counts = paths[source]
            if set(counts) == {"own"}:
                print(f"  reset term  {describe(source):58} own reset, in {counts['own']} of {len(targets)}")
                continue
            resets, _ = resets_of(source)
            bad = is_presetn(source) or any(is_presetn(reset) for reset in resets)
            where = "+".join(path for path in ("select", "gate") if counts[path])
            reach = max(counts["select"], counts["gate"])
            reset_text = ", ".join(sorted(describe(reset) for reset in resets)) or \
                ("port" if source[0] == "port" else "none")
            print(f"  {where:11} {describe(source):58} reset {reset_text:40} "
                  f"in {reach} of {len(targets)}  {'FAIL' if bad else 'ok'}")
            cone_total.add(source)
            if bad:
                failures += 1
                failing_total.add(source)
    return target_count, failures, cone_total, failing_total


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--kit", default=kit, help="libs.ref folder of the kit (default %(default)s)")
    parser.add_argument("--corner", default="typ_1p20V_25C", help="Liberty corner (default %(default)s)")
    parser.add_argument("--target", action="append",
                        help="register to check, as a hierarchical name without bit index (repeatable, "
                             "default the two counter snapshots and the two debug read data registers)")
    parser.add_argument("--data", action="append",
                        help="register whose value is loaded (repeatable, default the captured and result "
                             "registers of the same four instances)")
    parser.add_argument("--presetn-sync", default=r"u_apb_reset\.",
                        help="regular expression of the presetn synchronizer (default %(default)s)")
    parser.add_argument("--presetn-port", action="append", help="presetn port (default presetn)")
    parser.add_argument("--case", action="append",
                        help="input held in function, as PORT=VALUE (default test_mode=0 and scan_en=0)")
    arguments = parser.parse_args()

    units = ("u_apb_regs.u_smp_snapshot", "u_apb_regs.u_core_snapshot",
             "u_apb_regs.u_bin_bridge", "u_apb_regs.u_edge_bridge")
    arguments.target = arguments.target or [f"{units[0]}.snapshot", f"{units[1]}.snapshot",
                                            f"{units[2]}.rdata", f"{units[3]}.rdata"]
    arguments.data = arguments.data or [f"{units[0]}.captured", f"{units[1]}.captured",
                                        f"{units[2]}.result", f"{units[3]}.result"]
    arguments.presetn_port = arguments.presetn_port or ["presetn"]
    cases = {}
    for case in arguments.case or ["test_mode=0", "scan_en=0"]:
        port, _, value = case.partition("=")
        if value not in ("0", "1"):
            parser.error(f"case {case} is not PORT=0 or PORT=1")
        cases[port] = int(value)

    try:
        netlist = Netlist(arguments.netlist)
        used = {cell for cell, _ in netlist.instances.values()}
        libraries = [os.path.join(arguments.kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{arguments.corner}.lib")]
        for cell in sorted(used):
            macro = os.path.join(arguments.kit, "sg13g2_sram", "lib", f"{cell}_{arguments.corner}.lib")
            if cell.startswith("RM_") and os.path.exists(macro):
                libraries.append(macro)
        cells = load_cells(libraries)
        design = Design(netlist, cells, cases)
        target_count, failures, cone, failing = check(design, arguments)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"LOAD ENABLE RESETS FAIL: cannot check: {error}")
        return 2

    verdict = "FAIL" if failures else "PASS"
    print(f"LOAD ENABLE RESETS {verdict}: {len(arguments.target)} registers, {target_count} flip-flops, "
          f"{len(cone)} sources of their load enables, {len(failing)} reset by presetn")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
