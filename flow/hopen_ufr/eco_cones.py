#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
import time
from collections import Counter
from pathlib import Path

PATTERNS = 4096
SEED = 1
PREFIX = "eco1"
SCAN_PINS = ("SE", "SI", "scan_en", "scan_in")
KIND_LABELS = (("logic", "logic"), ("flop", "flops"), ("latch", "latches"), ("gate", "clock gates"), ("macro", "macros"))
CONST0 = "1'b0"
CONST1 = "1'b1"


def fail(text):
    sys.exit(f"eco_cones: {text}")


def say(text):
    print(f"ECO cones: {text}", flush=True)


def base_pin(pin):
    return pin.split("[")[0]


# LIBERTY FUNCTIONS
# Trees are tuples: ("var", name), ("const", 0 or 1), ("not", a) and
# ("and" | "or" | "xor", a, b). Juxtaposed operands are an AND, as in
# Liberty, and ^ binds tighter than AND.
class FunctionParser:
    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|\S", text)
        self.index = 0

    def error(self):
        fail(f"{self.where}: cannot parse function \"{self.text}\"")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return None

    def take(self):
        token = self.peek()
        if token is None:
            self.error()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            self.error()
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or not (token in ("(", "!") or token[0].isalnum() or token[0] == "_"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            return ("not", self.parse_unary())
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                self.error()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            tree = ("var", token)
        else:
            self.error()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def tree_variables(tree, found=None):
    if found is None:
        found = set()
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def tree_source(tree, names):
    kind = tree[0]
    if kind == "var":
        return f"v{names.index(tree[1])}"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m ^ {tree_source(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_source(tree[1], names)} {operator} {tree_source(tree[2], names)})"


def compile_tree(tree, names):
    arguments = "".join(f", v{index}" for index in range(len(names)))
    return eval(f"lambda m{arguments}: {tree_source(tree, names)}")


# The confirmation of a difference walks the tree itself instead of the
# compiled form, so that it does not share the simulation's code.
def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    left = evaluate_tree(tree[1], values)
    right = evaluate_tree(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# LIBERTY FILES
LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f]+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)""", re.S | re.X)
CELL_START = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?([^\")\s]+)\"?[ \t]*\)[ \t]*\{", re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty_groups(text, start, end, where, allow_open):
    tokens = [match for match in LIBERTY_TOKEN.finditer(text, start, end) if match.lastgroup != "skip"]
    root = Group("root", [])
    stack = [root]
    index = 0

    def error(position):
        line = text.count("\n", 0, position) + 1
        fail(f"{where}:{line}: cannot parse Liberty statement")

    while index < len(tokens):
        token = tokens[index]
        kind = token.lastgroup
        value = token.group()
        if kind == "newline" or value == ";":
            index += 1
            continue
        if value == "}":
            stack.pop()
            index += 1
            if len(stack) == 1 and not allow_open:
                return root
            if not stack:
                error(token.start())
            continue
        if kind not in ("word", "string"):
            error(token.start())
        name = unquote(value)
        index += 1
        following = tokens[index].group() if index < len(tokens) else ""
        if following == ":":
            index += 1
            parts = []
            while index < len(tokens) and tokens[index].group() not in (";", "}", "\n"):
                parts.append(tokens[index].group())
                index += 1
            stack[-1].attributes[name] = unquote(" ".join(parts))
        elif following == "(":
            index += 1
            arguments = []
            while index < len(tokens) and tokens[index].group() != ")":
                if tokens[index].lastgroup in ("word", "string"):
                    arguments.append(unquote(tokens[index].group()))
                index += 1
            index += 1
            while index < len(tokens) and tokens[index].lastgroup == "newline":
                index += 1
            if index < len(tokens) and tokens[index].group() == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            error(token.start())
    if not allow_open:
        fail(f"{where}: Liberty group is not closed")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}          # pin -> (tree, names, compiled) or None
        self.buses = {}            # bus -> bit pins, left to right
        self.clock_pins = set()
        self.test_pins = set()
        self.state_pins = []       # ff or latch variables, as in the group
        self.state_inverted = False


def bus_bits(group, types, where):
    name = group.arguments[0]
    listed = [pin.arguments[0] for pin in group.children("pin")]
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        fail(f"{where}: bus {name} has no type")
    bus_type = types[type_name]
    first = int(bus_type.attributes["bit_from"])
    last = int(bus_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
    if listed and sorted(listed) != sorted(bits):
        fail(f"{where}: bus {name} lists pins that its type does not give")
    return bits


def make_cell(group, types, scan_pins, where):
    cell = Cell(group.arguments[0])
    where = f"{where} cell {cell.name}"
    pins = []
    for bus in group.children("bus"):
        bits = bus_bits(bus, types, where)
        cell.buses[bus.arguments[0]] = bits
        listed = {pin.arguments[0]: pin for pin in bus.children("pin")}
        for bit in bits:
            attributes = dict(bus.attributes)
            if bit in listed:
                attributes.update(listed[bit].attributes)
            pins.append((bit, attributes))
    for pin in group.children("pin"):
        for name in pin.arguments:
            pins.append((name, pin.attributes))

    functions = {}
    for name, attributes in pins:
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            functions[name] = attributes.get("function")
        elif direction != "internal":
            fail(f"{where}: pin {name} has direction {direction}, which is not handled")
        if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.add(name)
        if attributes.get("clock_gate_test_pin") == "true":
            cell.test_pins.add(name)

    flops = group.children("ff")
    latches = group.children("latch")
    if flops or latches:
        state = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        cell.state_pins = state.arguments
        data_text = state.attributes.get("next_state" if flops else "data_in")
        clock_text = state.attributes.get("clocked_on" if flops else "enable")
        if data_text is None or clock_text is None or len(state.arguments) != 2:
            fail(f"{where}: incomplete {state.kind} group")
        clock_tree = FunctionParser(clock_text, where).parse()
        cell.clock_pins |= tree_variables(clock_tree)
        cell.test_pins |= {pin for pin in cell.inputs if base_pin(pin) in scan_pins}
        data_tree = FunctionParser(data_text, where).parse()
        data_pins = tree_variables(data_tree) - cell.test_pins
        if len(data_pins) != 1:
            fail(f"{where}: {state.kind} state depends on {sorted(data_pins)}, one data pin is handled")
        values = {pin: 0 for pin in cell.test_pins}
        data_pin = data_pins.pop()
        stored = [evaluate_tree(data_tree, {**values, data_pin: bit}) for bit in (0, 1)]
        if stored not in ([0, 1], [1, 0]):
            fail(f"{where}: {state.kind} does not store its data pin with scan off")
        cell.state_inverted = stored == [1, 0]
    elif "clock_gating_integrated_cell" in group.attributes or group.children("statetable"):
        cell.kind = "gate"
    elif any(function is None for function in functions.values()):
        cell.kind = "macro"

    for name, text in functions.items():
        if cell.kind in ("gate", "macro") or text is None:
            cell.outputs[name] = None
            continue
        tree = FunctionParser(text, where).parse()
        names = sorted(tree_variables(tree))
        known = set(cell.state_pins) if cell.kind in ("flop", "latch") else set(cell.inputs)
        if not set(names) <= known:
            fail(f"{where}: output {name} depends on {sorted(set(names) - known)}")
        cell.outputs[name] = (tree, names, compile_tree(tree, names))
    return cell


def read_liberty(paths, wanted, scan_pins):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = list(CELL_START.finditer(text))
        if not starts:
            fail(f"{path}: no cell in Liberty file")
        header = parse_liberty_groups(text, 0, starts[0].start(), path, allow_open=True)
        types = {}
        for library in header.children("library"):
            for group in library.children("type"):
                types[group.arguments[0]] = group
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            root = parse_liberty_groups(text, start.start(), end, path, allow_open=False)
            cells[name] = make_cell(root.groups[0], types, scan_pins, path)
    return cells


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<constant>\d+'[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=])
  | (?P<bad>.)""", re.S | re.X)


