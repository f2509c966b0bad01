# ============================================================================
# exact.py   Truth tables of netlist cones and spare-cell mapping
# ============================================================================

import itertools
import random

from netlists import direction, is_state, plain


class Unsupported(Exception):
    pass


def pattern(index, count):
    """Truth table of variable index over count variables"""
    block = 1 << index
    value = ((1 << block) - 1) << block
    length = block * 2
    while length < (1 << count):
        value |= value << length
        length *= 2
    return value


def leaf_key(netlist, cells, net):
    """The free variable a net stands for: an input port or a register pin"""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] is None:
        return ("port", driver[1])
    master = netlist.insts[driver[0]][0]
    if is_state(cells, master):
        return ("state", plain(driver[0]), driver[1])
    return None


def support(netlist, cells, net):
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = leaf_key(netlist, cells, net)
        if key is not None:
            leaves.add(key)
            continue
        master, pins = netlist.insts[netlist.driver[net][0]]
        for pin, other in pins.items():
            if direction(cells, master, pin) != "output":
                stack.append(other)
    return leaves


def cone_nets(netlist, cells, net):
    """Every net of the combinational cone of a net, itself included"""
    nets = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if leaf_key(netlist, cells, net) is not None:
            continue
        master, pins = netlist.insts[netlist.driver[net][0]]
        for pin, other in pins.items():
            if direction(cells, master, pin) != "output":
                stack.append(other)
    return nets


