#!/usr/bin/env python3
"""Functional ECO patch finder"""

import argparse
import collections
import gzip
import itertools
import json
import random
import re
import subprocess
import sys
import time

SCAN_ENABLE_PIN = "SE"
SCAN_INPUT_PIN = "SI"
INVERTER = "INVx1_ASAP7_75t_R"

# Signature segments: bits, and the chance of a one at each input
SEGMENTS = ((2048, 0.5), (1024, 0.875), (1024, 0.125))

# Proof limits
EXHAUSTIVE_INPUTS = 16
LOCAL_NODES = 400
CANDIDATE_TRIES = 24
MERGED_LINES = 3000
SOLVER_SECONDS_SWEEP = 1
SOLVER_SECONDS = 60

START = time.time()


def say(message):
    print(f"eco_patch: {message}", flush=True)


def note(message):
    print(f"  {message}", flush=True)


def fail(message):
    print(f"eco_patch: error: {message}", flush=True)
    sys.exit(2)


def elapsed():
    return f"{time.time() - START:.1f} s"


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        position = match.end()
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        else:
            tokens.append(("op", operator))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                terms.append(exclusive())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            term = ("not", unary())
        elif (kind, value) == ("op", "("):
            term = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif kind == "name":
            term = ("pin", value)
        elif kind == "const":
            term = ("const", value)
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            term = ("not", term)
        return term

    tree = either()
    if index != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def tree_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        tree_pins(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            tree_pins(term, found)
    return found


def tree_python(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"~{tree_python(tree[1], names)}"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(tree_python(term, names) for term in tree[1]) + ")"


def tree_smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {tree_smt(tree[1], names)})"
    return f"({kind} " + " ".join(tree_smt(term, names) for term in tree[1]) + ")"


def substitute(tree, values):
    kind = tree[0]
    if kind == "pin":
        return ("const", values[tree[1]]) if tree[1] in values else tree
    if kind == "not":
        return ("not", substitute(tree[1], values))
    if kind in ("and", "or", "xor"):
        return (kind, [substitute(term, values) for term in tree[1]])
    return tree


COMPILED = {}


def compile_tree(tree, pins):
    """Python function of the tree on bit-parallel integers; M masks the width."""
    names = {pin: f"x{position}" for position, pin in enumerate(pins)}
    arguments = "".join(f", {names[pin]}" for pin in pins)
    source = f"lambda M{arguments}: ({tree_python(tree, names)}) & M"
    if source not in COMPILED:
        COMPILED[source] = eval(source)
    return COMPILED[source]


def truth(tree, pins, values):
    return compile_tree(tree, pins)(1, *[values[pin] for pin in pins])


# Liberty cells

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.statetable = False
        self.clock_gate = False
        self.memory = False
        self.compiled = {}

    def function(self, pin):
        """Compiled function of an output pin, with its tree and input pins."""
        if pin not in self.compiled:
            tree = self.functions[pin]
            inputs = tree_pins(tree)
            self.compiled[pin] = (compile_tree(tree, inputs), tree, inputs)
        return self.compiled[pin]

    def kind(self):
        if self.ff:
            return "flop"
        if self.clock_gate:
            return "clockgate"
        if self.latch or self.statetable:
            return "sequential"
        if not self.inputs and not self.outputs:
            return "physical"
        if self.memory or self.buses or any(pin not in self.functions for pin in self.outputs):
            return "macro"
        if not self.inputs:
            return "tie"
        return "logic"


LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
LIB_TYPE = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        types = {}
        for match in LIB_TYPE.finditer(text[:starts[0][0]] if starts else text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end], types)
    return cells


LIB_GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIB_ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def parse_cell(name, text, types):
    """Pins, functions and sequential groups of one cell; its tables are skipped line by line."""
    cell = LibCell(name)
    stack = []
    pin = None
    for line in text.splitlines():
        opened = line.count("{")
        closed = line.count("}")
        if opened:
            match = LIB_GROUP.match(line)
            group = match.group(1) if match else "?"
            argument = match.group(2).strip().strip('"') if match else ""
            stack.append(group)
            if len(stack) == 2:
                if group in ("pin", "bus"):
                    pin = {"name": argument, "bus": group == "bus"}
                elif group == "ff":
                    cell.ff = {"states": [part.strip() for part in argument.split(",")]}
                elif group == "latch":
                    cell.latch = True
                elif group == "statetable":
                    cell.statetable = True
                elif group == "memory":
                    cell.memory = True
            stack.extend("?" * (opened - 1))
        elif ":" in line and len(stack) <= 2:
            match = LIB_ATTRIBUTE.match(line)
            if match:
                attribute, value = match.group(1), match.group(2).strip('"')
                if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 2 and pin is not None:
                    pin[attribute] = value
                elif len(stack) == 2 and stack[-1] == "ff":
                    cell.ff[attribute] = value
        for _ in range(closed):
            if not stack:
                break
            group = stack.pop()
            if len(stack) == 1 and group in ("pin", "bus") and pin:
                finish_pin(cell, pin, types)
                pin = None
        if closed and not stack:
            break
    return cell


