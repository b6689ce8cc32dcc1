#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

root = Path(__file__).resolve().parent.parent
build = root / "build" / "scripts" / "area"
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
lib_cache = Path(os.environ.get("LIB_CACHE", root / "build" / "flow" / "lib"))
threads = os.environ.get("THREADS", "4")
kit = flow_home / "platforms" / "asap7"
SRAMS = ("fakeram_256x64", "fakeregfile_128x64")

# UNITS
# A register, SRAM, block or output port belongs to the first unit whose
# pattern matches the start of its RTL name. Every other cell goes to the
# units that its fan-out reaches first.
UNITS = {
    "ufr_lane": (
        ("butterfly multiplier", r"u_bfly\.u_mul\."),
        ("evaluator multiplier", r"u_eval\.u_mul\."),
        ("butterfly working registers and operands", r"u_bfly\.(work|op_)"),
        ("extension write data and SRAM", r"u_bfly\.ext_|u_ext\."),
        ("staging and buffer SRAMs", r"u_in\."),
        ("weight queue", r"u_eval\.g_weight"),
        ("scale tables", r"u_eval\.g_scale"),
        ("evaluator operands", r"u_eval\.(a_word|b_high|c_word|coset_mont|weight_block)"),
        ("accumulators", r"u_acc\.|acc_"),
        ("lane input registers", r"u_ctl\.(row_|coset|weight)"),
        ("control", r""),
    ),
    "hopen_ufr": (
        ("FIFO", r"u_fifo\."),
        ("stream input", r"u_stream_in\.|s_axis_"),
        ("decoder", r"u_decoder\.|err_protocol"),
        ("weight generator multiplier", r"u_eq_gen\.u_mul\."),
        ("weight generator", r"u_eq_gen\."),
        ("distribution stations", r"u_dist\."),
        ("sequencer", r"u_seq\."),
        ("reduction", r"u_reduce\.|res_"),
        ("reset", r"u_core_reset\."),
        ("lanes", r"g_lane\["),
        ("scan outputs and the rest", r""),
    ),
}

# CELL CLASSES
CLASSES = (
    "SRAMs", "hardened blocks", "scan flops", "clock gates", "ties", "taps", "fill", "decap",
    "clock-tree buffers", "hold buffers", "buffers from synthesis", "buffers added by the flow",
    "inverters", "XOR and XNOR", "majority and adders", "AO, OA, AOI and OAI",
    "NAND, NOR, AND and OR", "other logic",
)
MACROS = ("SRAMs", "hardened blocks")
PHYSICAL = (("taps", r"TAPCELL"), ("fill", r"FILLER"), ("decap", r"DECAP"))
PHYSICAL_KINDS = [kind for kind, _ in PHYSICAL]
FUNCTIONS = (
    ("XOR and XNOR", r"XN?OR"),
    ("majority and adders", r"MAJ|FA|HA"),
    ("AO, OA, AOI and OAI", r"AO|OA|A2O|O2A"),
    ("NAND, NOR, AND and OR", r"NAND|NOR|AND|OR"),
)
BUFFER = re.compile(r"BUF|HB")
INVERTER = re.compile(r"INV|CKINV")
HOLD = re.compile(r"hold\d")                 # repair_timing -hold
SYNTHESIS_NAME = re.compile(r"_\d+_$")        # Yosys and ABC
FLOP_SUFFIX = re.compile(r"\$_.*$")           # $_DFF_P_, $_SDFFE_PP0P_ and the like


def fail(text):
    print(f"area_record: {text}")
    print("FAIL")
    sys.exit(1)