class Evaluator:
    """Values of nets over given variables: whole truth tables (exact) or
    random samples"""

    def __init__(self, netlist, cells, functions, variables, samples=None, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.variables = list(variables)
        if samples is None:
            self.width = 1 << len(self.variables)
            self.var = {key: pattern(index, len(self.variables)) for index, key in enumerate(self.variables)}
        else:
            self.width = samples
            generator = random.Random(seed)
            self.var = {key: generator.getrandbits(samples) for key in self.variables}
        self.ones = (1 << self.width) - 1
        self.cache = {}

    def leaf(self, net):
        key = leaf_key(self.netlist, self.cells, net)
        if key is None:
            return None
        if key in self.var:
            return self.var[key]
        if key == ("port", "scan_en") or key[0] == "undriven":
            return 0
        raise Unsupported(key)

    def value(self, net, forced=None):
        """forced: {(inst, pin): value} pins taken at a given value, so that
        only the nets behind them are evaluated afresh"""
        local = {}
        changed = {}

        def affected(net):
            if not forced:
                return False
            if net in changed:
                return changed[net]
            changed[net] = False
            key = leaf_key(self.netlist, self.cells, net)
            if key is None:
                inst = self.netlist.driver[net][0]
                master, pins = self.netlist.insts[inst]
                result = any((inst, pin) in forced or affected(other) for pin, other in pins.items()
                             if direction(self.cells, master, pin) != "output")
                changed[net] = result
            return changed[net]

        stack = [net]
        while stack:
            current = stack[-1]
            fresh = affected(current)
            store = local if fresh else self.cache
            if current in store:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                store[current] = value
                stack.pop()
                continue
            inst, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            cell = self.cells[master]
            inputs = {}
            missing = []
            for pin in cell.direction:
                if cell.direction[pin] != "input":
                    continue
                if forced and (inst, pin) in forced:
                    inputs[pin] = forced[(inst, pin)]
                    continue
                if pin not in pins:
                    inputs[pin] = 0
                    continue
                other = pins[pin]
                source = local if affected(other) else self.cache
                if other not in source:
                    missing.append(other)
                else:
                    inputs[pin] = source[other]
            if missing:
                stack.extend(missing)
                continue
            store[current] = self.functions[master][out_pin](inputs, self.ones)
            stack.pop()
        return local[net] if net in local else self.cache[net]


# ----------------------------------------------------------------------------
# Functions over chosen nets
# ----------------------------------------------------------------------------

def split(classes, value, ones):
    result = []
    for mask in classes:
        for part in (mask & value, mask & ~value & ones):
            if part:
                result.append(part)
    return result


def conflicts(classes, targets):
    """Samples that a function of the classes would get wrong, at best"""
    total = 0
    for mask in classes:
        size = mask.bit_count()
        for target in targets:
            ones = (target & mask).bit_count()
            total += min(ones, size - ones)
    return total


def choose_leaves(candidates, targets, ones, first, limit=10):
    """Greedy choice of nets over which every target is a function: first
    the given ones, then the one that leaves the fewest classes in conflict"""
    chosen = list(first)
    classes = [ones]
    for name in chosen:
        classes = split(classes, candidates[name], ones)
    while conflicts(classes, targets):
        if len(chosen) >= limit:
            return None
        best = None
        for name, value in candidates.items():
            if name in chosen:
                continue
            trial = split(classes, value, ones)
            score = (conflicts(trial, targets), len(trial))
            if best is None or score < best[0]:
                best = (score, name, trial)
        if best is None or best[0][0] >= conflicts(classes, targets):
            return None
        chosen.append(best[1])
        classes = best[2]
    return chosen


def leaf_masks(leaves, ones):
    """For each pattern of the leaves, the points where they take it"""
    masks = [ones]
    for leaf in reversed(leaves):
        masks = [part for mask in masks for part in (mask & ~leaf & ones, mask & leaf)]
    return masks


def over_leaves(masks, value, care):
    """A function (value where care) as a truth table over the leaves
    (value, care), or None where it is not a function of them. Leaf
    patterns that never occur, or only outside care, are left free."""
    result = 0
    result_care = 0
    for index, mask in enumerate(masks):
        part = mask & care
        if not part:
            continue
        hit = value & part
        if hit == part:
            result |= 1 << index
        elif hit:
            return None
        result_care |= 1 << index
    return result, result_care


# ----------------------------------------------------------------------------
# Mapping onto spare cells
# ----------------------------------------------------------------------------

class Gate:
    def __init__(self, master, inputs, function):
        self.master = master
        self.inputs = inputs
        self.function = function


class Mapper:
    """Smallest networks of the free cells of an island that give each target
    (value, care) from the signals. The search fixes a gate's other inputs to
    signals and asks for the function of the remaining one, so each network
    is a chain, whose links may take the outputs of earlier chains."""

    def __init__(self, gates, width, budget=5):
        self.gates = gates           # master -> (input pins, function)
        self.width = width
        self.ones = (1 << width) - 1
        self.budget = budget
        self.failed = set()
        self.count = 0

    def solve(self, target, signals, stock, budget):
        """Gates (label, master, {pin: signal or label}) in the order of
        building, and the signal or label that gives the target"""
        value, care = target
        for name, signal in signals.items():
            if not (signal ^ value) & care:
                return [], name
        if budget == 0:
            return None
        key = (value, care, budget, tuple(sorted(stock.items())), tuple(sorted(signals)))
        if key in self.failed:
            return None
        names = sorted(signals)
        for master, (pins, function) in self.gates.items():
            if stock.get(master, 0) <= 0:
                continue
            rest = dict(stock)
            rest[master] -= 1
            for free in pins:
                others = [pin for pin in pins if pin != free]
                for choice in itertools.product(names, repeat=len(others)):
                    inputs = dict(zip(others, (signals[name] for name in choice)))
                    inputs[free] = 0
                    low = function(inputs, self.ones)
                    inputs[free] = self.ones
                    high = function(inputs, self.ones)
                    good_low = ~(low ^ value) & care
                    good_high = ~(high ^ value) & care
                    if care & ~good_low & ~good_high:
                        continue
                    need = (good_high & ~good_low & care, care & (good_low ^ good_high))
                    found = self.solve(need, signals, rest, budget - 1)
                    if found is None:
                        continue
                    gates, source = found
                    self.count += 1
                    label = "g%d" % self.count
                    connection = dict(zip(others, choice))
                    connection[free] = source
                    return gates + [(label, master, connection)], label
        self.failed.add(key)
        return None