def finish_pin(cell, pin, types):
    direction = pin.get("direction")
    if direction not in ("input", "output", "inout"):
        return
    names = [pin["name"]]
    if pin["bus"]:
        first, last = types[pin["bus_type"]]
        step = -1 if first >= last else 1
        names = [f"{pin['name']}[{bit}]" for bit in range(first, last + step, step)]
        cell.buses[pin["name"]] = names
    for name in names:
        (cell.inputs if direction == "input" else cell.outputs).append(name)
        if pin.get("clock") == "true":
            cell.clocks.add(name)
        if direction != "input" and "function" in pin:
            cell.functions[name] = parse_function(pin["function"])
        elif direction != "input" and "state_function" in pin:
            cell.functions[name] = parse_function(pin["state_function"])


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def read_verilog(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = []
    for escaped, name, number, other in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("op", other))
    netlist = Netlist(path)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ValueError(f"{path}: expected {value!r}, found {tokens[position][1]!r} at token {position}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        first = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            last = int(tokens[position + 3][1])
            position += 5
        else:
            last = first
            position += 3
        return first, last

    def bits(name, span):
        first, last = span
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            nets = []
            while tokens[position][1] != "}":
                nets.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets
        if kind == "num":
            position += 1
            match = re.fullmatch(r"(\d+)'[bB]([01_]+)", value)
            if not match:
                raise ValueError(f"{path}: constant {value} is not a binary literal")
            width = int(match.group(1))
            digits = match.group(2).replace("_", "").rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind != "id":
            raise ValueError(f"{path}: unexpected {value!r} in a connection")
        position += 1
        span = read_range()
        if span:
            return bits(value, span)
        if value in netlist.widths:
            return bits(value, netlist.widths[value])
        return [value]

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            netlist.top = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            break
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            span = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if span:
                    netlist.widths[name] = span
                if value != "wire":
                    netlist.ports[name] = (value, bits(name, span) if span else [name])
                if tokens[position][1] != ",":
                    break
                position += 1
            expect(";")
        elif value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif kind == "id":
            master = value
            position += 1
            if tokens[position][1] == "#":
                raise ValueError(f"{path}: parameters on {master} are not expected in a gate netlist")
            name = tokens[position][1]
            position += 1
            expect("(")
            connections = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                connections[pin] = [] if tokens[position][1] == ")" else expression()
                expect(")")
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.instances.append([master, name, connections])
        else:
            raise ValueError(f"{path}: cannot read near {value!r}")
    return netlist


# Cut points shared by both netlists

class Points:
    """Point 0 is the constant 0; then inputs, register states and macro outputs; then proven reference nets."""

    def __init__(self, seed):
        self.seed = seed
        self.keys = ["const"]
        self.index = {"const": 0}
        self.patterns = [0]
        self.owner = [None]
        self.width = sum(bits for bits, _ in SEGMENTS)
        self.mask = (1 << self.width) - 1

    def variable(self, key):
        if key in self.index:
            return self.index[key]
        number = len(self.keys)
        self.keys.append(key)
        self.index[key] = number
        self.patterns.append(self.draw(key))
        self.owner.append(None)
        return number

    def draw(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        pattern = 0
        offset = 0
        for bits, chance in SEGMENTS:
            words = [generator.getrandbits(bits) for _ in range(3)]
            if chance == 0.5:
                word = words[0]
            elif chance > 0.5:
                word = words[0] | words[1] | words[2]
            else:
                word = words[0] & words[1] & words[2]
            pattern |= word << offset
            offset += bits
        return pattern

    def net_point(self, net):
        number = len(self.keys)
        self.keys.append(f"net:{net}")
        self.patterns.append(None)
        self.owner.append(net)
        return number

    def is_variable(self, point):
        return point > 0 and self.owner[point] is None


# One netlist as nodes between cut points

UNDRIVEN, NODE, LEAF = 0, 1, 2


class Design:
    def __init__(self, netlist, library, points, constants, unchecked, label):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.points = points
        self.names = []
        self.index = {}
        self.kind = []
        self.driver = []
        self.loads = []
        self.nodes = []
        self.node_trees = []
        self.node_cells = []
        self.cells = {}
        self.registers = {}
        self.macros = {}
        self.compare = {}
        self.scan_enables = []
        self.outputs = set()
        self.build(constants, unchecked)
        self.order()

    def net(self, name):
        if name in self.index:
            return self.index[name]
        number = len(self.names)
        self.names.append(name)
        self.index[name] = number
        self.kind.append(UNDRIVEN)
        self.driver.append(None)
        self.loads.append([])
        return number

    def drive(self, net, kind, value, where):
        if self.kind[net] != UNDRIVEN:
            fail(f"{self.label}: net {self.names[net]} has two drivers ({where})")
        self.kind[net] = kind
        self.driver[net] = value

    def add_node(self, function, tree, inputs, pins, output, cell, pin):
        node = len(self.nodes)
        self.nodes.append((function, tuple(pins[item] for item in inputs), output))
        self.node_trees.append((tree, inputs))
        self.node_cells.append((cell, pin))
        self.drive(output, NODE, node, cell)

    def build(self, constants, unchecked):
        points = self.points
        self.drive(self.net("1'b0"), LEAF, (0, 0), "constant")
        self.drive(self.net("1'b1"), LEAF, (0, 1), "constant")

        # Ports
        for port, (direction, bits) in self.netlist.ports.items():
            for bit in bits:
                net = self.net(bit)
                if direction == "input" and (port in constants or bit in constants):
                    self.drive(net, LEAF, (0, constants.get(bit, constants.get(port))), "constant input")
                elif direction == "input":
                    self.drive(net, LEAF, (points.variable(f"in:{bit}"), 0), "input")
                else:
                    self.outputs.add(net)
                    if port not in unchecked:
                        self.compare[f"out:{bit}"] = net

        # Instances
        for master, name, connections in self.netlist.instances:
            cell = self.library.get(master)
            if cell is None:
                if any(connections.values()):
                    fail(f"{self.label}: {name} is a {master}, which no Liberty file describes")
                continue
            pins = {}
            for pin, nets in connections.items():
                if pin in cell.buses:
                    if len(nets) != len(cell.buses[pin]):
                        fail(f"{self.label}: {name} connects {len(nets)} nets to {pin} of {master}")
                    for bit, net in zip(cell.buses[pin], nets):
                        pins[bit] = self.net(net)
                elif len(nets) == 1:
                    pins[pin] = self.net(nets[0])
                elif nets:
                    fail(f"{self.label}: {name} connects {len(nets)} nets to pin {pin}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in cell.inputs:
                    self.loads[net].append((name, pin))
            kind = cell.kind()
            if kind in ("logic", "tie"):
                for pin in cell.outputs:
                    if pin in pins:
                        function, tree, inputs = cell.function(pin)
                        missing = [item for item in inputs if item not in pins]
                        if missing:
                            fail(f"{self.label}: {name} ({master}) leaves input {missing[0]} open")
                        self.add_node(function, tree, inputs, pins, pins[pin], name, pin)
            elif kind == "flop":
                self.add_register(name, master, cell, pins)
            elif kind in ("clockgate", "macro", "sequential"):
                prefix = "gate" if kind == "clockgate" else "mem"
                if kind != "clockgate":
                    self.macros[name] = pins
                for pin in cell.outputs:
                    if pin in pins:
                        self.drive(pins[pin], LEAF, (points.variable(f"{prefix}:{name}/{pin}"), 0), name)
                for pin in cell.inputs:
                    if pin in pins and pin not in cell.clocks:
                        self.compare[f"{prefix}:{name}/{pin}"] = pins[pin]

        # Treat assign statements as buffers
        for left, right in self.netlist.aliases:
            pins = {"A": self.net(right)}
            self.loads[pins["A"]].append((f"assign {left}", "A"))
            self.add_node(compile_tree(("pin", "A"), ["A"]), ("pin", "A"), ["A"], pins, self.net(left),
                          f"assign {left}", "Y")

        # Give each undriven net an input of its own
        for net, kind in enumerate(self.kind):
            if kind == UNDRIVEN:
                self.kind[net] = LEAF
                self.driver[net] = (points.variable(f"open:{self.label}:{self.names[net]}"), 0)

    def add_register(self, name, master, cell, pins):
        """A register's state is the value it took from D; QN and the other outputs follow from the ff group."""
        ff = cell.ff
        tree = parse_function(ff["next_state"])
        inputs = tree_pins(tree)
        data = [pin for pin in inputs if pin not in (SCAN_ENABLE_PIN, SCAN_INPUT_PIN)]
        if len(data) != 1:
            fail(f"{master}: next state {ff['next_state']!r} has no single data pin")
        data = data[0]

        # Find how the state takes D in functional mode
        functional = substitute(tree, {SCAN_ENABLE_PIN: 0})
        captured = set()
        for values in itertools.product((0, 1), repeat=len(inputs)):
            assignment = dict(zip(inputs, values))
            if not assignment.get(SCAN_ENABLE_PIN, 0):
                captured.add((assignment[data], truth(functional, inputs, assignment)))
        if captured not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
            fail(f"{master}: next state {ff['next_state']!r} does not take {data} when {SCAN_ENABLE_PIN} is 0")
        inverted = 1 if (0, 1) in captured else 0

        # Drive the outputs from the state
        variable = self.points.variable(f"reg:{name}")
        states = ff["states"]
        state = {states[0]: 1 ^ inverted}
        if len(states) > 1:
            state[states[1]] = inverted
        for pin in cell.outputs:
            if pin in pins:
                output = cell.functions[pin]
                polarity = 1 ^ truth(output, tree_pins(output), state)
                self.drive(pins[pin], LEAF, (variable, polarity), name)

        if data not in pins:
            fail(f"{self.label}: register {name} has no {data} connection")
        clock = [pin for pin in tree_pins(parse_function(ff["clocked_on"])) if pin in pins]
        self.registers[name] = {"master": master, "data": pins[data], "data_pin": data,
                                "clock": pins[clock[0]] if clock else None, "variable": variable}
        self.compare[f"reg:{name}"] = pins[data]
        if SCAN_ENABLE_PIN in pins:
            self.scan_enables.append((name, pins[SCAN_ENABLE_PIN]))

    def order(self):
        state = [0] * len(self.nodes)
        topo = []
        for start in range(len(self.nodes)):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                node, position = stack[-1]
                inputs = self.nodes[node][1]
                if position < len(inputs):
                    stack[-1] = (node, position + 1)
                    net = inputs[position]
                    if self.kind[net] == NODE:
                        child = self.driver[net]
                        if state[child] == 1:
                            fail(f"{self.label}: combinational loop through {self.names[net]}")
                        if state[child] == 0:
                            state[child] = 1
                            stack.append((child, 0))
                else:
                    state[node] = 2
                    topo.append(node)
                    stack.pop()
        self.topo = topo

    def simulate(self):
        mask = self.points.mask
        patterns = self.points.patterns
        values = [0] * len(self.names)
        for net, kind in enumerate(self.kind):
            if kind == LEAF:
                point, polarity = self.driver[net]
                values[net] = patterns[point] ^ mask if polarity else patterns[point]
        nodes = self.nodes
        for node in self.topo:
            function, inputs, output = nodes[node]
            values[output] = function(mask, *[values[net] for net in inputs])
        self.values = values

    def find_supports(self):
        """Inputs of each net while there are few, else None."""
        supports = [None] * len(self.names)
        for net, kind in enumerate(self.kind):
            if kind == LEAF:
                point = self.driver[net][0]
                supports[net] = frozenset((point,)) if point else frozenset()
        for node in self.topo:
            _, inputs, output = self.nodes[node]
            found = set()
            for net in inputs:
                if supports[net] is None:
                    found = None
                    break
                found |= supports[net]
            if found is not None and len(found) <= EXHAUSTIVE_INPUTS:
                supports[output] = frozenset(found)
        self.supports = supports

    def through_buffer(self, net):
        """Input net and inversion of the buffer or inverter driving net, or None."""
        if self.kind[net] != NODE:
            return None
        function, inputs, _ = self.nodes[self.driver[net]]
        if len(inputs) != 1:
            return None
        if (function(1, 0), function(1, 1)) == (0, 1):
            return inputs[0], 0
        if (function(1, 0), function(1, 1)) == (1, 0):
            return inputs[0], 1
        return None

    def clock_root(self, net):
        """Port or clock gate behind a clock net's buffers and inverters."""
        for _ in range(200):
            through = self.through_buffer(net)
            if not through:
                break
            net = through[0]
        if self.kind[net] == LEAF:
            key = self.points.keys[self.driver[net][0]]
            if key.startswith("in:"):
                return ("port", key[3:])
            if key.startswith("gate:"):
                return ("gate", key[5:].split("/")[0])
            return ("other", key)
        return ("other", self.names[net])


# Proofs

class Solver:
    """One z3 process, asked one miter at a time between push and pop."""

    def __init__(self):
        self.process = None

    def check(self, text, seconds):
        if self.process is None:
            try:
                self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            except OSError as error:
                fail(f"cannot start z3: {error}")
        self.process.stdin.write(f"(push 1)\n(set-option :timeout {int(seconds * 1000)})\n{text}\n"
                                 "(check-sat)\n(pop 1)\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"z3 answered {answer or 'nothing'}")
        return answer

    def close(self):
        if self.process:
            self.process.stdin.close()
            self.process.wait()
            self.process = None


SOLVER = Solver()
TABLES = {}


def table_patterns(count):
    """Truth-table patterns of count inputs, and their mask."""
    if count not in TABLES:
        mask = (1 << (1 << count)) - 1
        patterns = []
        for position in range(count):
            period = 1 << position
            repeat = mask // ((1 << (2 * period)) - 1)
            patterns.append(repeat * (((1 << period) - 1) << period))
        TABLES[count] = (mask, patterns)
    return TABLES[count]


class Sweep:
    """Nets of the two netlists proven equal to shared points: candidates by signature, then a proof."""

    def __init__(self, reference, database, points):
        self.reference = reference
        self.database = database
        self.points = points
        self.maps = {}
        for design in (reference, database):
            self.maps[design.label] = [design.driver[net] if kind == LEAF else None
                                       for net, kind in enumerate(design.kind)]
        self.members = collections.defaultdict(list)
        self.proofs = collections.Counter()

    def mapping(self, design):
        return self.maps[design.label]

    def cone(self, design, root, stop, limit=None):
        """Nodes behind root in evaluation order, and the nets where the walk stopped."""
        kind = design.kind
        driver = design.driver
        nodes = design.nodes
        order = []
        leaves = []
        done = set()
        stack = [root]
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            if kind[net] != NODE or (net != root and stop(net)):
                done.add(net)
                leaves.append(net)
                stack.pop()
                continue
            node = driver[net]
            pending = [item for item in nodes[node][1] if item not in done]
            if pending:
                stack.extend(pending)
                continue
            done.add(net)
            order.append(node)
            stack.pop()
            if limit and len(order) > limit:
                return None
        return order, leaves

    def leaf_point(self, design, net, full):
        if full or design.kind[net] == LEAF:
            return design.driver[net]
        return self.mapping(design)[net]

    def evaluate(self, design, cone, values, mask, full=False):
        order, leaves = cone
        nets = {}
        for net in leaves:
            point, polarity = self.leaf_point(design, net, full)
            nets[net] = values[point] ^ mask if polarity else values[point]
        nodes = design.nodes
        for node in order:
            function, inputs, output = nodes[node]
            nets[output] = function(mask, *[nets[net] for net in inputs])
        return nets

    def stopper(self, design, opened=()):
        mapping = self.mapping(design)
        if not opened:
            return lambda net: mapping[net] is not None
        return lambda net: mapping[net] is not None and mapping[net][0] not in opened

    def local_table(self, design, net):
        """Truth table of net over the points where its cone stops, or None when that cut is too wide."""
        cone = self.cone(design, net, self.stopper(design), LOCAL_NODES)
        if cone is None:
            return None
        found = sorted({self.leaf_point(design, leaf, False)[0] for leaf in cone[1]} - {0})
        if len(found) > EXHAUSTIVE_INPUTS:
            return None
        mask, patterns = table_patterns(len(found))
        values = {0: 0}
        values.update(zip(found, patterns))
        return self.evaluate(design, cone, values, mask)[net], found, mask

    def prove(self, first, net_a, second, net_b, polarity, deep=False):
        """True when net_a equals net_b (inverted if polarity), False when it differs, None if unproved."""
        variable = self.points.is_variable

        # Compare whole cones of few inputs exhaustively
        small = first.supports[net_a], second.supports[net_b]
        if small[0] is not None and small[1] is not None and len(small[0] | small[1]) <= EXHAUSTIVE_INPUTS:
            cones = [self.cone(design, net, lambda item: False) for design, net in ((first, net_a), (second, net_b))]
            return self.exhaust(first, net_a, cones[0], second, net_b, cones[1], polarity, small[0] | small[1], True)

        # Cut at proven nets while the cut stays small, opening the points only one side reaches
        opened = set()
        for _ in range(4):
            cones = [self.cone(design, net, self.stopper(design, opened), LOCAL_NODES)
                     for design, net in ((first, net_a), (second, net_b))]
            if None in cones:
                break
            found = [{self.leaf_point(design, leaf, False)[0] for leaf in cone[1]} - {0}
                     for design, cone in zip((first, second), cones)]
            union = found[0] | found[1]
            if len(union) > EXHAUSTIVE_INPUTS:
                break
            if self.exhaust(first, net_a, cones[0], second, net_b, cones[1], polarity, union, False):
                return True
            more = {point for point in found[0] ^ found[1] if not variable(point)}
            if not more:
                more = {point for point in union if not variable(point)}
            if not more:
                break
            opened |= more

        # Ask z3 about the whole cones
        return self.merged(first, net_a, second, net_b, polarity, deep)

    def exhaust(self, first, net_a, cone_a, second, net_b, cone_b, polarity, union, full):
        ordered = sorted(union)
        mask, patterns = table_patterns(len(ordered))
        values = {0: 0}
        values.update(zip(ordered, patterns))
        table_a = self.evaluate(first, cone_a, values, mask, full)[net_a]
        table_b = self.evaluate(second, cone_b, values, mask, full)[net_b]
        self.proofs["exhaustive"] += 1
        return table_a == (table_b ^ mask if polarity else table_b)

    def merged(self, first, net_a, second, net_b, polarity, deep):
        """Miter of two cones down to the inputs, with every proven net written once, by its reference gate."""
        reference = self.reference
        owner = self.points.owner

        def resolve(design, net):
            if design.kind[net] == LEAF:
                point, inverted = design.driver[net]
                return ("point", point), inverted
            found = self.mapping(design)[net]
            if found is None:
                return ("net", design, net), 0
            point, inverted = found
            if owner[point] is None:
                return ("point", point), inverted
            return ("net", reference, owner[point]), inverted

        names = {}
        lines = []
        roots = [resolve(first, net_a), resolve(second, net_b)]
        stack = [root[0] for root in roots]
        while stack:
            key = stack[-1]
            if key in names:
                stack.pop()
                continue
            if key[0] == "point":
                names[key] = f"p{key[1]}" if key[1] else "false"
                if key[1]:
                    lines.append(f"(declare-const p{key[1]} Bool)")
                stack.pop()
                continue
            _, design, net = key
            node = design.driver[net]
            inputs = [resolve(design, item) for item in design.nodes[node][1]]
            pending = [item[0] for item in inputs if item[0] not in names]
            if pending:
                stack.extend(pending)
                continue
            tree, pins = design.node_trees[node]
            terms = {pin: f"(not {names[item[0]]})" if item[1] else names[item[0]] for pin, item in zip(pins, inputs)}
            name = f"{'a' if design is reference else 'b'}{net}"
            lines.append(f"(define-fun {name} () Bool {tree_smt(tree, terms)})")
            names[key] = name
            stack.pop()
            if not deep and len(lines) > MERGED_LINES:
                self.proofs["too large"] += 1
                return None
        left = f"(not {names[roots[0][0]]})" if roots[0][1] else names[roots[0][0]]
        right = f"(not {names[roots[1][0]]})" if roots[1][1] ^ polarity else names[roots[1][0]]
        lines.append(f"(assert (not (= {left} {right})))")
        answer = SOLVER.check("\n".join(lines), SOLVER_SECONDS if deep else SOLVER_SECONDS_SWEEP)
        self.proofs[f"z3 {answer}"] += 1
        return {"unsat": True, "sat": False}.get(answer)

    def assign(self, design, net, point, polarity):
        self.mapping(design)[net] = (point, polarity)
        if design is self.database:
            self.members[point].append((net, polarity))

    def run(self):
        reference, database = self.reference, self.database
        points = self.points
        mask = points.mask
        say(f"simulating {points.width} patterns on {len(reference.nodes)} and {len(database.nodes)} gate outputs")
        for design in (reference, database):
            design.simulate()
            design.find_supports()

        # Map the database's leaves, and the buffers and inverters behind them
        for net, kind in enumerate(database.kind):
            if kind == LEAF:
                self.members[database.driver[net][0]].append((net, database.driver[net][1]))
        for node in database.topo:
            self.reduce(database, database.nodes[node][2])

        # Index the database's other nets by signature
        classes = collections.defaultdict(list)
        database_map = self.mapping(database)
        for node in database.topo:
            net = database.nodes[node][2]
            if database_map[net] is None:
                value = database.values[net]
                classes[value ^ mask if value & 1 else value].append(net)

        # Prove each reference net against the database nets of its signature
        say(f"proving equal nets ({elapsed()})")
        reference_map = self.mapping(reference)
        for count, node in enumerate(reference.topo, 1):
            if count % 10000 == 0:
                note(f"{count} of {len(reference.topo)} reference gate outputs ({elapsed()})")
            net = reference.nodes[node][2]
            if reference_map[net] is not None or self.reduce(reference, net):
                continue
            value = reference.values[net]
            candidates = classes.get(value ^ mask if value & 1 else value)
            if not candidates:
                continue
            if len(candidates) > CANDIDATE_TRIES:
                candidates = self.closest(net, candidates)
            for candidate in list(candidates):
                if database_map[candidate] is not None and reference_map[net] is not None:
                    continue
                polarity = (value ^ database.values[candidate]) & 1
                if not self.prove(reference, net, database, candidate, polarity):
                    continue
                if reference_map[net] is None and database_map[candidate] is not None:
                    point, inverted = database_map[candidate]
                    reference_map[net] = (point, inverted ^ polarity)
                    continue
                if reference_map[net] is None:
                    reference_map[net] = (points.net_point(net), 0)
                point, inverted = reference_map[net]
                self.assign(database, candidate, point, inverted ^ polarity)
                self.spread(candidate)
        mapped = sum(1 for node in reference.topo if reference_map[reference.nodes[node][2]] is not None)
        database_mapped = sum(1 for node in database.topo if database_map[database.nodes[node][2]] is not None)
        say(f"{mapped} of {len(reference.topo)} reference and {database_mapped} of {len(database.topo)} database "
            f"gate outputs proven equal to shared points ({elapsed()})")

    def closest(self, net, candidates):
        """Candidates whose gates read the points that the net's gate reads."""
        reference, database = self.reference, self.database
        reference_map = self.mapping(reference)
        database_map = self.mapping(database)
        wanted = {reference_map[item][0] for item in reference.nodes[reference.driver[net]][1]
                  if reference_map[item] is not None}
        scored = []
        for candidate in candidates:
            if database_map[candidate] is not None:
                continue
            reads = {database_map[item][0] for item in database.nodes[database.driver[candidate]][1]
                     if database_map[item] is not None}
            score = len(reads & wanted)
            if score:
                scored.append((-score, candidate))
        scored.sort()
        return [candidate for _, candidate in scored[:CANDIDATE_TRIES]]

    def reduce(self, design, net):
        """Map a net whose function over its cut is a constant or a single point."""
        mapping = self.mapping(design)
        if mapping[net] is not None or design.kind[net] != NODE:
            return False
        if design is self.database and any(mapping[item] is None for item in design.nodes[design.driver[net]][1]):
            return False
        found = self.local_table(design, net)
        if found is None:
            return False
        table, cut, mask = found
        if table in (0, mask):
            self.assign(design, net, 0, table & 1)
            return True
        _, patterns = table_patterns(len(cut))
        for point, pattern in zip(cut, patterns):
            if table in (pattern, pattern ^ mask):
                self.assign(design, net, point, 0 if table == pattern else 1)
                return True
        return False

    def spread(self, net):
        """Map the buffers and inverters behind a newly mapped database net."""
        database = self.database
        work = [net]
        while work:
            current = work.pop()
            for cell, _ in database.loads[current]:
                for output in database.cells.get(cell, (None, {}))[1].values():
                    if database.kind[output] == NODE and current in database.nodes[database.driver[output]][1] \
                            and self.reduce(database, output):
                        work.append(output)

    def same(self, net_a, net_b):
        """'equal', 'differ' or 'unproved' for a reference net against a database net."""
        first = self.mapping(self.reference)[net_a]
        if first is not None and first == self.mapping(self.database)[net_b]:
            return "equal"
        if self.reference.values[net_a] != self.database.values[net_b]:
            return "differ"
        verdict = self.prove(self.reference, net_a, self.database, net_b, 0, deep=True)
        return {True: "equal", False: "differ", None: "unproved"}[verdict]

    def support(self, design, net):
        cone = self.cone(design, net, lambda item: False)
        return sorted({self.points.keys[design.driver[leaf][0]] for leaf in cone[1]} - {"const"})

    def summary(self):
        return ", ".join(f"{count} {kind}" for kind, count in sorted(self.proofs.items()))


def compare_points(sweep):
    reference, database = sweep.reference, sweep.database
    result = {"equal": [], "differ": [], "unproved": [], "missing": [], "extra": []}
    for key in sorted(set(reference.compare) | set(database.compare)):
        if key not in database.compare:
            result["missing"].append(key)
        elif key not in reference.compare:
            result["extra"].append(key)
        else:
            result[sweep.same(reference.compare[key], database.compare[key])].append(key)
    return result


def glob(pattern, text):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def summarize(names, limit=6):
    """Support names grouped by register or bus, with bit ranges."""
    groups = {}
    for name in names:
        stem = re.sub(r"\$.*$", "", name.split(":", 1)[-1])
        match = re.fullmatch(r"(.*)\[(\d+)\]", stem)
        base, bit = (match.group(1), int(match.group(2))) if match else (stem, None)
        groups.setdefault(base, []).append(bit)
    parts = []
    for base, bits in groups.items():
        bits = sorted((bit for bit in bits if bit is not None), reverse=True)
        if not bits:
            parts.append(base)
            continue
        spans = []
        for bit in bits:
            if spans and spans[-1][1] == bit + 1:
                spans[-1][1] = bit
            else:
                spans.append([bit, bit])
        parts.append(base + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans) + "]")
    text = ", ".join(parts[:limit])
    return text + (f" and {len(parts) - limit} more" if len(parts) > limit else "")


# Patch

class Patch:
    def __init__(self, sweep, endpoints, new_registers, prefix):
        self.sweep = sweep
        self.reference = sweep.reference
        self.database = sweep.database
        self.endpoints = endpoints
        self.new_registers = new_registers
        self.prefix = prefix
        self.cells = []
        self.registers = []
        self.rewire = []
        self.swept = []
        self.cuts = []
        self.signal = {}
        self.net_count = 0
        self.cell_count = 0

    def new_net(self):
        self.net_count += 1
        return f"{self.prefix}_n{self.net_count:02d}"

    def new_cell(self):
        self.cell_count += 1
        return f"{self.prefix}_g{self.cell_count:02d}"

    def database_net(self, point, polarity):
        """A database net that carries the point with that polarity; gate and register outputs before buffers."""
        database = self.database
        choices = []
        for net, inverted in self.sweep.members.get(point, []):
            if inverted == polarity and not database.names[net].startswith("1'b"):
                buffered = database.through_buffer(net) is not None
                choices.append((buffered, len(database.loads[net]), database.names[net], net))
        return min(choices)[3] if choices else None

    def plan(self, inverted):
        """Reference gates to copy, and the cut nets, when the nets in inverted take an inverter."""
        reference = self.reference
        mapping = self.sweep.mapping(reference)
        copied = set()
        cut = {}
        stack = [reference.compare[key] for key in self.endpoints]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if reference.kind[net] == LEAF:
                key = self.sweep.points.keys[reference.driver[net][0]]
                if key.startswith("reg:") and key[4:] in self.new_registers:
                    cut[net] = ("register", key[4:])
                    continue
            found = mapping[net]
            if found is not None:
                direct = self.database_net(found[0], found[1])
                if direct is not None:
                    cut[net] = ("net", direct)
                    continue
                other = self.database_net(found[0], 1 - found[1])
                if other is not None and (net in inverted or reference.kind[net] != NODE):
                    cut[net] = ("inverter", other)
                    continue
            if reference.kind[net] != NODE:
                fail(f"reference net {reference.names[net]} has no equal in the database and no gate to copy")
            cell = reference.node_cells[reference.driver[net]][0]
            copied.add(cell)
            master, pins = reference.cells[cell]
            stack.extend(pins[pin] for pin in reference.library[master].inputs if pin in pins)
        return copied, cut

    def choose(self):
        """The cut with the fewest new cells, over the nets whose complement alone the database has."""
        reference = self.reference
        mapping = self.sweep.mapping(reference)
        copied, cut = self.plan(set())
        options = set()
        for cell in copied:
            master, pins = reference.cells[cell]
            for pin in reference.library[master].inputs:
                net = pins.get(pin)
                if net is None or net in cut or mapping[net] is None or reference.kind[net] != NODE:
                    continue
                if self.database_net(mapping[net][0], 1 - mapping[net][1]) is not None:
                    options.add(net)
        def cost(copied, cut):
            return len(copied) + sum(1 for item in cut.values() if item[0] == "inverter")

        best = (cost(copied, cut), copied, cut)
        trials = [set(chosen) for size in range(1, len(options) + 1)
                  for chosen in itertools.combinations(sorted(options), size)] if len(options) <= 10 else [options]
        for chosen in trials:
            trial_copied, trial_cut = self.plan(chosen)
            if cost(trial_copied, trial_cut) < best[0]:
                best = (cost(trial_copied, trial_cut), trial_copied, trial_cut)
        if options:
            taken = sum(1 for item in best[2].values() if item[0] == "inverter")
            note(f"nets whose complement alone exists: {len(options)}, taken through an inverter: {taken}")
        return best[1], best[2]

    def build(self, twins):
        reference, database = self.reference, self.database
        copied, cut = self.choose()

        # Name the new registers' outputs
        for name in sorted(self.new_registers):
            master, pins = reference.cells[name]
            outputs = {pin: self.new_net() for pin in reference.library[master].outputs if pin in pins}
            for pin, net_name in outputs.items():
                self.signal[pins[pin]] = net_name
            self.registers.append({"name": name, "master": master, "outputs": outputs, "twin": twins[name],
                                   "data": reference.registers[name]["data"]})

        # Take the cut nets, through an inverter for a complement
        for net in sorted(cut, key=lambda item: reference.names[item]):
            kind, value = cut[net]
            if kind == "register":
                continue
            if kind == "net":
                self.signal[net] = database.names[value]
                relation = "= db"
            else:
                self.signal[net] = self.new_net()
                self.cells.append({"name": self.new_cell(), "master": INVERTER, "kind": "inverters",
                                   "pins": self.inverter_pins(database.names[value], self.signal[net])})
                relation = "= !db"
            support = self.sweep.support(reference, net)
            self.cuts.append(f"ref {reference.names[net]} {relation} {database.names[value]} "
                             f"({summarize(support)}), {len(support)} inputs")

        # Copy the gates in the reference's order
        ordered = []
        for node in reference.topo:
            cell = reference.node_cells[node][0]
            if cell in copied and cell not in ordered:
                ordered.append(cell)
        for cell in ordered:
            master, pins = reference.cells[cell]
            for pin in reference.library[master].outputs:
                if pin in pins and self.used(pins[pin], copied):
                    self.signal.setdefault(pins[pin], self.new_net())
        for cell in ordered:
            master, pins = reference.cells[cell]
            library = reference.library[master]
            connections = {pin: self.signal[pins[pin]] for pin in library.inputs if pin in pins}
            connections.update({pin: self.signal[pins[pin]] for pin in library.outputs
                                if pin in pins and pins[pin] in self.signal})
            kind = "logic"
            through = reference.through_buffer(pins[library.outputs[0]]) if len(library.outputs) == 1 else None
            if through:
                kind = "inverters" if through[1] else "buffers"
            self.cells.append({"name": self.new_cell(), "master": master, "pins": connections, "kind": kind,
                               "copy_of": cell})

        for register in self.registers:
            register["pins"] = {"D": self.signal[register["data"]], **register["outputs"]}

    def used(self, net, copied):
        reference = self.reference
        if any(reference.compare[key] == net for key in self.endpoints):
            return True
        return any(cell in copied or cell in self.new_registers for cell, _ in reference.loads[net])

    def inverter_pins(self, source, output):
        library = self.reference.library[INVERTER]
        return {library.inputs[0]: source, library.outputs[0]: output}

    def route_endpoints(self, existing):
        """Move each existing endpoint, ahead of its hold buffers, to its new net."""
        reference, database = self.reference, self.database
        wanted = {key: self.signal[reference.compare[key]] for key in existing}
        pins = {key: self.endpoint_pin(key) for key in existing}
        target_of = {pins[key]: wanted[key] for key in existing}
        exclusive_memo = {}

        def exclusive(net):
            """The one new net that every load behind net wants, through non-inverting buffers, or None."""
            if net in exclusive_memo:
                return exclusive_memo[net]
            exclusive_memo[net] = None
            targets = set()
            for cell, pin in database.loads[net]:
                if (cell, pin) in target_of:
                    targets.add(target_of[(cell, pin)])
                    continue
                if cell not in database.cells:
                    return None
                master, cell_pins = database.cells[cell]
                outputs = [cell_pins[item] for item in database.library[master].outputs if item in cell_pins]
                if len(outputs) != 1 or database.through_buffer(outputs[0]) not in ((net, 0),):
                    return None
                targets.add(exclusive(outputs[0]))
            if None in targets or len(targets) != 1 or net in database.outputs:
                return None
            exclusive_memo[net] = targets.pop()
            return exclusive_memo[net]

        moves = {}
        for key in sorted(existing):
            instance, pin = pins[key]
            net = database.cells[instance][1][pin]
            while True:
                through = database.through_buffer(net)
                if not through or through[1] or exclusive(net) != wanted[key]:
                    break
                buffer_cell = database.node_cells[database.driver[net]][0]
                instance, pin = buffer_cell, database.library[database.cells[buffer_cell][0]].inputs[0]
                net = through[0]
            moves.setdefault((instance, pin), (net, wanted[key], []))[2].append(key)
        for (instance, pin), (net, new_net, keys) in sorted(moves.items()):
            self.rewire.append({"instance": instance, "pin": pin, "old_net": database.names[net], "new_net": new_net})
            feeds = ", ".join(key.split(":", 1)[1].replace("/", " ") for key in keys)
            note(f"rewire: {instance} {pin} from {database.names[net]} to {new_net} (feeding {feeds})")
        self.sweep_cells(moves)

    def endpoint_pin(self, key):
        kind, rest = key.split(":", 1)
        if kind == "reg":
            return rest, self.database.registers[rest]["data_pin"]
        if kind in ("mem", "gate"):
            return tuple(rest.split("/", 1))
        fail(f"endpoint {key} is an output port, which the patch cannot move")

    def sweep_cells(self, moves):
        """Remove each old gate left without a load, and every cell whose only loads were removed."""
        database = self.database
        read = {net for cell in self.cells for pin, net in cell["pins"].items()
                if pin in self.reference.library[cell["master"]].inputs}
        read |= {register["pins"]["D"] for register in self.registers}
        loads = {}

        def current(net):
            if net not in loads:
                loads[net] = list(database.loads[net])
            return loads[net]

        lost = collections.defaultdict(list)
        for (instance, pin), (net, _, keys) in sorted(moves.items()):
            current(net).remove((instance, pin))
            endpoint = keys[0].split(":", 1)[1].replace("/", " ")
            lost[net].append(endpoint if endpoint == f"{instance} {pin}" else f"{instance} {pin} ({endpoint})")
        work = [(net, ("lost its only load, " if len(names) == 1 else "lost its loads, ") + ", ".join(names))
                for net, names in lost.items()]
        removed = {}
        swept_loads = collections.defaultdict(list)
        while work:
            net, reason = work.pop(0)
            if current(net) or net in database.outputs or database.kind[net] != NODE:
                continue
            cell = database.node_cells[database.driver[net]][0]
            master, pins = database.cells[cell]
            outputs = [pins[pin] for pin in database.library[master].outputs if pin in pins]
            if cell in removed or any(current(item) or database.names[item] in read for item in outputs):
                continue
            removed[cell] = (master, reason)
            for pin in database.library[master].inputs:
                if pin in pins:
                    source = pins[pin]
                    current(source).remove((cell, pin))
                    swept_loads[source].append(cell)
                    if not current(source):
                        names = sorted(set(swept_loads[source]))
                        work.append((source, f"its only load{'s' if len(names) > 1 else ''} "
                                             f"{'were' if len(names) > 1 else 'was'} swept ({', '.join(names)})"))
        for cell, (master, reason) in removed.items():
            self.swept.append({"name": cell, "master": master, "reason": reason})


def apply_patch(netlist, patch, database, library):
    """Copy of the database netlist with the patch in place."""
    patched = Netlist(netlist.path + " (patched)")
    patched.top = netlist.top
    patched.ports = netlist.ports
    patched.widths = netlist.widths
    patched.aliases = list(netlist.aliases)
    removed = {cell["name"] for cell in patch["swept"]}
    moves = collections.defaultdict(list)
    for move in patch["rewire"]:
        moves[move["instance"]].append(move)
    for master, name, connections in netlist.instances:
        if name in removed:
            continue
        connections = {pin: list(nets) for pin, nets in connections.items()}
        for move in moves.get(name, []):
            pin = move["pin"]
            base = pin.split("[")[0]
            bus, position = (pin, 0) if pin in connections else (base, library[master].buses[base].index(pin))
            if connections[bus][position] != move["old_net"]:
                fail(f"{name} {pin} is not on {move['old_net']}")
            connections[bus][position] = move["new_net"]
        patched.instances.append([master, name, connections])
    for cell in patch["cells"]:
        patched.instances.append([cell["master"], cell["name"], {pin: [net] for pin, net in cell["pins"].items()}])
    for register in patch["registers"]:
        connections = {pin: [net] for pin, net in register["pins"].items()}
        connections["CLK"] = [database.names[database.registers[register["twin"]]["clock"]]]
        patched.instances.append([register["master"], register["name"], connections])
    return patched


# Twins for the new registers' clocks

def enable_signature(sweep, design, name):
    """Patterns in which the register loads, that is, its next state is not its own value."""
    register = design.registers[name]
    cone = sweep.cone(design, register["data"], lambda item: False)
    mask = sweep.points.mask
    values = list(sweep.points.patterns)
    results = []
    for held in (0, mask):
        values[register["variable"]] = held
        results.append(sweep.evaluate(design, cone, values, mask, full=True)[register["data"]])
    return results[0] | (results[1] ^ mask)


def choose_twins(sweep, new_registers, rules):
    reference, database = sweep.reference, sweep.database
    bases = {}
    for name in database.registers:
        bases.setdefault(re.sub(r"\$.*$", "", name), name)
    twins = {}
    for name in sorted(new_registers):
        root = reference.clock_root(reference.registers[name]["clock"])
        base = re.sub(r"\$.*$", "", name)
        twin = None
        for old, new in rules:
            if old in base and base.replace(old, new) in bases:
                twin = bases[base.replace(old, new)]
                reason = f"named by the rule {old} -> {new}"
                break
        if twin is None:
            twin, reason = enable_twin(sweep, name, root)
        twin_root = database.clock_root(database.registers[twin]["clock"])
        if twin_root != root:
            fail(f"twin {twin} of {name} is clocked from {twin_root[1]}, the reference register from {root[1]}")
        note(f"twin: {name} takes the clock net {database.names[database.registers[twin]['clock']]} of {twin} "
             f"({reason}; clock from {root[0]} {root[1]})")
        twins[name] = twin
    return twins


def enable_twin(sweep, name, root):
    """First register of the same module on the same ungated clock that loads when the new one does."""
    reference, database = sweep.reference, sweep.database
    module = re.sub(r"\$.*$", "", name).rsplit(".", 1)[0]
    if root[0] != "port":
        fail(f"{name} is clocked from {root[0]} {root[1]}, and its twin must come from a rule")
    wanted = enable_signature(sweep, reference, name)
    candidates = [other for other in sorted(database.registers)
                  if other.startswith(module + ".") and database.clock_root(database.registers[other]["clock"]) == root
                  and enable_signature(sweep, database, other) == wanted]
    if not candidates:
        fail(f"no register of {module} on an ungated clock loads when {name} does")
    return candidates[0], (f"registers of {module} on an ungated clock that load exactly when it does, by "
                           f"simulation: {', '.join(candidates[:4])}" + (" ..." if len(candidates) > 4 else ""))


# Flow

def deepen(sweep, endpoints):
    """Look harder for database equals of the nets in the endpoints' cones, with z3 on the whole cones."""
    reference, database = sweep.reference, sweep.database
    mapping = sweep.mapping(reference)
    database_map = sweep.mapping(database)
    mask = sweep.points.mask
    classes = collections.defaultdict(list)
    for node in database.topo:
        net = database.nodes[node][2]
        value = database.values[net]
        classes[value ^ mask if value & 1 else value].append(net)
    cone_nets = set()
    for key in endpoints:
        order, _ = sweep.cone(reference, reference.compare[key], lambda item: False)
        cone_nets.update(reference.nodes[node][2] for node in order)
    found = 0
    for node in reference.topo:
        net = reference.nodes[node][2]
        value = reference.values[net]
        if net not in cone_nets or mapping[net] is not None or value in (0, mask):
            continue
        for candidate in classes.get(value ^ mask if value & 1 else value, [])[:CANDIDATE_TRIES]:
            polarity = (value ^ database.values[candidate]) & 1
            if not sweep.prove(reference, net, database, candidate, polarity, deep=True):
                continue
            if database_map[candidate] is not None:
                point, inverted = database_map[candidate]
                mapping[net] = (point, inverted ^ polarity)
            else:
                mapping[net] = (sweep.points.net_point(net), 0)
                sweep.assign(database, candidate, mapping[net][0], polarity)
            found += 1
            break
    note(f"{len(cone_nets)} gate outputs in the endpoints' cones; {found} more proven equal with z3")


def compare(reference_netlist, database_netlist, library, args, seed, label):
    points = Points(seed)
    reference = Design(reference_netlist, library, points, args.constants, args.unchecked_output, "reference")
    database = Design(database_netlist, library, points, args.constants, args.unchecked_output, label)
    for design in (reference, database):
        note(f"{design.label}: {len(design.cells)} cells, {len(design.nodes)} gate outputs, "
             f"{len(design.registers)} registers, {len(design.macros)} macros, {len(design.compare)} compare points")
    sweep = Sweep(reference, database, points)
    sweep.run()

    # Check that functional mode holds every scan enable at 0
    held = [name for name, net in database.scan_enables if sweep.mapping(database)[net] != (0, 0)]
    if held:
        fail(f"{len(held)} scan enables are not 0 in functional mode, {held[0]} among them")
    note(f"{len(database.scan_enables)} scan enables proven 0 with {', '.join(args.constant)}")

    # Check that every register keeps its clock source
    moved = [name for name in reference.registers if name in database.registers
             and reference.clock_root(reference.registers[name]["clock"])
             != database.clock_root(database.registers[name]["clock"])]
    if moved:
        fail(f"{len(moved)} registers have another clock source than in the reference, {moved[0]} among them")
    note(f"{sum(1 for name in reference.registers if name in database.registers)} registers on the same clock "
         f"source as in the reference")

    result = compare_points(sweep)
    say(f"{label} compare points: {len(result['equal'])} equal, {len(result['differ'])} differ, "
        f"{len(result['unproved'])} unproved, {len(result['missing'])} only in the reference, "
        f"{len(result['extra'])} only in the {label} ({elapsed()})")
    if sweep.proofs:
        note(f"proofs: {sweep.summary()}")
    return sweep, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="gate netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--out", required=True, help="patch for the layout stage (JSON)")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cells and nets")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="compare points the ECO may change (* matches any text)")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"], help="inputs held in functional mode")
    parser.add_argument("--unchecked-output", nargs="*", default=["scan_out"],
                        help="outputs left out of the comparison (the scan chain's, 0 in the reference)")
    parser.add_argument("--twin-rule", nargs="*", default=[],
                        help="OLD=NEW: a new register takes the clock net of the register named with NEW for OLD")
    parser.add_argument("--seed", default="1", help="seed of the simulation patterns")
    args = parser.parse_args()
    args.constants = {pair.split("=")[0]: int(pair.split("=")[1]) for pair in args.constant}

    # Read the netlists and the cells they use
    say(f"reading {args.reference}")
    reference_netlist = read_verilog(args.reference)
    say(f"reading {args.database} ({elapsed()})")
    database_netlist = read_verilog(args.database)
    masters = {master for netlist in (reference_netlist, database_netlist) for master, _, _ in netlist.instances}
    masters.add(INVERTER)
    say(f"reading {len(args.liberty)} Liberty files for {len(masters)} cells ({elapsed()})")
    library = read_liberty(args.liberty, masters)
    if INVERTER not in library:
        fail(f"no Liberty file describes {INVERTER}")
    unchecked = [port for port in args.unchecked_output if port in database_netlist.ports]
    if unchecked:
        note(f"outputs not compared: {', '.join(unchecked)}")

    # Compare every compare point by function
    sweep, result = compare(reference_netlist, database_netlist, library, args, args.seed, "database")
    for kind in ("differ", "unproved", "missing", "extra"):
        for key in result[kind]:
            note(f"{kind}: {key}")
    endpoints = result["differ"] + result["missing"]
    unexpected = [key for key in endpoints if not any(glob(pattern, key) for pattern in args.expect)]
    for key in unexpected:
        note(f"unexpected change: {key}")
    if unexpected or result["unproved"] or result["extra"]:
        fail(f"{len(unexpected)} unexpected changes, {len(result['unproved'])} unproved and {len(result['extra'])} "
             f"database-only compare points; the ECO must change no other function")
    if not endpoints:
        say("nothing to patch: every compare point of the database equals the reference")
        SOLVER.close()
        sys.exit(1)
    new_registers = {key[4:] for key in result["missing"] if key.startswith("reg:")}
    if len(new_registers) != len(result["missing"]):
        fail("the database lacks a macro or clock gate pin, which a patch of logic cannot add")

    # Cut the endpoints' cones at nets the database has
    say(f"{len(endpoints)} endpoints, {len(new_registers)} of them new registers ({elapsed()})")
    twins = choose_twins(sweep, new_registers, [tuple(rule.split("=")) for rule in args.twin_rule])
    deepen(sweep, endpoints)
    patch = Patch(sweep, endpoints, new_registers, args.prefix)
    patch.build(twins)
    for cut in patch.cuts:
        note(f"cut: {cut}")
    patch.route_endpoints([key for key in endpoints if key not in result["missing"]])
    for cell in patch.swept:
        note(f"swept: {cell['name']} ({cell['master']}): {cell['reason']}")
    for cell in patch.cells:
        note(f"cell: {cell['name']} {cell['master']} " + " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
             + f" (copy of {cell['copy_of']})" * ("copy_of" in cell))
    for register in patch.registers:
        note(f"register: {register['name']} {register['master']} "
             + " ".join(f"{pin}={net}" for pin, net in register["pins"].items()))

    kinds = collections.Counter(cell["kind"] for cell in patch.cells)
    counts = {"registers": len(patch.registers), "logic": kinds["logic"], "inverters": kinds["inverters"],
              "buffers": kinds["buffers"], "removed": len(patch.swept)}
    document = {
        "cells": [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"]} for cell in patch.cells],
        "registers": [{key: register[key] for key in ("name", "master", "pins", "twin")}
                      for register in patch.registers],
        "rewire": patch.rewire,
        "swept": patch.swept,
        "counts": counts,
    }

    # Check the patched database against the reference with fresh patterns
    say(f"checking the patched database ({elapsed()})")
    patched_netlist = apply_patch(database_netlist, document, sweep.database, library)
    _, verdict = compare(reference_netlist, patched_netlist, library, args, args.seed + "-check", "patched")
    SOLVER.close()
    wrong = [(kind, key) for kind in ("differ", "unproved", "missing", "extra") for key in verdict[kind]]
    for kind, key in wrong:
        note(f"patched {kind}: {key}")
    if wrong:
        fail(f"the patched database differs from the reference at {len(wrong)} compare points")

    with open(args.out, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")
    say(f"wrote {args.out}")
    added = sum(counts[kind] for kind in ("registers", "logic", "inverters", "buffers"))
    say(f"{len(endpoints)} endpoints, {added} cells added ({counts['registers']} registers, {counts['logic']} logic, "
        f"{counts['inverters']} inverters, {counts['buffers']} buffers), {counts['removed']} swept, "
        f"all compare points equal ({elapsed()})")


if __name__ == "__main__":
    main()
