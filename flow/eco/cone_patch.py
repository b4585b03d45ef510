#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesized one.

Both netlists are simulated with the same random values on every primary
input, register and macro output, keyed by name, so that a net of the new
netlist and a net of the routed one carry equal signatures when they compute
the same function of the registers. Every register input, macro input and
output port whose driving net differs is a changed sink. Its new cone is copied
gate by gate from the resynthesized netlist until it reaches nets that the
routed netlist already has, and the routed gates left without loads are
removed. The result is an OpenROAD Tcl script and a report.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

import numpy
from collections import defaultdict

WIDTH = 65536
UNIFORM_PASSES = 2
FOCUSED_PASSES = 4
MUTATION = 0.1
pass_number = 0
focus = None
seeded_cache = {}
MASK = (1 << WIDTH) - 1


def fail(text):
    print(f"cone_patch: {text}", file=sys.stderr)
    sys.exit(1)


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        direction = None
        function = None
        with open_text(path) as handle:
            text = handle.read()
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            elif cell is not None:
                match = re.match(r'(?:bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                if match and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                    function = None
                match = re.match(r'(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', stripped)
                if match:
                    cell.state = (match.group(2), match.group(3))
                match = re.match(r'(next_state|data_in)\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell.next_state = match.group(2)
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        function = match.group(1)
            opened = line.count("{")
            closed = line.count("}")
            depth += opened - closed
            if pin is not None and depth <= pin_depth:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= 1:
                cell = None
    return cells


# Boolean functions of Liberty, evaluated on bit vectors

def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&|+^']|\S", text)
    return tokens


def compile_function(text):
    tokens = tokenize(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        if len(terms) == 1:
            return terms[0]
        return ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        if len(terms) == 1:
            return terms[0]
        return ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        if len(terms) == 1:
            return terms[0]
        return ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        else:
            token = take()
            if token == "0":
                node = ("const", 0)
            elif token == "1":
                node = ("const", MASK)
            else:
                node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        fail(f"unread function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    if kind == "and":
        result = MASK
        for term in tree[1]:
            result &= evaluate(term, values)
        return result
    if kind == "or":
        result = 0
        for term in tree[1]:
            result |= evaluate(term, values)
        return result
    result = 0
    for term in tree[1]:
        result ^= evaluate(term, values)
    return result


def variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    elif tree[0] == "not":
        variables(tree[1], found)
    return found


# Structural Verilog

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_verilog(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)
    netlist = Netlist()
    header_end = body.index(";")
    statements = split_statements(body[header_end + 1:])
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            names = [clean(name) for name in re.split(r"\s*,\s*", declaration.group(5).strip()) if name.strip()]
            for name in names:
                if declaration.group(2):
                    netlist.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind in ("input", "output", "inout"):
                    netlist.ports[name] = kind
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if assign:
            left = expand(netlist, assign.group(1))
            right = expand(netlist, assign.group(2))
            if len(left) != len(right):
                fail(f"{path}: assign widths differ: {statement[:120]}")
            netlist.assigns.extend(zip(left, right))
            continue
        instance = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if instance:
            cell = clean(instance.group(1))
            name = clean(instance.group(2))
            pins = {}
            for pin_match in re.finditer(r"\.(" + IDENT + r")\s*\(", instance.group(3)):
                start = pin_match.end()
                level = 1
                index = start
                while level:
                    character = instance.group(3)[index]
                    if character == "(":
                        level += 1
                    elif character == ")":
                        level -= 1
                    index += 1
                expression = instance.group(3)[start:index - 1].strip()
                pins[clean(pin_match.group(1))] = expression
            netlist.instances.append((cell, name, pins))
            continue
        fail(f"{path}: unread statement: {statement[:160]}")
    return netlist


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def bit_names(netlist, name):
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expand(netlist, expression):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_concat(inner):
            bits.extend(expand(netlist, part))
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["const:x"] * width
        value = int(digits, base)
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    select = re.match(r"(" + IDENT + r")\s*\[\s*(\d+)\s*\]$", expression)
    if select and not expression.startswith("\\"):
        return [f"{clean(select.group(1))}[{select.group(2)}]"]
    part = re.match(r"(" + IDENT + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
    if part and not expression.startswith("\\"):
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{clean(part.group(1))}[{bit}]" for bit in range(high, low + step, step)]
    return bit_names(netlist, clean(expression))


def split_concat(text):
    parts = []
    level = 0
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if character == "{":
            level += 1
        elif character == "}":
            level -= 1
        if character == "," and level == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# Netlist model for simulation

class Design:
    """Bit-level graph: gates, sources and sinks."""

    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.pin_nets = {}
        self.sources = {}
        self.sinks = {}
        self.state_instances = {}
        self.macro_instances = set()
        self.held_pins = {}
        unknown = set()
        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            bits = {}
            for pin, expression in pins.items():
                pin_bits = expand(netlist, expression)
                if len(pin_bits) == 1:
                    bits[pin] = pin_bits[0]
                else:
                    width = len(pin_bits)
                    for index, net in enumerate(pin_bits):
                        bits[f"{pin}[{width - 1 - index}]"] = net
            if cell is None:
                if bits:
                    unknown.add(cell_name)
                continue
            self.pin_nets[name] = bits
            if not bits:
                continue
            kind = "gate"
            if cell.state or cell.clock_gate:
                kind = "state"
            elif any(function is None for function in cell.outputs.values()):
                kind = "macro"
            for pin, net in bits.items():
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net.startswith("const:"):
                        continue
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind != "gate":
                for pin, net in bits.items():
                    base = pin.split("[")[0]
                    if pin not in cell.outputs and base not in cell.outputs:
                        self.held_pins[f"{name}/{pin}"] = net
            if kind == "gate":
                trees = {pin: compile_function(function) for pin, function in cell.outputs.items()}
                self.gates[name] = (cell_name, trees)
            elif kind == "state":
                self.state_instances[name] = cell_name
                clock_pins = clock_inputs(cell)
                for pin, net in bits.items():
                    if pin in cell.outputs:
                        self.sources[net] = ("state", name, pin)
                    elif pin not in clock_pins:
                        self.sinks[f"reg:{name}/{pin}"] = net
            else:
                self.macro_instances.add(name)
                for pin, net in bits.items():
                    base = pin.split("[")[0]
                    if pin in cell.outputs or base in cell.outputs:
                        self.sources[net] = ("macro", name, pin)
                    elif not is_clock_pin(pin):
                        self.sinks[f"macro:{name}/{pin}"] = net
        if unknown:
            fail(f"{label}: cells without a Liberty view: {' '.join(sorted(unknown))}")
        for name, kind in netlist.ports.items():
            for bit in bit_names(netlist, name):
                if kind == "input":
                    if bit in self.driver:
                        fail(f"{label}: input {bit} is driven inside")
                    self.driver[bit] = ("port", bit)
                    self.sources[bit] = ("port", bit, None)
                elif kind == "output":
                    self.sinks[f"port:{bit}"] = bit
        for left, right in netlist.assigns:
            if left in self.driver and self.driver[left][0] != "port":
                fail(f"{label}: assign to a driven net {left}")
            self.driver.setdefault(left, ("assign", right))
            self.loads[right].append(("assign", left))

    def values(self, random_values):
        value = {}
        for net, source in self.sources.items():
            value[net] = random_values(source, self)
        order = self.topological_order()
        for name in order:
            cell_name, trees = self.gates[name]
            bits = self.pin_nets[name]
            inputs = {}
            for pin, net in bits.items():
                if pin not in trees:
                    inputs[pin] = self.net_value(net, value)
            for pin, tree in trees.items():
                if pin in bits:
                    value[bits[pin]] = evaluate(tree, inputs)
        for left, right in self.netlist.assigns:
            value[left] = self.net_value(right, value)
        return value

    def net_value(self, net, value):
        if net == "const:0":
            return 0
        if net == "const:1":
            return MASK
        if net == "const:x":
            return 0
        if net not in value:
            driver = self.driver.get(net)
            if driver and driver[0] == "assign":
                return self.net_value(driver[1], value)
            value[net] = seeded(f"floating:{self.label}:{net}")
        return value[net]

    def topological_order(self):
        state = {}
        order = []
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell_name, trees = self.gates[name]
                for pin, net in self.pin_nets[name].items():
                    if pin in trees:
                        continue
                    driver = self.net_driver_gate(net)
                    if driver is not None:
                        if state.get(driver) == 1:
                            fail(f"{self.label}: combinational loop through {driver}")
                        if state.get(driver) is None:
                            stack.append((driver, False))
        return order

    def net_driver_gate(self, net):
        driver = self.driver.get(net)
        while driver and driver[0] == "assign":
            driver = self.driver.get(driver[1])
        if driver and driver[0] in self.gates:
            return driver[0]
        return None


def clock_inputs(cell):
    return {pin for pin in cell.inputs if is_clock_pin(pin)}


def is_clock_pin(pin):
    return pin.upper() in ("CLK", "CK", "GCLK", "CLKIN") or pin.lower() == "clk"


def uniform(key, number):
    digest = hashlib.sha256(f"{number}:{key}".encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def seeded(key):
    """A source's patterns in this pass. A focused pass starts each pattern
    from one of the first pass's patterns in which the netlists differed and
    draws a tenth of the values afresh, so that a difference which needs a
    rare condition besides (one entry of 256, say) is met many times."""
    if focus is None:
        return uniform(key, pass_number)
    if key in seeded_cache:
        return seeded_cache[key]
    first = uniform(key, 0)
    bits = numpy.unpackbits(numpy.frombuffer(first.to_bytes(WIDTH // 8, "little"), dtype=numpy.uint8), bitorder="little")
    generator = numpy.random.default_rng(int.from_bytes(hashlib.sha256(f"{pass_number}:{key}".encode()).digest()[:8], "little"))
    fresh = generator.integers(0, 2, WIDTH, dtype=numpy.uint8)
    drawn = generator.random(WIDTH) < MUTATION
    result = numpy.where(drawn, fresh, bits[focus]).astype(numpy.uint8)
    value = int.from_bytes(numpy.packbits(result, bitorder="little").tobytes(), "little")
    seeded_cache[key] = value
    return value


def state_polarity(cell, cells_cache={}):
    """True when the first state variable holds the value at D."""
    if cell.name in cells_cache:
        return cells_cache[cell.name]
    result = True
    if cell.next_state:
        tree = compile_function(cell.next_state)
        names = variables(tree, set())
        data = "D" if "D" in names else sorted(names)[0] if names else None
        if data:
            probe = {name: 0 for name in names}
            probe[data] = MASK
            high = evaluate(tree, probe)
            result = bool(high & 1)
    cells_cache[cell.name] = result
    return result


def set_focus(number, difference):
    global focus
    seeded_cache.clear()
    focus = None
    if number < UNIFORM_PASSES or difference == 0:
        return
    bits = numpy.unpackbits(numpy.frombuffer(difference.to_bytes(WIDTH // 8, "little"), dtype=numpy.uint8), bitorder="little")
    positions = numpy.nonzero(bits)[0]
    generator = numpy.random.default_rng(number)
    focus = generator.choice(positions, WIDTH)


def register_key(name):
    return name


def make_random(held):
    def random_values(source, design):
        kind, name, pin = source
        if kind == "port":
            if name in held:
                return MASK if held[name] else 0
            return seeded(f"port:{name}")
        if kind == "macro":
            return seeded(f"macro:{name}/{pin}")
        cell = design.cells[design.state_instances[name]]
        if cell.clock_gate:
            return seeded(f"gate:{name}/{pin}")
        register = seeded(f"reg:{register_key(name)}")
        function = cell.outputs.get(pin)
        if not function or not cell.state:
            return register
        first, second = cell.state
        stored = register if state_polarity(cell) else ~register & MASK
        values = {first: stored, second: ~stored & MASK}
        return evaluate(compile_function(function), values)
    return random_values


# DEF placement of the routed design

def read_def_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


# Patch

def patched_design(base, rewired_pins, added, cells, label):
    """A copy of the base design with some pins moved to other nets and gates added."""
    design = Design.__new__(Design)
    design.label = label
    design.netlist = base.netlist
    design.cells = cells
    design.driver = dict(base.driver)
    design.loads = base.loads
    design.gates = dict(base.gates)
    design.pin_nets = dict(base.pin_nets)
    design.sources = base.sources
    design.sinks = dict(base.sinks)
    design.state_instances = base.state_instances
    design.macro_instances = base.macro_instances
    design.held_pins = dict(base.held_pins)
    for (name, pin), net in rewired_pins.items():
        bits = dict(design.pin_nets[name])
        bits[pin] = net
        design.pin_nets[name] = bits
        if name in base.state_instances:
            key = f"reg:{name}/{pin}"
        else:
            key = f"macro:{name}/{pin}"
        if key in design.sinks:
            design.sinks[key] = net
        if f"{name}/{pin}" in design.held_pins:
            design.held_pins[f"{name}/{pin}"] = net
    for cell_name, name, bits in added:
        cell = cells[cell_name]
        trees = {pin: compile_function(function) for pin, function in cell.outputs.items()}
        design.gates[name] = (cell_name, trees)
        design.pin_nets[name] = dict(bits)
        for pin in trees:
            if pin in bits:
                design.driver[bits[pin]] = (name, pin)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="sinks left out, such as port:scan_out*")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=5000)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    random_values = make_random(held)
    global pass_number

    routed = Design(read_verilog(arguments.routed, arguments.top), cells, "routed")
    new = Design(read_verilog(arguments.new, arguments.top), cells, "new")
    compared = [key for key in sorted(set(routed.sinks) & set(new.sinks))
                if not any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore)]
    routed_registers = set(routed.state_instances)
    missing_registers = sorted(set(new.state_instances) - routed_registers)
    only_routed = sorted(set(routed.sinks) - set(new.sinks))
    only_new = [key for key in sorted(set(new.sinks) - set(routed.sinks))
                if not key.startswith("reg:") or key.split("/")[0][4:] in routed_registers]
    if missing_registers:
        fail(f"registers of the new netlist not in the routed one: {' '.join(missing_registers[:20])}")
    if only_new:
        fail(f"sinks of the new netlist not in the routed one: {' '.join(only_new[:20])}")
    locations = read_def_locations(arguments.routed_def)
    all_passes = range(UNIFORM_PASSES + FOCUSED_PASSES)

    # The first pass finds the patterns in which the netlists differ, which
    # the focused passes then start from.
    set_focus(0, 0)
    pass_number = 0
    routed_first = routed.values(random_values)
    new_first = new.values(random_values)
    difference = 0
    for key in compared:
        difference |= routed.net_value(routed.sinks[key], routed_first) ^ new.net_value(new.sinks[key], new_first)
    if difference == 0:
        fail("the netlists do not differ at any compared sink in the first pass")

    def signatures(design):
        """Digest of each net over every pass, constant flags, and the compared sinks that differ from new."""
        digests = {}
        constant = {}
        differing = set()
        for number in all_passes:
            set_focus(number, difference)
            pass_number_set(number)
            values = design.values(random_values)
            new_values = new.values(random_values) if design is not new else values
            for key in compared:
                if design.net_value(design.sinks[key], values) != new.net_value(new.sinks[key], new_values):
                    differing.add(key)
            for net, value in values.items():
                digests[net] = hashlib.blake2b(digests.get(net, b"") + value.to_bytes(WIDTH // 8, "little"),
                                               digest_size=16).digest()
                constant[net] = constant.get(net, True) and value in (0, MASK)
        return digests, constant, differing

    new_digest, new_constant, unused = signatures(new)
    routed_digest, routed_constant, first_differing = signatures(routed)
    if not first_differing:
        fail("no compared sink differs")

    # Rewiring points
    # Where the change alters one signal that the routed netlist already
    # computes (the ingress's table allocation, say), that net's loads are
    # moved to the new signal, so that the registers it feeds need no new
    # cones. A routed net is the old form of a new net when the two agree on
    # every first-pass pattern in which no compared sink differs and disagree
    # on some other. A candidate is kept only when it lowers the number of
    # differing sinks and makes no other sink differ.
    outside = ~difference & MASK
    by_outside = defaultdict(list)
    for net, value in routed_first.items():
        if value in (0, MASK):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] not in routed.gates:
            continue
        by_outside[value & outside].append(net)
    by_digest = defaultdict(list)
    for net, digest in routed_digest.items():
        driver = routed.driver.get(net)
        if routed_constant[net] or driver is None or driver[0] == "assign":
            continue
        by_digest[digest].append(net)

    def new_cone_unmatched(keys, digest_map):
        found = []
        seen = set()
        stack = [new.sinks[key] for key in keys]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if not new_constant.get(net, True) and new_digest.get(net) in digest_map:
                continue
            driver = new.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            if driver[0] not in new.gates:
                continue
            found.append(net)
            cell_name, trees = new.gates[driver[0]]
            for pin, pin_net in new.pin_nets[driver[0]].items():
                if pin not in trees:
                    stack.append(pin_net)
        return found

    new_order = {name: index for index, name in enumerate(new.topological_order())}

    def new_rank(net):
        driver = new.driver.get(net)
        return new_order.get(driver[0], -1) if driver else -1

    rewired_pins = {}
    added = []
    copied = {}
    mapping = {}
    new_nets = {}
    order = []
    rewires = []
    load_rewires = []

    def net_location(net):
        driver = routed.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    def choose(candidates, near):
        if near is None or len(candidates) == 1:
            return sorted(candidates)[0]
        def distance(net):
            location = net_location(net)
            if location is None:
                return float("inf")
            return abs(location[0] - near[0]) + abs(location[1] - near[1])
        return min(sorted(candidates), key=distance)

    def map_net(net, near, digest_map):
        """Routed net, or net of a copied gate, that computes what the new net computes."""
        if net in ("const:0", "const:1"):
            return net
        if net in mapping:
            return mapping[net]
        if net not in new_digest:
            fail(f"new net {net} was not simulated")
        if not new_constant[net] and new_digest[net] in digest_map:
            mapping[net] = ("routed", choose(digest_map[new_digest[net]], near))
            return mapping[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        if driver[0] == "assign":
            mapping[net] = map_net(driver[1], near, digest_map)
            return mapping[net]
        if driver[0] == "port" or driver[0] not in new.gates:
            fail(f"new net {net} (from {driver}) has no match in the routed netlist")
        gate = driver[0]
        if gate not in copied:
            copied[gate] = None
            if len(copied) > arguments.max_cells:
                fail(f"more than {arguments.max_cells} cells to copy")
            cell_name, trees = new.gates[gate]
            inputs = {}
            for pin, pin_net in new.pin_nets[gate].items():
                if pin not in trees:
                    inputs[pin] = map_net(pin_net, near, digest_map)
            outputs = {pin: new.pin_nets[gate][pin] for pin in trees if pin in new.pin_nets[gate]}
            copied[gate] = (cell_name, inputs, outputs)
            order.append(gate)
            for pin, pin_net in outputs.items():
                new_nets[pin_net] = ("new", f"{arguments.prefix}net_{len(new_nets)}")
        elif copied[gate] is None:
            fail(f"combinational loop through {gate} in the new netlist")
        mapping[net] = new_nets[net]
        return mapping[net]

    def target_name(target):
        return target if target in ("const:0", "const:1") else target[1]

    def copied_instances():
        result = []
        for index, gate in enumerate(order):
            cell_name, inputs, outputs = copied[gate]
            bits = {pin: target_name(target) for pin, target in inputs.items()}
            bits.update({pin: new_nets[net][1] for pin, net in outputs.items()})
            result.append((cell_name, f"{arguments.prefix}cell_{index}", bits))
        return result

    def count_differing(design):
        set_focus(0, 0)
        pass_number_set(0)
        values = design.values(random_values)
        return {key for key in compared
                if design.net_value(design.sinks[key], values) != new.net_value(new.sinks[key], new_first)}

    current = count_differing(routed)
    tried = 0
    tried_roots = set()
    for net in sorted(new_cone_unmatched(sorted(first_differing), by_digest), key=new_rank):
        if net in mapping or not current:
            continue
        value = new.net_value(net, new_first)
        candidates = [candidate for candidate in by_outside.get(value & outside, [])
                      if routed_first[candidate] != value]
        if not candidates:
            continue
        candidate_set = set(candidates)
        roots = [candidate for candidate in candidates
                 if not any(pin_net in candidate_set
                            for pin, pin_net in routed.pin_nets[routed.driver[candidate][0]].items()
                            if pin not in routed.gates[routed.driver[candidate][0]][1])]
        if not roots or len(roots) > 8 or tuple(sorted(roots)) in tried_roots:
            continue
        tried_roots.add(tuple(sorted(roots)))
        tried += 1
        saved = (dict(copied), dict(mapping), dict(new_nets), list(order), dict(rewired_pins), list(load_rewires))
        near = net_location(roots[0])
        target = map_net(net, near, by_digest)
        own = {(f"{arguments.prefix}cell_{index}") for index in range(len(order))}
        for root in roots:
            for load, pin in routed.loads.get(root, []):
                if load == "assign":
                    continue
                rewired_pins[(load, pin)] = target_name(target)
                load_rewires.append((load, pin, root, target))
        try:
            trial = patched_design(routed, rewired_pins, copied_instances(), cells, "trial")
            after = count_differing(trial)
        except SystemExit:
            after = None
        if after is not None and len(after) < len(current) and after <= current:
            print(f"cone_patch: rewire {' '.join(roots)} to the new form of {net}: "
                  f"{len(current)} -> {len(after)} differing sinks")
            current = after
        else:
            copied, mapping, new_nets, order, rewired_pins, load_rewires = (
                dict(saved[0]), dict(saved[1]), dict(saved[2]), list(saved[3]), dict(saved[4]), list(saved[5]))
    rewired_routed = patched_design(routed, rewired_pins, copied_instances(), cells, "rewired")

    # Cones for the sinks that still differ, matched against the rewired netlist
    rewired_digest, rewired_constant, still_differing = signatures(rewired_routed)
    digest_map = defaultdict(list)
    for net, digest in rewired_digest.items():
        driver = rewired_routed.driver.get(net)
        if rewired_constant[net] or driver is None or driver[0] == "assign" or net.startswith(arguments.prefix):
            continue
        if driver[0] not in routed.gates and driver[0] not in routed.state_instances and driver[0] != "port" \
                and driver[0] not in routed.macro_instances:
            continue
        digest_map[digest].append(net)
    mapping = {net: target for net, target in mapping.items()}
    for key in sorted(still_differing):
        name = key.split(":", 1)[1].rsplit("/", 1)[0]
        target = map_net(new.sinks[key], locations.get(name), digest_map)
        rewires.append((key, target))
        if key.startswith("port:"):
            continue
        instance, pin = key.split(":", 1)[1].rsplit("/", 1)
        rewired_pins[(instance, pin)] = target_name(target)
    final = patched_design(routed, rewired_pins, copied_instances(), cells, "final")
    final_digest, final_constant, final_differing = signatures(final)
    port_rewires = {key: target for key, target in rewires if key.startswith("port:")}
    if port_rewires:
        fail(f"output ports would need new drivers: {' '.join(sorted(port_rewires)[:10])}")
    if final_differing:
        fail(f"patched sinks still differ: {' '.join(sorted(final_differing)[:10])}")

    # Routed gates left without a path to any register, macro or port
    kept = set()
    stack = list(final.held_pins.values())
    stack.extend(final.sinks[key] for key in final.sinks if key.startswith("port:"))
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = final.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        if driver[0] in final.gates and driver[0] not in kept:
            kept.add(driver[0])
            cell_name, trees = final.gates[driver[0]]
            for pin, pin_net in final.pin_nets[driver[0]].items():
                if pin not in trees:
                    stack.append(pin_net)
    removed = sorted(gate for gate in routed.gates
                     if gate not in kept and not routed.gates[gate][0].startswith("TIE"))

    pin_moves = [(instance, pin, target) for (instance, pin), target in sorted(rewired_pins.items())]
    write_tcl(arguments, routed, copied, order, new_nets, pin_moves, removed)
    with open(arguments.report, "w") as report:
        report.write(f"signatures: {UNIFORM_PASSES} uniform and {FOCUSED_PASSES} focused passes of {WIDTH} random patterns\n")
        report.write(f"routed netlist: {len(routed.gates)} gates, {len(routed.state_instances)} registers and clock gates, {len(routed.macro_instances)} macros\n")
        report.write(f"new netlist: {len(new.gates)} gates, {len(new.state_instances)} registers and clock gates, {len(new.macro_instances)} macros\n")
        report.write(f"sinks compared: {len(compared)}; only in the routed netlist (scan and repair): {len(only_routed)}\n")
        report.write(f"sinks that differ before the patch: {len(first_differing)}\n")
        report.write(f"rewiring points tried: {tried}; loads moved: {len(load_rewires)}\n")
        for load, pin, root, target in load_rewires:
            report.write(f"  move {load}/{pin} from {root} to {target_name(target)}\n")
        report.write(f"sinks fed from new cones: {len(rewires)}\n")
        for key, target in rewires:
            report.write(f"  feed {key} from {target_name(target)}\n")
        report.write(f"cells added: {len(order)}\n")
        counts = defaultdict(int)
        for gate in order:
            counts[copied[gate][0]] += 1
        for cell_name in sorted(counts):
            report.write(f"  add {counts[cell_name]:4d} {cell_name}\n")
        report.write(f"cells removed: {len(removed)}\n")
        for gate in removed:
            report.write(f"  remove {gate} {routed.gates[gate][0]}\n")
        report.write("sinks that differ after the patch: 0\n")
    print(f"cone_patch: {len(first_differing)} differing sinks, {len(load_rewires)} loads moved, "
          f"{len(rewires)} sinks fed from new cones, {len(order)} cells added, {len(removed)} removed")


def pass_number_set(number):
    global pass_number
    pass_number = number



def tcl_name(name):
    return "{" + name + "}"


def write_tcl(arguments, routed, copied, order, new_nets, pin_moves, removed):
    lines = [
        "# Generated by flow/eco/cone_patch.py: functional patch of the routed netlist",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc eco_find_inst {name} {",
        "  set block [ord::get_db_block]",
        "  set inst [$block findInst $name]",
        "  if {$inst eq \"NULL\"} { set inst [$block findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
        "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "  return $inst",
        "}",
        "proc eco_iterm {name pin} {",
        "  set iterm [[eco_find_inst $name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on $name\" }",
        "  return $iterm",
        "}",
        "proc eco_routed_net {kind name pin} {",
        "  set block [ord::get_db_block]",
        "  if {$kind eq \"port\"} {",
        "    set bterm [$block findBTerm $name]",
        "    if {$bterm eq \"NULL\"} { error \"eco: no port $name\" }",
        "    return [$bterm getNet]",
        "  }",
        "  set net [[eco_iterm $name $pin] getNet]",
        "  if {$net eq \"NULL\"} { error \"eco: $name/$pin has no net\" }",
        "  return $net",
        "}",
        "set eco_new_insts {}",
        "set eco_touched_nets {}",
        "set eco_removed {}",
    ]

    def routed_net_expr(net):
        driver = routed.driver[net]
        if driver[0] == "port":
            return f"[eco_routed_net port {tcl_name(driver[1])} {{}}]"
        return f"[eco_routed_net inst {tcl_name(driver[0])} {tcl_name(driver[1])}]"

    new_names = {name for kind, name in new_nets.values()}

    def net_expr(name):
        if name in ("const:0", "const:1"):
            return f"$eco_tie({name[-1]})"
        if name in new_names:
            return f"$eco_net({name})"
        return routed_net_expr(name)

    # Routed nets are looked up by their drivers before any change
    lines.append("# routed nets used by the patch")
    routed_used = set()
    for gate in order:
        for pin, target in copied[gate][1].items():
            if target not in ("const:0", "const:1") and target[0] == "routed":
                routed_used.add(target[1])
    for instance, pin, target in pin_moves:
        if target not in new_names and target not in ("const:0", "const:1"):
            routed_used.add(target)
    routed_index = {}
    for index, net in enumerate(sorted(routed_used)):
        routed_index[net] = index
        lines.append(f"set eco_routed({index}) {routed_net_expr(net)}")
        lines.append(f"lappend eco_touched_nets $eco_routed({index})")

    def connect_expr(name):
        if name in routed_index:
            return f"$eco_routed({routed_index[name]})"
        return net_expr(name)

    lines.append("# tie cells")
    ties = set()
    for gate in order:
        for pin, target in copied[gate][1].items():
            if target in ("const:0", "const:1"):
                ties.add(target[-1])
    for instance, pin, target in pin_moves:
        if target in ("const:0", "const:1"):
            ties.add(target[-1])
    for level in sorted(ties):
        cell_name = "TIEHIx1_ASAP7_75t_R" if level == "1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if level == "1" else "L"
        lines.append(f"set eco_tie_inst [odb::dbInst_create $block [$db findMaster {cell_name}] {arguments.prefix}tie_{level}]")
        lines.append("lappend eco_new_insts $eco_tie_inst")
        lines.append(f"set eco_tie({level}) [odb::dbNet_create $block {arguments.prefix}tie_net_{level}]")
        lines.append(f"[$eco_tie_inst findITerm {pin}] connect $eco_tie({level})")
    lines.append("# new nets and cells")
    for kind, name in sorted(new_nets.values(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        lines.append(f"set eco_net({name}) [odb::dbNet_create $block {name}]")
        lines.append(f"lappend eco_touched_nets $eco_net({name})")
    for index, gate in enumerate(order):
        cell_name, inputs, outputs = copied[gate]
        lines.append(f"set eco_inst [odb::dbInst_create $block [$db findMaster {cell_name}] {arguments.prefix}cell_{index}]")
        lines.append("lappend eco_new_insts $eco_inst")
        for pin, target in sorted(inputs.items()):
            name = target if target in ("const:0", "const:1") else target[1]
            lines.append(f"[$eco_inst findITerm {pin}] connect {connect_expr(name)}")
        for pin, net in sorted(outputs.items()):
            lines.append(f"[$eco_inst findITerm {pin}] connect $eco_net({new_nets[net][1]})")
    lines.append("# moved pins")
    for instance, pin, target in pin_moves:
        lines.append(f"set eco_pin [eco_iterm {tcl_name(instance)} {tcl_name(pin)}]")
        lines.append("lappend eco_touched_nets [$eco_pin getNet]")
        lines.append("$eco_pin disconnect")
        lines.append(f"$eco_pin connect {connect_expr(target)}")
    lines.append("# dead cells")
    for gate in removed:
        lines.append(f"set eco_inst [eco_find_inst {tcl_name(gate)}]")
        lines.append("foreach eco_pin [$eco_inst getITerms] { if {[$eco_pin getNet] ne \"NULL\"} { lappend eco_touched_nets [$eco_pin getNet] } }")
        lines.append("lappend eco_removed [$eco_inst getName]")
        lines.append("odb::dbInst_destroy $eco_inst")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