# LIBERTY
# Only what the record needs is read: area, pin directions, clock pins and
# whether the cell holds state.
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)
PIN_START = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
AREA = re.compile(r"\barea\s*:\s*([-\d.eE+]+)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
CLOCK = re.compile(r"\bclock\s*:\s*\"?true")
STATE = re.compile(r"\b(ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\b")


class LibertyCell:
    def __init__(self, name, text, where):
        self.name = name
        pins = list(PIN_START.finditer(text))
        head = text[:pins[0].start()] if pins else text
        match = AREA.search(head)
        if match is None:
            fail(f"{where}: cell {name} has no area")
        self.area = float(match.group(1))
        self.sequential = STATE.search(text) is not None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        for number, pin in enumerate(pins):
            end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
            body = text[pin.end():end]
            pin_name = pin.group(2)
            direction = DIRECTION.search(body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                self.inputs.add(pin_name)
            elif direction.group(1) == "output":
                self.outputs.add(pin_name)
            elif direction.group(1) != "internal":
                fail(f"{where}: pin {pin_name} of {name} is {direction.group(1)}")
            if CLOCK.search(body):
                self.clocks.add(pin_name)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name in wanted and name not in cells:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                cells[name] = LibertyCell(name, text[start.end():end], path)
    return cells


def read_lef(paths):
    areas = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master is not None:
                areas.setdefault(master, float(words[1]) * float(words[3]))
                master = None
    return areas


# NETLIST
# One flat module as Yosys or OpenROAD writes it: declarations, assigns
# and cell instances with named connections.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][\dA-Fa-fxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class Instance:
    __slots__ = ("name", "master", "connections", "cell", "kind", "unit", "area", "lef_area")

    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Netlist:
    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.directions = {}
        self.instances = []
        self.parent = {}
        text = COMMENT.sub(" ", Path(path).read_text())
        self.tokens = [match.group(1) or match.group(0) for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()

    def error(self, what):
        near = " ".join(self.tokens[self.position:self.position + 8])
        fail(f"{self.path}: {what} near \"{near}\"")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"expected {expected}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                if len(targets) != len(sources):
                    self.error("assign of unequal widths")
                for target, source in zip(targets, sources):
                    if target is not None and source is not None:
                        self.join(target, source)
            else:
                self.instance(word)

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            span = (first, last)
        while True:
            name = self.take()
            if span is not None:
                self.vectors[name] = span
            if kind != "wire":
                for bit in self.bits(name, span):
                    self.directions[bit] = kind
            if self.take() == ";":
                return

    def bits(self, name, span):
        if span is None:
            return [name]
        first, last = span
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if self.peek() == "[" and token in self.vectors:
            self.take()
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take()
                last = int(self.take())
            self.take("]")
            return self.bits(token, (first, last))
        return self.bits(token, self.vectors.get(token))

    def instance(self, master):
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() == ".":
            self.take()
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(Instance(name, master, connections))

    # Nets joined by an assign are one net, named by its root.
    def find(self, bit):
        path = []
        while bit in self.parent:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


# CLASSES AND AREAS
def classify(instances, cells, lef_areas, blocks):
    missing = set()
    for instance in instances:
        master = instance.master
        instance.cell = cells.get(master)
        instance.lef_area = lef_areas.get(master)
        physical = next((kind for kind, pattern in PHYSICAL if re.match(pattern, master)), None)
        if physical is not None:
            if instance.lef_area is None:
                fail(f"{master} has no Liberty view and no LEF area (give its LEF)")
            instance.kind = physical
            instance.area = instance.lef_area
            continue
        if instance.cell is None:
            missing.add(master)
            continue
        instance.area = instance.cell.area
        if master in SRAMS:
            instance.kind = "SRAMs"
        elif master in blocks:
            instance.kind = "hardened blocks"
        elif master.startswith("SDF"):
            instance.kind = "scan flops"
        elif master.startswith("ICG"):
            instance.kind = "clock gates"
        elif master.startswith("TIE"):
            instance.kind = "ties"
        elif instance.cell.sequential or not instance.cell.outputs:
            instance.kind = None
        elif BUFFER.match(master):
            instance.kind = "buffers"
        elif INVERTER.match(master):
            instance.kind = "inverters"
        else:
            instance.kind = next((kind for kind, pattern in FUNCTIONS if re.match(pattern, master)), "other logic")
    if missing:
        fail(f"no Liberty cell for {', '.join(sorted(missing))}")
    unclassified = sorted({instance.master for instance in instances if instance.kind is None})
    if unclassified:
        fail(f"no class for {', '.join(unclassified)}")


# CONNECTIVITY
class Graph:
    def __init__(self, netlist):
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        self.inputs = []
        for number, instance in enumerate(netlist.instances):
            cell = instance.cell
            pins = {}
            for pin, bits in instance.connections.items():
                if cell is None:
                    continue
                if pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"{instance.name}: {instance.master} has no pin {pin}")
                nets = [netlist.find(bit) for bit in bits if bit is not None]
                for net in nets:
                    if pin in cell.outputs:
                        self.driver[net] = number
                    else:
                        self.loads[net].append((number, pin))
                if pin in cell.inputs:
                    pins[pin] = nets
            self.inputs.append(pins)
        for bit, direction in netlist.directions.items():
            if direction == "output":
                self.ports[netlist.find(bit)].append(bit)

    # Clock nets reach a Liberty clock pin, directly or through buffers,
    # inverters and the clock pins of clock gates.
    def clock_nets(self, instances):
        found = set()
        work = []
        for number, instance in enumerate(instances):
            if instance.cell is None:
                continue
            for pin in instance.cell.clocks:
                for net in self.inputs[number].get(pin, []):
                    work.append(net)
        while work:
            net = work.pop()
            if net in found:
                continue
            found.add(net)
            number = self.driver.get(net)
            if number is None:
                continue
            instance = instances[number]
            if instance.kind in ("buffers", "inverters"):
                pins = self.inputs[number].values()
            elif instance.kind == "clock gates":
                pins = [self.inputs[number].get(pin, []) for pin in instance.cell.clocks]
            else:
                continue
            for nets in pins:
                work.extend(nets)
        return found


def refine_buffers(instances, graph):
    clocks = graph.clock_nets(instances)
    for number, instance in enumerate(instances):
        if instance.kind not in ("buffers", "inverters"):
            continue
        if any(net in clocks for nets in graph.inputs[number].values() for net in nets):
            instance.kind = "clock-tree buffers"
        elif instance.kind == "inverters":
            continue
        elif HOLD.match(instance.name):
            instance.kind = "hold buffers"
        elif SYNTHESIS_NAME.search(instance.name):
            instance.kind = "buffers from synthesis"
        else:
            instance.kind = "buffers added by the flow"


# UNIT ATTRIBUTION
def register_name(name):
    return FLOP_SUFFIX.sub("", name)


def unit_index(table, name):
    for index, (_, pattern) in enumerate(table):
        if re.match(pattern, name):
            return index
    fail(f"{name} matches no unit")


def attribute(instances, graph, table):
    sinks = {}
    for number, instance in enumerate(instances):
        if instance.kind == "scan flops" or instance.kind in MACROS:
            sinks[number] = 1 << unit_index(table, register_name(instance.name))
    port_masks = {}
    for net, bits in graph.ports.items():
        mask = 0
        for bit in bits:
            mask |= 1 << unit_index(table, bit)
        port_masks[net] = mask

    outputs = defaultdict(list)
    for net, number in graph.driver.items():
        outputs[number].append(net)

    masks = dict(sinks)
    state = {}
    for start in range(len(instances)):
        if start in masks or instances[start].kind in PHYSICAL_KINDS:
            continue
        stack = [start]
        while stack:
            number = stack[-1]
            if number in masks:
                stack.pop()
                continue
            if state.get(number) is None:
                state[number] = "open"
                for net in outputs[number]:
                    for load, _ in graph.loads[net]:
                        if load not in masks:
                            if state.get(load) == "open":
                                fail(f"combinational loop through {instances[load].name}")
                            stack.append(load)
                continue
            mask = 0
            for net in outputs[number]:
                mask |= port_masks.get(net, 0)
                for load, _ in graph.loads[net]:
                    mask |= masks[load]
            masks[number] = mask
            stack.pop()
    return sinks, masks


# REPORT
def figure(value, digits=0):
    return f"{value:,.{digits}f}"


def print_table(header, rows, text_columns=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def report_classes(instances):
    count = Counter()
    area = Counter()
    lef_area = Counter()
    no_lef = set()
    for instance in instances:
        count[instance.kind] += 1
        area[instance.kind] += instance.area
        if instance.lef_area is None:
            no_lef.add(instance.kind)
        else:
            lef_area[instance.kind] += instance.lef_area

    def row(name, kinds):
        lef = "-" if no_lef & set(kinds) else figure(sum(lef_area[kind] for kind in kinds), 3)
        return [name, figure(sum(count[kind] for kind in kinds)), figure(sum(area[kind] for kind in kinds), 3), lef]

    rows = [row(kind, [kind]) for kind in CLASSES if count[kind]]
    rows.append(row("standard cells", [kind for kind in CLASSES if kind not in MACROS]))
    rows.append(row("total", CLASSES))
    print("BY CELL CLASS")
    print_table(["class", "cells", "Liberty um2", "LEF um2"], rows)


def report_units(instances, sinks, masks, names):
    registers = Counter()
    register_area = Counter()
    macro_area = Counter()
    logic_area = Counter()
    split_area = Counter()
    unplaced = Counter()
    for index, instance in enumerate(instances):
        if instance.kind in PHYSICAL_KINDS:
            unplaced["taps, fill and decap"] += instance.area
            continue
        units = [unit for unit in range(len(names)) if masks[index] >> unit & 1]
        if not units:
            unplaced["no load"] += instance.area
        elif index in sinks and instance.kind in MACROS:
            macro_area[units[0]] += instance.area
        elif index in sinks:
            registers[units[0]] += 1
            register_area[units[0]] += instance.area
        else:
            for unit in units:
                logic_area[unit] += instance.area / len(units)
                if len(units) > 1:
                    split_area[unit] += instance.area / len(units)

    rows = []
    for unit, name in enumerate(names):
        total = register_area[unit] + logic_area[unit] + macro_area[unit]
        rows.append([name, figure(registers[unit]), figure(register_area[unit], 2), figure(logic_area[unit], 2),
                     figure(split_area[unit], 2), figure(macro_area[unit], 2), figure(total, 2)])
    for name, value in unplaced.items():
        rows.append([name, "-", "-", figure(value, 2), "-", "-", figure(value, 2)])
    logic = sum(logic_area.values()) + sum(unplaced.values())
    total = logic + sum(register_area.values()) + sum(macro_area.values())
    rows.append(["total", figure(sum(registers.values())), figure(sum(register_area.values()), 2), figure(logic, 2),
                 figure(sum(split_area.values()), 2), figure(sum(macro_area.values()), 2), figure(total, 2)])
    print("BY UNIT")
    print_table(["unit", "registers", "registers um2", "logic um2", "split um2", "macros um2", "total um2"], rows)
    print("Logic is every cell but registers and macros. A cell goes to the units whose registers,")
    print("macro inputs or output ports its output reaches first, through other logic; where it")
    print("reaches several, its area is split evenly between them (split). Areas are Liberty's, and")
    print("LEF's for taps, fill and decap, which have no Liberty view.")


def report_signals(instances, sinks, table):
    signals = Counter()
    for index in sinks:
        instance = instances[index]
        if instance.kind == "scan flops":
            name = register_name(instance.name)
            signals[(unit_index(table, name), re.sub(r"\[\d+\]", "[]", name))] += 1
    print("REGISTERS BY SIGNAL")
    print_table(["unit", "signal", "bits"],
                [[table[unit][0], signal, figure(bits)] for (unit, signal), bits in sorted(signals.items())], 2)


def report_masters(instances):
    count = Counter((instance.master, instance.kind) for instance in instances)
    area = Counter()
    for instance in instances:
        area[(instance.master, instance.kind)] += instance.area
    print("BY MASTER")
    print_table(["master", "class", "cells", "Liberty um2"],
                [[master, kind, figure(cells), figure(area[(master, kind)], 3)]
                 for (master, kind), cells in sorted(count.items())], 2)


# The cell list follows the total cell count up to the first blank line.
def compare_stat(instances, path):
    text = Path(path).read_text()
    total = re.search(r"^[ \t]+(\d+)[ \t]+\S+[ \t]+cells[ \t]*\n((?:[ \t]+\d+[ \t]+\S+[ \t]+\S+[ \t]*\n)+)", text, re.M)
    chip = re.search(r"Chip area for module '\\?\S+': ([\d.]+)", text)
    if total is None or chip is None:
        fail(f"{path}: no Yosys stat report")
    stat_cells = int(total.group(1))
    stat_area = float(chip.group(1))
    listed = {}
    for line in total.group(2).splitlines():
        cells, area, master = line.split()
        listed[master] = (int(cells), area != "-")
    count = Counter(instance.master for instance in instances)
    priced = sum(instance.area for instance in instances if listed.get(instance.master, (0, False))[1])
    unpriced = sorted(master for master, (_, known) in listed.items() if not known)
    print(f"Yosys stat ({path}): {figure(stat_cells)} cells, {stat_area:,.6f} um2"
          + (f", no area for {', '.join(unpriced)}" if unpriced else ""))
    print(f"this netlist on the masters that stat prices: {figure(len(instances))} cells, {priced:,.6f} um2")
    differing = sorted(master for master in set(count) | set(listed) if count[master] != listed.get(master, (0,))[0])
    if differing:
        fail(f"cell counts differ from Yosys stat for {', '.join(differing)}")
    if stat_cells != len(instances) or abs(priced - stat_area) > 1e-3:
        fail("cell count or area differs from Yosys stat")
    print("matches Yosys stat")


# Structures are matched on their input nets, traced back through
# inverters, so polarity is not checked.
def adder_groups(instances, graph):
    def source(net):
        while True:
            number = graph.driver.get(net)
            if number is None or instances[number].kind != "inverters":
                return net
            net = next(iter(graph.inputs[number].values()))[0]

    def operands(number):
        return [source(net) for nets in graph.inputs[number].values() for net in nets]

    xor_outputs = {}
    for net, number in graph.driver.items():
        if instances[number].kind == "XOR and XNOR" and len(graph.inputs[number]) == 2:
            xor_outputs[net] = number

    triples = {}
    for number in xor_outputs.values():
        first, second = operands(number)
        for inner, other in ((first, second), (second, first)):
            if inner in xor_outputs:
                names = frozenset(operands(xor_outputs[inner]) + [other])
                if len(names) == 3:
                    triples.setdefault(names, (number, xor_outputs[inner]))
    in_triples = {number for pair in triples.values() for number in pair}

    majorities = set()
    pairs = set()
    for number, instance in enumerate(instances):
        if instance.master.startswith("MAJ"):
            names = frozenset(operands(number))
            if len(names) == 3:
                majorities.add(names)
        elif re.match(r"N?AND2", instance.master):
            pairs.add(frozenset(operands(number)))
    halves = sum(1 for number in xor_outputs.values()
                 if number not in in_triples and frozenset(operands(number)) in pairs)
    full = len(set(triples) & majorities)
    return [
        ("3:2 groups: XOR3 (two XOR2 or XNOR2) and a majority cell on the same three inputs", full),
        ("XOR3 with no majority cell on its inputs (carry mapped to other cells)", len(triples) - full),
        ("majority cells with no XOR3 on their inputs", len(majorities) - full),
        ("XOR2 outside these with an AND2 or NAND2 on the same two inputs (half adders)", halves),
    ]


def odb_netlist(path):
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / f"{path.parent.name}_{path.stem}.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{netlist}}}\n")
    log = build / f"{path.parent.name}_{path.stem}.log"
    netlist.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist of {path}, see {log}")
    return netlist


def default_liberty():
    files = sorted(lib_cache.glob("asap7sc7p5t_*_SS_nldm_*.lib"))
    if len(files) != 15:
        fail(f"{lib_cache} holds {len(files)} slow-corner Liberty files, 15 expected (make libs)")
    return files + [kit / "lib" / "NLDM" / f"{name}.lib" for name in SRAMS]


def default_lef():
    lefs = [kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    return lefs + [kit / "lef" / f"{name}.lef" for name in SRAMS]


# ARGUMENTS
parser = argparse.ArgumentParser(description="Cell area of a gate netlist by cell class and by unit.")
parser.add_argument("netlist", type=Path, help="Verilog netlist, or an OpenROAD database whose netlist is written first")
parser.add_argument("--liberty", type=Path, nargs="+", action="extend", default=[], help="more Liberty files (blocks)")
parser.add_argument("--lef", type=Path, nargs="+", action="extend", default=[], help="more LEF files (blocks)")
parser.add_argument("--no-defaults", action="store_true", help="read only the files given, not the flow's")
parser.add_argument("--units", choices=sorted(UNITS), help="unit table, by default the netlist's module")
parser.add_argument("--stat", type=Path, help="Yosys stat report whose cell count and area must match")
parser.add_argument("--masters", action="store_true", help="also list cells by master")
parser.add_argument("--signals", action="store_true", help="also list registers by RTL signal")
parser.add_argument("--adders", action="store_true", help="also count adder structures")
options = parser.parse_args()

liberty_files = options.liberty + ([] if options.no_defaults else default_liberty())
lef_files = options.lef + ([] if options.no_defaults else default_lef())
for path in [options.netlist] + liberty_files + lef_files:
    if not path.is_file():
        fail(f"cannot read {path}")

netlist_path = options.netlist.resolve()
if netlist_path.suffix == ".odb":
    netlist_path = odb_netlist(netlist_path)
netlist = Netlist(netlist_path)
table = UNITS.get(options.units or netlist.module)
if table is None:
    fail(f"no unit table for module {netlist.module} (give --units)")
instances = netlist.instances
cells = read_liberty(liberty_files, {instance.master for instance in instances})
lef_areas = read_lef(lef_files)
classify(instances, cells, lef_areas, set(UNITS))
graph = Graph(netlist)
refine_buffers(instances, graph)
sinks, masks = attribute(instances, graph, table)

print(f"AREA RECORD {netlist.module}: {options.netlist}")
if netlist_path != options.netlist.resolve():
    print(f"netlist written by openroad: {netlist_path}")
print(f"Liberty: {len(liberty_files)} files; LEF: {len(lef_files)} files")
print()
report_classes(instances)
print()
report_units(instances, sinks, masks, [name for name, _ in table])
if options.signals:
    print()
    report_signals(instances, sinks, table)
if options.masters:
    print()
    report_masters(instances)
if options.adders:
    print()
    print("ADDER STRUCTURES (inputs compared through inverters)")
    for text, value in adder_groups(instances, graph):
        print(f"{figure(value):>7}  {text}")
if options.stat:
    print()
    compare_stat(instances, options.stat)