class Instance:
    __slots__ = ("name", "master", "pins", "cell", "position")

    def __init__(self, name, master, pins, position):
        self.name = name
        self.master = master
        self.pins = pins
        self.cell = None
        self.position = position


class VerilogParser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = (match for match in VERILOG_TOKEN.finditer(self.text) if match.lastgroup != "skip")
        self.token = None
        self.advance()

    def position(self):
        return self.token.start() if self.token else len(self.text)

    def line(self, position=None):
        if position is None:
            position = self.position()
        return self.text.count("\n", 0, position) + 1

    def error(self, what):
        line = self.line()
        lines = self.text.splitlines()
        shown = lines[line - 1].strip() if line <= len(lines) else ""
        fail(f"{self.path}:{line}: cannot parse ({what}): {shown[:120]}")

    def advance(self):
        self.token = next(self.tokens, None)
        if self.token is not None and self.token.lastgroup == "bad":
            self.error("unexpected character")

    def peek(self):
        return self.token.group() if self.token else None

    def expect(self, value):
        if self.peek() != value:
            self.error(f"expected '{value}'")
        self.advance()

    def name(self):
        if self.token is None or self.token.lastgroup != "name":
            self.error("expected a name")
        value = self.token.group()
        self.advance()
        return value[1:] if value.startswith("\\") else value

    def number(self):
        if self.token is None or self.token.lastgroup != "number":
            self.error("expected a number")
        value = int(self.token.group())
        self.advance()
        return value


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}            # bit -> input or output
        self.wires = {}            # name -> bits, left to right
        self.instances = {}
        self.aliases = {}          # assigned bit -> source bit
        parser = VerilogParser(path)
        self.text = parser.text
        self.parse(parser)

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def parse(self, parser):
        parser.expect("module")
        self.module = parser.name()
        parser.expect("(")
        if parser.peek() != ")":
            parser.name()
            while parser.peek() == ",":
                parser.advance()
                parser.name()
        parser.expect(")")
        parser.expect(";")
        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword is None:
                parser.error("missing endmodule")
            if keyword in ("input", "output", "wire"):
                self.parse_declaration(parser)
            elif keyword == "inout":
                parser.error("inout ports are not handled")
            elif keyword == "assign":
                self.parse_assign(parser)
            elif parser.token.lastgroup == "name":
                self.parse_instance(parser)
            else:
                parser.error("unknown statement")
        parser.advance()
        if parser.token is not None:
            parser.error("one module is expected")
        vector_bits = {bit for name, bits in self.wires.items() if bits != [name] for bit in bits}
        for name, bits in self.wires.items():
            if bits == [name] and name in vector_bits:
                fail(f"{self.path}: net {name} is both a scalar and a bit of a vector")

    def parse_declaration(self, parser):
        keyword = parser.peek()
        parser.advance()
        bits = None
        if parser.peek() == "[":
            parser.advance()
            first = parser.number()
            parser.expect(":")
            last = parser.number()
            parser.expect("]")
            step = 1 if last >= first else -1
            bits = [index for index in range(first, last + step, step)]
        while True:
            name = parser.name()
            wire_bits = [name] if bits is None else [f"{name}[{index}]" for index in bits]
            if name in self.wires and self.wires[name] != wire_bits:
                parser.error(f"{name} declared twice with different ranges")
            self.wires[name] = wire_bits
            if keyword != "wire":
                for bit in wire_bits:
                    self.ports[bit] = keyword
            if parser.peek() != ",":
                break
            parser.advance()
        parser.expect(";")

    def parse_assign(self, parser):
        position = parser.position()
        parser.advance()
        targets = self.parse_expression(parser)
        parser.expect("=")
        sources = self.parse_expression(parser)
        parser.expect(";")
        if len(targets) != len(sources):
            fail(f"{self.where(position)}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            if target in (CONST0, CONST1) or target in self.aliases or self.ports.get(target) == "input":
                fail(f"{self.where(position)}: {target} cannot be assigned")
            self.aliases[target] = source

    def parse_instance(self, parser):
        position = parser.position()
        master = parser.name()
        name = parser.name()
        if name in self.instances:
            parser.error(f"instance {name} appears twice")
        parser.expect("(")
        pins = {}
        while parser.peek() == ".":
            parser.advance()
            pin = parser.name()
            if pin in pins:
                parser.error(f"pin {pin} connected twice")
            parser.expect("(")
            if parser.peek() != ")":
                pins[pin] = self.parse_expression(parser)
            parser.expect(")")
            if parser.peek() != ",":
                break
            parser.advance()
        parser.expect(")")
        parser.expect(";")
        self.instances[name] = Instance(name, master, pins, position)

    def parse_expression(self, parser):
        if parser.peek() == "{":
            parser.advance()
            bits = self.parse_expression(parser)
            while parser.peek() == ",":
                parser.advance()
                bits += self.parse_expression(parser)
            parser.expect("}")
            return bits
        if parser.token is not None and parser.token.lastgroup == "constant":
            width, _, digits = parser.token.group().partition("'")
            digits = digits[1:].replace("_", "")
            if not set(digits) <= {"0", "1"}:
                parser.error("unknown or floating constant")
            parser.advance()
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [CONST1 if digit == "1" else CONST0 for digit in digits]
        name = parser.name()
        if name not in self.wires:
            parser.error(f"net {name} is not declared")
        bits = self.wires[name]
        if parser.peek() != "[":
            return list(bits)
        parser.advance()
        first = parser.number()
        last = first
        if parser.peek() == ":":
            parser.advance()
            last = parser.number()
        parser.expect("]")
        step = 1 if last >= first else -1
        selected = [f"{name}[{index}]" for index in range(first, last + step, step)]
        if not set(selected) <= set(bits):
            parser.error(f"select outside {name}")
        return selected

    # CONNECTIVITY
    def connect(self, cells):
        unknown = sorted({instance.master for instance in self.instances.values() if instance.master not in cells})
        if unknown:
            fail(f"{self.path}: no Liberty cell for {', '.join(unknown)}")
        self.drivers = {}
        for instance in self.instances.values():
            cell = cells[instance.master]
            instance.cell = cell
            pins = {}
            for pin, bits in instance.pins.items():
                if pin in cell.buses:
                    names = cell.buses[pin]
                elif pin in cell.inputs or pin in cell.outputs:
                    names = [pin]
                else:
                    fail(f"{self.where(instance.position)}: {instance.master} has no pin {pin}")
                if len(names) != len(bits):
                    fail(f"{self.where(instance.position)}: {instance.name} pin {pin} has {len(bits)} bits, its cell {len(names)}")
                pins.update(zip(names, bits))
            instance.pins = {}
            for pin, bit in pins.items():
                if pin in cell.outputs:
                    if bit in (CONST0, CONST1) or bit in self.aliases or self.ports.get(bit) == "input":
                        fail(f"{self.where(instance.position)}: output {instance.name}/{pin} drives {bit}, which has another driver")
                    if bit in self.drivers:
                        other, other_pin = self.drivers[bit]
                        fail(f"{self.path}: net {bit} is driven by {other.name}/{other_pin} and {instance.name}/{pin}")
                    self.drivers[bit] = (instance, pin)
                    instance.pins[pin] = bit
                else:
                    instance.pins[pin] = self.resolve(bit)

    def resolve(self, bit):
        for _ in range(len(self.aliases) + 1):
            if bit not in self.aliases:
                return bit
            bit = self.aliases[bit]
        fail(f"{self.path}: assign loop through {bit}")

    def driver(self, bit):
        bit = self.resolve(bit)
        if bit in self.drivers:
            return self.drivers[bit]
        if bit in (CONST0, CONST1) or self.ports.get(bit) == "input":
            return None
        fail(f"{self.path}: net {bit} has no driver")

    def state_elements(self):
        return {name: instance for name, instance in self.instances.items() if instance.cell.kind != "logic"}

    def cell_counts(self):
        kinds = Counter(instance.cell.kind for instance in self.instances.values())
        kinds["total"] = len(self.instances)
        return dict(kinds)


# STATE ELEMENT MATCHING
def match_state_elements(old, new):
    old_elements = old.state_elements()
    new_elements = new.state_elements()
    matches = {}
    by_base = {}
    for name in old_elements:
        base = name.split("$")[0]
        if base:
            by_base.setdefault(base, []).append(name)
    unmatched = []
    for name in sorted(new_elements):
        if name in old_elements:
            matches[name] = name
            continue
        base = name.split("$")[0]
        candidates = [other for other in by_base.get(base, []) if other not in new_elements] if base else []
        if len(candidates) == 1:
            matches[name] = candidates[0]
        elif len(candidates) > 1:
            fail(f"{new.path}: {name} matches {len(candidates)} state elements of the old netlist: {', '.join(candidates)}")
        else:
            unmatched.append(name)
    if unmatched:
        fail(f"{new.path}: {len(unmatched)} state elements have no match in the old netlist: {', '.join(unmatched[:10])}")
    for name, old_name in matches.items():
        if new_elements[name].cell.kind != old_elements[old_name].cell.kind:
            fail(f"{name} is a {new_elements[name].cell.kind} in the new netlist and a {old_elements[old_name].cell.kind} in the old")
    counts = Counter(matches.values())
    twice = sorted(name for name, count in counts.items() if count > 1)
    if twice:
        fail(f"old state elements matched twice: {', '.join(twice[:10])}")
    removed = sorted(set(old_elements) - set(matches.values()))
    return matches, removed


# CONE EVALUATION
def fold(netlist, bits, memo, leaf, gate):
    for root in bits:
        stack = [netlist.resolve(root)]
        opened = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            driver = netlist.driver(bit)
            if driver is None or driver[0].cell.kind != "logic":
                memo[bit] = leaf(bit, driver)
                stack.pop()
                continue
            instance, pin = driver
            names = instance.cell.outputs[pin][1]
            inputs = []
            for name in names:
                if name not in instance.pins:
                    fail(f"{netlist.where(instance.position)}: input {name} of {instance.name} is not connected")
                inputs.append(instance.pins[name])
            pending = [source for source in inputs if source not in memo]
            if pending:
                if bit in opened:
                    fail(f"{netlist.path}: combinational loop through {bit}")
                opened.add(bit)
                stack.extend(pending)
                continue
            memo[bit] = gate(instance, pin, [memo[source] for source in inputs])
            opened.discard(bit)
            stack.pop()
    return memo


class Cones:
    def __init__(self, netlist, identity, patterns, seed):
        self.netlist = netlist
        self.identity = identity
        self.patterns = patterns
        self.seed = seed
        self.mask = (1 << patterns) - 1
        self.vectors = {}
        self.signatures = {}
        self.shapes = {}

    def vector(self, key):
        if key not in self.vectors:
            self.vectors[key] = random.Random(f"{self.seed}/{key}").getrandbits(self.patterns)
        return self.vectors[key]

    def leaf_key(self, bit, driver):
        if driver is None:
            bit = self.netlist.resolve(bit)
            if bit in (CONST0, CONST1):
                return ("const", bit)
            return ("port", bit)
        instance, pin = driver
        return ("pin", self.identity[instance.name], pin)

    # A flop or latch output is a function of its stored data value, so
    # that a Q output and a QN output of the same register agree.
    def leaf_value(self, bit, driver, bit_of=None):
        key = self.leaf_key(bit, driver)
        mask = 1 if bit_of is not None else self.mask
        if key[0] == "const":
            return mask if key[1] == CONST1 else 0
        instance = driver[0] if driver else None
        if instance is None or instance.cell.kind not in ("flop", "latch"):
            value = self.vector(key)
            return value if bit_of is None else (value >> bit_of) & 1
        cell = instance.cell
        stored = self.vector(("state", key[1]))
        if bit_of is not None:
            stored = (stored >> bit_of) & 1
        first = stored ^ mask if cell.state_inverted else stored
        values = {cell.state_pins[0]: first, cell.state_pins[1]: first ^ mask}
        tree, names, compiled = cell.outputs[key[2]]
        if bit_of is not None:
            return evaluate_tree(tree, values)
        return compiled(mask, *(values[name] for name in names))

    def signature(self, bit):
        def gate(instance, pin, inputs):
            return instance.cell.outputs[pin][2](self.mask, *inputs)

        return fold(self.netlist, [bit], self.signatures, self.leaf_value, gate)[self.netlist.resolve(bit)]

    def pattern_value(self, bit, pattern):
        def leaf(source, driver):
            return self.leaf_value(source, driver, pattern)

        def gate(instance, pin, inputs):
            tree, names, _ = instance.cell.outputs[pin]
            return evaluate_tree(tree, dict(zip(names, inputs)))

        return fold(self.netlist, [bit], {}, leaf, gate)[self.netlist.resolve(bit)]

    def shape(self, bit):
        def leaf(source, driver):
            return hash(self.leaf_key(source, driver))

        def gate(instance, pin, inputs):
            return hash((instance.master, pin, tuple(inputs)))

        return fold(self.netlist, [bit], self.shapes, leaf, gate)[self.netlist.resolve(bit)]


# COMPARISON POINTS
def functional_pins(instance, scan_pins):
    cell = instance.cell
    skipped = cell.clock_pins | cell.test_pins
    return [pin for pin in cell.inputs if pin not in skipped and base_pin(pin) not in scan_pins]


def comparison_points(old, new, matches, scan_pins):
    if old.ports != new.ports:
        differing = sorted(set(old.ports.items()) ^ set(new.ports.items()))
        fail(f"the netlists' ports differ: {', '.join(f'{bit} ({direction})' for bit, direction in differing[:10])}")
    points = []
    for name in sorted(matches):
        new_instance = new.instances[name]
        old_instance = old.instances[matches[name]]
        pins = set(functional_pins(new_instance, scan_pins)) | set(functional_pins(old_instance, scan_pins))
        for pin in sorted(pins):
            new_bit = new_instance.pins.get(pin)
            old_bit = old_instance.pins.get(pin)
            if new_bit is None and old_bit is None:
                continue
            if new_bit is None or old_bit is None:
                fail(f"{name}/{pin} is connected in one netlist only")
            points.append({"instance": name, "old_instance": old_instance.name, "pin": pin, "old": old_bit, "new": new_bit})
    for bit in sorted(bit for bit, direction in new.ports.items() if direction == "output"):
        points.append({"port": bit, "old": bit, "new": bit})
    return points


def point_label(point):
    if "port" in point:
        return f"output port {point['port']}"
    label = f"{point['instance']} {point['pin']}"
    if point["old_instance"] != point["instance"]:
        label += f" (old {point['old_instance']})"
    return label


# PATCH
# Tie cells are not copied, since their nets become constants of the patch.
def constant_output(driver):
    if driver is None:
        return None
    instance, pin = driver
    if instance.cell.kind != "logic" or instance.cell.outputs[pin][1]:
        return None
    return evaluate_tree(instance.cell.outputs[pin][0], {})


def build_patch(new, old, new_cones, old_cones, changed, prefix, reused):
    order = []
    seen = set()
    for point in changed:
        stack = [(new.resolve(point["new"]), False)]
        while stack:
            bit, done = stack.pop()
            driver = new.driver(bit)
            if driver is None or driver[0].cell.kind != "logic" or constant_output(driver) is not None:
                continue
            if bit in reused:
                continue
            instance = driver[0]
            if done:
                if instance.name not in seen:
                    seen.add(instance.name)
                    order.append(instance)
                continue
            if instance.name in seen:
                continue
            stack.append((bit, True))
            for pin in instance.cell.inputs:
                if pin in instance.pins:
                    stack.append((instance.pins[pin], False))

    used = {new.resolve(point["new"]) for point in changed}
    for instance in order:
        used.update(instance.pins[pin] for pin in instance.cell.inputs if pin in instance.pins)

    leaves = {}
    leaf_ids = {}
    net_ids = {}

    def reference(bit):
        bit = new.resolve(bit)
        if bit in net_ids:
            return f"net:{net_ids[bit]}"
        if bit in reused:
            key = ("net", reused[bit])
            if key not in leaf_ids:
                leaf_ids[key] = f"leaf{len(leaf_ids)}"
                leaves[leaf_ids[key]] = {"kind": "net", "name": reused[bit]}
            return f"leaf:{leaf_ids[key]}"
        driver = new.driver(bit)
        constant = constant_output(driver)
        if constant is not None:
            return f"const:{constant}"
        if driver is not None and driver[0].cell.kind == "logic":
            fail(f"internal error: {bit} is used before its driver")
        key = new_cones.leaf_key(bit, driver)
        if key[0] == "const":
            return "const:1" if key[1] == CONST1 else "const:0"
        if key not in leaf_ids:
            leaf_ids[key] = f"leaf{len(leaf_ids)}"
            if key[0] == "port":
                leaves[leaf_ids[key]] = {"kind": "port", "name": key[1]}
            else:
                check_leaf(old, old_cones, new_cones, bit, driver, key)
                leaves[leaf_ids[key]] = {"kind": "pin", "instance": key[1], "pin": key[2]}
        return f"leaf:{leaf_ids[key]}"

    cells = []
    for number, instance in enumerate(order):
        pins = {}
        for pin in instance.cell.inputs:
            if pin not in instance.pins:
                fail(f"{new.where(instance.position)}: input {pin} of {instance.name} is not connected")
            pins[pin] = reference(instance.pins[pin])
        for pin in instance.cell.outputs:
            bit = instance.pins.get(pin)
            if bit is not None and bit in used:
                net_ids[bit] = f"{prefix}_n{len(net_ids)}"
                pins[pin] = f"net:{net_ids[bit]}"
        cells.append({"name": f"{prefix}_{number}", "master": instance.master, "source": instance.name, "pins": pins})

    roots = []
    for point in changed:
        net = reference(point["new"])
        if "port" in point:
            roots.append({"port": point["port"], "net": net})
        else:
            roots.append({"instance": point["old_instance"], "pin": point["pin"], "net": net})
    return cells, leaves, roots


# REUSED NETS
# A net of the new cones whose function a net of the layout already carries
# is taken from the layout, so that logic the change leaves alone (the reset
# terms, the flops' own inverters) is not built twice. Only nets that the
# layout's netlist still has by name qualify, and constants never do.
def layout_nets(path):
    names = set()
    declaration = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
    for first, last, name in declaration.findall(Path(path).read_text()):
        name = name[1:] if name.startswith("\\") else name
        if first:
            low, high = sorted((int(first), int(last)))
            names.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            names.add(name)
    if not names:
        fail(f"{path}: no net declarations")
    return names


def reused_nets(new, old, new_cones, old_cones, changed, present):
    by_signature = {}
    for bit in sorted(old_cones.signatures):
        driver = old.driver(bit)
        # A port net is never reused: a patch cell on it would hang behind the
        # port buffer and load the parent's net, so its timing would depend on
        # the parent's load and the block's views could not be written.
        if bit not in present or bit in old.ports or driver is None or driver[0].cell.kind != "logic" \
                or constant_output(driver) is not None:
            continue
        by_signature.setdefault(old_cones.signatures[bit], bit)
    constants = {0, old_cones.mask}
    reused = {}
    for point in changed:
        new_cones.signature(point["new"])
    for bit, signature in new_cones.signatures.items():
        driver = new.driver(bit)
        if driver is None or driver[0].cell.kind != "logic" or signature in constants:
            continue
        if signature in by_signature:
            reused[bit] = by_signature[signature]
    return reused


# A leaf is taken from the old netlist's instance, so its pin must exist
# there and give the same value as in the new netlist.
def check_leaf(old, old_cones, new_cones, bit, driver, key):
    instance, pin = driver
    old_instance = old.instances[key[1]]
    if pin not in old_instance.cell.outputs:
        fail(f"leaf {instance.name}/{pin}: old cell {old_instance.master} has no output {pin}")
    new_value = new_cones.leaf_value(bit, driver)
    old_value = old_cones.leaf_value(None, (old_instance, pin))
    if new_value != old_value:
        fail(f"leaf {instance.name}/{pin}: old cell {old_instance.master} gives another value on {pin}")


# The patch is simulated on the old netlist's leaves, and every root must
# then give the new netlist's signature of its pin.
def check_patch(old, old_cones, new_cones, library, changed, cells, leaves, roots):
    mask = old_cones.mask
    values = {"const:0": 0, "const:1": mask}
    for leaf_id, leaf in leaves.items():
        if leaf["kind"] == "port":
            values[f"leaf:{leaf_id}"] = old_cones.vector(("port", leaf["name"]))
        elif leaf["kind"] == "net":
            values[f"leaf:{leaf_id}"] = old_cones.signature(leaf["name"])
        else:
            values[f"leaf:{leaf_id}"] = old_cones.leaf_value(None, (old.instances[leaf["instance"]], leaf["pin"]))
    for cell in cells:
        master = library[cell["master"]]
        for pin, function in master.outputs.items():
            if pin in cell["pins"]:
                _, names, compiled = function
                values[cell["pins"][pin]] = compiled(mask, *(values[cell["pins"][name]] for name in names))
    for point, root in zip(changed, roots):
        if values[root["net"]] != new_cones.signature(point["new"]):
            fail(f"{point_label(point)}: the patch does not give the new netlist's function")


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Compute the functional ECO patch between two synthesized netlists.",
        usage="%(prog)s OLD.v NEW.v --liberty LIB [LIB ...] --out PATCH.json [options]")
    parser.add_argument("old", help="netlist of the released design")
    parser.add_argument("new", help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--out", required=True, help="JSON patch to write")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help=f"random patterns (default {PATTERNS})")
    parser.add_argument("--seed", type=int, default=SEED, help=f"pattern seed (default {SEED})")
    parser.add_argument("--prefix", default=PREFIX, help=f"name prefix of new cells and nets (default {PREFIX})")
    parser.add_argument("--scan-pins", nargs="+", default=list(SCAN_PINS), help="state element pins left out as scan pins")
    parser.add_argument("--allow-removed", action="store_true", help="accept old state elements that the new netlist lacks")
    parser.add_argument("--layout-netlist", help="netlist of the layout: nets of the old netlist that it still has "
                        "and that carry a function of the new cones are reused")
    arguments = parser.parse_args()
    if arguments.patterns < 1:
        fail("--patterns must be at least 1")
    started = time.monotonic()
    scan_pins = set(arguments.scan_pins)

    # NETLISTS AND CELLS
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    masters = {instance.master for netlist in (old, new) for instance in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters, scan_pins)
    old.connect(cells)
    new.connect(cells)
    for side, netlist in (("old", old), ("new", new)):
        counts = netlist.cell_counts()
        details = ", ".join(f"{counts.get(kind, 0)} {label}" for kind, label in KIND_LABELS)
        say(f"{side} netlist {netlist.path}: {counts['total']} instances ({details})")

    # MATCHING
    matches, removed = match_state_elements(old, new)
    by_base = sorted(name for name, old_name in matches.items() if name != old_name)
    say(f"matched {len(matches)} state elements, {len(by_base)} of them by the name before '$'")
    for name in by_base:
        say(f"  matched {name} to old {matches[name]}")
    if removed:
        say(f"{len(removed)} old state elements are not in the new netlist: {', '.join(removed[:10])}")
        if not arguments.allow_removed:
            fail("old state elements without a match (--allow-removed accepts them)")
    masters_changed = sorted(name for name, old_name in matches.items()
                             if new.instances[name].master != old.instances[old_name].master)
    if masters_changed:
        say(f"{len(masters_changed)} matched state elements have another cell: {', '.join(masters_changed[:10])}")

    # SIMULATION
    old_identity = {name: name for name in old.state_elements()}
    new_cones = Cones(new, matches, arguments.patterns, arguments.seed)
    old_cones = Cones(old, old_identity, arguments.patterns, arguments.seed)
    points = comparison_points(old, new, matches, scan_pins)
    changed = []
    same_shape = 0
    for point in points:
        old_signature = old_cones.signature(point["old"])
        new_signature = new_cones.signature(point["new"])
        if old_signature == new_signature:
            if old_cones.shape(point["old"]) == new_cones.shape(point["new"]):
                same_shape += 1
            continue
        difference = old_signature ^ new_signature
        pattern = (difference & -difference).bit_length() - 1
        if old_cones.pattern_value(point["old"], pattern) == new_cones.pattern_value(point["new"], pattern):
            fail(f"{point_label(point)}: pattern {pattern} differs in simulation but not when evaluated alone")
        point["patterns_differing"] = difference.bit_count()
        changed.append(point)
    say(f"compared {len(points)} pins over {arguments.patterns} random patterns (seed {arguments.seed}): {len(changed)} changed")
    for point in changed:
        say(f"  changed {point_label(point)}, differs on {point['patterns_differing']} patterns")
    unchanged = len(points) - len(changed)
    say(f"unchanged pins with the same cone structure in both netlists: {same_shape} of {unchanged}")

    # PATCH
    reused = {}
    if arguments.layout_netlist:
        reused = reused_nets(new, old, new_cones, old_cones, changed, layout_nets(arguments.layout_netlist))
    cone_cells, leaves, roots = build_patch(new, old, new_cones, old_cones, changed, arguments.prefix, reused)
    check_patch(old, old_cones, new_cones, cells, changed, cone_cells, leaves, roots)
    say(f"patch simulated on the old netlist: all {len(roots)} roots give the new netlist's functions")
    by_master = Counter(cell["master"] for cell in cone_cells)
    net_leaves = sum(1 for leaf in leaves.values() if leaf["kind"] == "net")
    say(f"cone of {len(cone_cells)} cells over {len(leaves)} leaves, {net_leaves} of them nets of the layout")
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        say(f"  {count:5d} {master}")
    patch = {
        "old": str(arguments.old),
        "new": str(arguments.new),
        "changed": [{key: point[key] for key in ("instance", "old_instance", "pin", "port") if key in point}
                    for point in changed],
        "leaves": leaves,
        "cells": cone_cells,
        "roots": roots,
        "summary": {
            "patterns": arguments.patterns,
            "seed": arguments.seed,
            "compared_pins": len(points),
            "changed_pins": len(changed),
            "unchanged_same_structure": same_shape,
            "unchanged_pins": unchanged,
            "state_elements": len(matches),
            "matched_by_base_name": len(by_base),
            "removed_state_elements": removed,
            "cells": len(cone_cells),
            "cells_by_master": dict(sorted(by_master.items())),
            "leaves": len(leaves),
            "old_instances": old.cell_counts(),
            "new_instances": new.cell_counts(),
        },
    }
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    say(f"patch written to {arguments.out} in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
