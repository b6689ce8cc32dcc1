#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

IDLE_LIMIT_PCT = 15.0
TWO_LANE_LIMIT_PCT = 40.0
RUNS = ("workload", "idle", "two_lane")
UNNAMED_LIMIT_PCT = 1.0          # top flops whose register the RTL run does not name
DEVIATION_LIMIT_PCT = 1.0        # lane toggles on named nets, gate-level against RTL
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
EMPTY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Lane outputs that the replay does not compare: scan_out carries the chains
# in the netlist and is constant in the RTL, and acc_data is only defined
# while acc_valid is high.
UNCOMPARED = {"scan_out"}
QUALIFIED = {"acc_data": "acc_valid"}

root = Path(__file__).resolve().parent.parent
build = root / "build" / "scripts" / "power"
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
lib_cache = Path(os.environ.get("LIB_CACHE", root / "build" / "flow" / "lib"))
threads = int(os.environ.get("THREADS", "4"))


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} failed, see {log}")
    return Path(log).read_text()


def parasitics(option, netlist, level):
    if option == "none":
        print(f"note: the {level} is analysed without parasitics")
        return ""
    path = Path(option) if option else netlist.with_suffix(".spef")
    if not path.is_file():
        fail(f"cannot read {path} (give --{level}-spef none to run without parasitics)")
    return str(path.resolve())


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# ARGUMENTS
parser = argparse.ArgumentParser(description="Standard-cell power of the bench runs workload, idle and two_lane.")
parser.add_argument("top_netlist", type=Path)
parser.add_argument("lane_netlist", type=Path)
parser.add_argument("--top-spef", help="top parasitics, by default beside the netlist, or none")
parser.add_argument("--lane-spef", help="lane parasitics, by default beside the netlist, or none")
parser.add_argument("--design", default="designs/hopen_ufr.json", help="design description whose RTL and bench run")
options = parser.parse_args()

top_netlist = options.top_netlist.resolve()
lane_netlist = options.lane_netlist.resolve()
for netlist in (top_netlist, lane_netlist):
    if not netlist.is_file():
        fail(f"cannot read {netlist}")
top_spef = parasitics(options.top_spef, top_netlist, "top")
lane_spef = parasitics(options.lane_spef, lane_netlist, "lane")

# DESIGN AND BENCH
design = json.loads((root / options.design).read_text())
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
period_ps = period_ns * 1000.0
clock_ports = {clock["port"] for clock in design["clocks"]}
plusargs = {}
for entry in bench["plusargs"]:
    match = re.search(r"\+test=(\w+)", entry)
    if match and match.group(1) in RUNS:
        plusargs.setdefault(match.group(1), entry.split())
for test in RUNS:
    if test not in plusargs:
        fail(f"the bench has no {test} run")

with open(root / "signoff/ufr_lane.limits.toml", "rb") as handle:
    macro_mw = tomllib.load(handle)["power"]["macro_mw"]
macro_models = [root / f"tb/macros/{name}.v" for name in macro_mw]

libs = sorted(lib_cache.glob("asap7sc7p5t_*_TT_nldm_*.lib"))
if len(libs) != 15:
    fail(f"expected 15 typical Liberty files in {lib_cache}, found {len(libs)}")
macro_libs = {name: flow_home / "platforms/asap7/lib/NLDM" / f"{name}.lib" for name in macro_mw}
for path in [*macro_libs.values(), *macro_models]:
    if not path.is_file():
        fail(f"cannot read {path}")

# Clock pins of each macro, from its Liberty view.
macro_clocks = {}
for name, path in macro_libs.items():
    pin = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
        if found:
            pin = found.group(1)
        elif re.match(r"\s*clock\s*:\s*true", line) and pin:
            macro_clocks.setdefault(name, []).append(pin)
    if name not in macro_clocks:
        fail(f"{path} names no clock pin")

build.mkdir(parents=True, exist_ok=True)

# NETLISTS
# Yosys names each flop after its register bit (u_in.staged[3]$_DFF_P_), and
# the flow keeps those names, so the part before the $ is the RTL signal.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)


def read_modules(path):
    modules = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.M | re.S):
        instances = []
        for cell, instance, connections in INSTANCE.findall(body):
            if cell not in ("module", "assign"):
                instances.append((cell, instance.lstrip("\\"), set(re.findall(r"\.(\w+)\s*\(", connections))))
        ports = []
        nets = []
        for kind, high, low, signal in DECLARATION.findall(body):
            width = (int(high), int(low)) if high else None
            if kind == "wire":
                nets += bits(signal.lstrip("\\"), width)
            else:
                ports.append((kind, signal, width))
        modules[name] = (instances, ports, nets)
    return modules


top_modules = read_modules(top_netlist)
lane_modules = read_modules(lane_netlist)
top_name = design["top"]
if top_name not in top_modules:
    fail(f"{top_netlist} has no module {top_name}")
top_instances, top_ports, top_nets = top_modules[top_name]
if len(top_modules) > 1:
    fail(f"{top_netlist} defines {', '.join(sorted(set(top_modules) - {top_name}))} besides {top_name}")
lane_names = [name for name in lane_modules if any(cell == name for cell, _, _ in top_instances)]
if len(lane_names) != 1:
    fail(f"{lane_netlist} holds no module that {top_name} instantiates")
lane_name = lane_names[0]
lane_instances, lane_ports, _ = lane_modules[lane_name]
lane_paths = [instance for cell, instance, _ in top_instances if cell == lane_name]
lane_clock = [signal for kind, signal, _ in lane_ports if kind == "input" and signal in clock_ports]
if len(lane_clock) != 1:
    fail(f"{lane_name} has no clock port among {sorted(clock_ports)}")
lane_clock = lane_clock[0]
lane_inputs = [(signal, width) for kind, signal, width in lane_ports if kind == "input" and signal != lane_clock]
lane_outputs = [(signal, width) for kind, signal, width in lane_ports if kind == "output"]
lane_input_bits = {bit for signal, width in lane_inputs for bit in bits(signal, width)}
print(f"note: {len(lane_paths)} instances of {lane_name} in {top_name}")


def packed(signals, scope):
    return "{" + ", ".join(f"{scope}{signal}" for signal, _ in signals) + "}"


def declarations(signals, kind, prefix=""):
    lines = []
    for signal, width in signals:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {kind} {vector}{prefix}{signal};\n")
    return "".join(lines)


# RTL BUILD
# The bench runs as an instance inside a wrapper that writes the activity of
# one window, so the stimulus is exactly that of the bench's own runs. The
# wrapper also records every lane's ports at each falling clock edge from
# the start, for the gate-level replay of the lanes.
recorders = "".join(f"""
  always @(negedge bench.dut.{path}.{lane_clock}) begin
    if (lane_files[{index}] != 0) begin
      $fwrite(lane_files[{index}], "%h %h\\n", {packed(lane_inputs, f"bench.dut.{path}.")},
              {packed(lane_outputs, f"bench.dut.{path}.")});
    end
  end
""" for index, path in enumerate(lane_paths))
wrapper = build / "ufr_power_dump.sv"
wrapper.write_text(f"""// Generated by scripts/power_ratios.py.
module ufr_power_dump;
  {bench["top"]} bench ();
  real from_ns;
  real to_ns;
  string saif;
  string lanes;
  int lane_files [{len(lane_paths)}];
  int cycles = 0;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_saif=%s", saif) && $value$plusargs("power_lanes=%s", lanes)) begin
      for (int lane = 0; lane < {len(lane_paths)}; lane++) begin
        lane_files[lane] = $fopen($sformatf("%s%0d.txt", lanes, lane), "w");
      end
      #(from_ns);
      $display("POWER from_cycle %0d", cycles);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
      for (int lane = 0; lane < {len(lane_paths)}; lane++) begin
        $fclose(lane_files[lane]);
      end
      $finish;
    end
  end

  always @(negedge bench.dut.{lane_paths[0]}.{lane_clock}) cycles <= cycles + 1;
{recorders}
endmodule
""")
kit_model = flow_home / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
run(["verilator", "--binary", "--timing", "--trace-saif", "--timescale", bench.get("timescale", "1ns/1ps"),
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "ufr_power_dump",
     "--Mdir", str(build / "rtl"), "-o", "ufr_power", "--build-jobs", str(threads),
     *design["files"], *map(str, macro_models), "-v", str(kit_model),
     *bench["files"], str(wrapper)], build / "rtl.log")
rtl_binary = build / "rtl" / "ufr_power"

# GATE-LEVEL LANE
# Cell functions come from the typical Liberty files. Yosys cannot read the
# state table of a clock gate, so each gate that the lane uses gets a latch
# model here.
cells = build / "cells.v"
script = "".join(f"read_liberty -overwrite -ignore_miss_func {lib}; " for lib in libs)
run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], build / "cells.log")
defined = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.M))
extra = []
for name in sorted({cell for cell, _, _ in lane_instances} - defined - set(macro_mw)):
    if GATE.match(name):
        extra.append(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  logic enable;\n"
                     "  always_latch if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n")
    elif EMPTY.match(name):
        extra.append(f"module {name} ();\nendmodule\n")
    else:
        fail(f"no model for cell {name}")
gates = build / "gates.v"
gates.write_text("// Generated by scripts/power_ratios.py.\n" + "".join(extra))

# The replay applies each recorded line at a falling edge, after comparing
# the lane's outputs with the line's, and writes the activity from the
# window's first cycle to the end of the record.
compares = []
for signal, width in lane_outputs:
    if signal in UNCOMPARED:
        continue
    condition = f"expect_{QUALIFIED[signal]} && " if signal in QUALIFIED else ""
    compares.append(f"      if ({condition}{signal} !== expect_{signal}) mismatches++;\n")
replay = build / "ufr_power_lane.sv"
replay.write_text(f"""// Generated by scripts/power_ratios.py.
module ufr_power_lane;
  logic {lane_clock} = 1'b0;
{declarations(lane_inputs, "logic")}{declarations(lane_outputs, "wire")}{declarations(lane_outputs, "logic", "expect_")}
  {lane_name} dut (.*);

  real period_ns;
  int from_cycle;
  string vectors;
  string saif;
  int file;
  int cycles = 0;
  int mismatches = 0;

  initial begin
    if (!($value$plusargs("period_ns=%f", period_ns) && $value$plusargs("from_cycle=%d", from_cycle)
          && $value$plusargs("vectors=%s", vectors) && $value$plusargs("saif=%s", saif))) begin
      $fatal(1, "missing plusargs");
    end
    file = $fopen(vectors, "r");
    if (file == 0) $fatal(1, "cannot read %s", vectors);
    forever begin
      #(period_ns / 2.0);
      {lane_clock} = ~{lane_clock};
    end
  end

  always @(negedge {lane_clock}) begin
    logic [{sum(len(bits(s, w)) for s, w in lane_inputs) - 1}:0] inputs;
    logic [{sum(len(bits(s, w)) for s, w in lane_outputs) - 1}:0] outputs;
    if ($fscanf(file, "%h %h\\n", inputs, outputs) != 2) begin
      $dumpoff;
      $display("POWER replay %0d cycles %0d mismatches", cycles, mismatches);
      $finish;
    end
    {packed(lane_outputs, "expect_")} = outputs;
    if (cycles >= from_cycle) begin
{"".join(compares)}    end
    if (cycles == from_cycle) begin
      $display("POWER dump_from_ps %0d", longint'($realtime * 1000.0));
      $dumpfile(saif);
      $dumpvars(0, dut);
    end
    {packed(lane_inputs, "")} = inputs;
    cycles++;
  end
endmodule
""")

# Only the fast code is optimized: the model is large and runs for seconds.
run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--trace-depth", "2",
     "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "ufr_power_lane",
     "--Mdir", str(build / "gate"), "-o", "ufr_power_lane", "--build-jobs", str(threads),
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
     str(replay), str(lane_netlist), str(cells), str(gates), *map(str, macro_models)], build / "gate.log")
gate_binary = build / "gate" / "ufr_power_lane"

# SAIF
# The writer counts T1 and TC from the dump start and T0 from time zero, so
# the duty is T1 over the window.
NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[ZXB] \d+\))* \(TC (\d+)\)\)$")


def read_saif(path, scope, window_ps, deeper=True):
    scopes = []
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            scopes.append(text.split(None, 1)[1])
        elif text in ("(NET", "(SAIFILE"):
            scopes.append(None)
        elif text == ")":
            if not scopes:
                fail(f"{path} line {number}: unbalanced parenthesis")
            scopes.pop()
        elif re.match(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) ", text) or text.startswith("//"):
            continue
        else:
            match = NET.match(text)
            if not match:
                fail(f"{path} line {number}: cannot parse '{text[:60]}'")
            names = [name for name in scopes if name]
            if names[:len(scope)] != scope or (len(names) > len(scope) and not deeper):
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            values[".".join(names[len(scope):] + [name])] = (int(match.group(3)) / window_ps, int(match.group(4)))
    if scopes:
        fail(f"{path} ends inside {len(scopes)} open scopes: the file is truncated")
    if not values:
        fail(f"{path} holds no signal of the design")
    return values


def clock_cycles(values, port, window_ps, source):
    cycles = values[port][1] / 2.0 if port in values else 0.0
    if abs(cycles * period_ps / window_ps - 1.0) > 0.01:
        fail(f"{source}: {port} runs {cycles:.0f} cycles in a window of {window_ps / period_ps:.0f} periods")
    return cycles


def replay_lane(job):
    folder, index, from_cycle = job
    log = folder / f"lane{index}.log"
    text = run([str(gate_binary), f"+period_ns={period_ns}", f"+from_cycle={from_cycle}",
                f"+vectors={folder / f'lane{index}.txt'}", f"+saif={folder / f'lane{index}.saif'}"], log)
    found = re.search(r"^POWER replay (\d+) cycles (\d+) mismatches$", text, re.M)
    start = re.search(r"^POWER dump_from_ps (\d+)$", text, re.M)
    if not found or not start:
        fail(f"the replay of lane {index} did not finish, see {log}")
    return int(found.group(2)), int(start.group(1)), int(found.group(1))


# RUNS
clocks = " ".join(f"{clock['port']} {clock['period_ns'] * 1000.0:g}" for clock in design["clocks"])
top_registers = {instance.split("$")[0] for cell, instance, _ in top_instances if FLOP.match(cell)}
top_inputs = [bit for kind, signal, width in top_ports if kind == "input" and signal not in clock_ports
              for bit in bits(signal, width)]
activity = {}
windows = {}
deviation = {}
for test in RUNS:
    folder = build / test
    folder.mkdir(exist_ok=True)
    arguments = [str(rtl_binary), *plusargs[test], f"+period_ns={period_ns}"]
    text = run(arguments, folder / "bench.log")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the {test} run does not pass, see {folder / 'bench.log'}")
    found = dict(re.findall(rf"^FIGURE {test}_(start|end)_ns (\d+)$", text, re.M))
    if "start" not in found or "end" not in found:
        fail(f"the {test} run prints no window, see {folder / 'bench.log'}")
    start, end = int(found["start"]), int(found["end"])
    window_ps = (end - start) * 1000.0
    if window_ps < 1000.0 * period_ps:
        fail(f"the {test} window of {end - start} ns is shorter than 1,000 cycles")

    # RTL activity and lane records
    saif = folder / "activity.saif"
    saif.unlink(missing_ok=True)
    text = run([*arguments, f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_saif={saif}",
                f"+power_lanes={folder / 'lane'}"], folder / "dump.log")
    found = re.search(r"^POWER from_cycle (\d+)$", text, re.M)
    if not found or not saif.is_file():
        fail(f"the {test} run wrote no activity, see {folder / 'dump.log'}")
    from_cycle = int(found.group(1))
    values = read_saif(saif, ["ufr_power_dump", "bench", "dut"], window_ps)
    cycles = clock_cycles(values, design["clocks"][0]["port"], window_ps, saif)
    activity[test] = values
    windows[test] = (start, end, cycles)

    # Gate-level lane activity
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(replay_lane, [(folder, index, from_cycle) for index in range(len(lane_paths))]))
    lines = []
    deviation[test] = 0.0
    for index, (mismatches, dump_ps, replayed) in enumerate(results):
        if mismatches:
            fail(f"lane {index} of the {test} run: the netlist's outputs differ from the RTL's in {mismatches} cycles")
        if replayed < from_cycle + 1000:
            fail(f"lane {index} of the {test} run replayed only {replayed} cycles")
        lane_saif = folder / f"lane{index}.saif"
        duration = re.search(r"\(DURATION (\d+)\)", lane_saif.read_text(errors="replace")[:4096])
        if not duration:
            fail(f"{lane_saif} has no duration")
        lane_window_ps = float(duration.group(1)) - dump_ps
        gate_values = read_saif(lane_saif, ["ufr_power_lane", "dut"], lane_window_ps, deeper=False)
        lane_cycles = clock_cycles(gate_values, lane_clock, lane_window_ps, lane_saif)
        path = lane_paths[index]
        for net, (duty, toggles) in gate_values.items():
            if net not in lane_input_bits:
                lines.append(f"net {path}/{net} {toggles / lane_cycles:.6g} {duty:.6f}")

        # Nets that keep an RTL name must toggle as in the RTL run. The two
        # windows start half a cycle apart, and a net that starts high counts
        # one toggle more, so two toggles a net are allowed.
        rtl_sum = 0.0
        difference = 0.0
        for net, (_, toggles) in gate_values.items():
            key = f"{path}.{net}"
            if key in values and net not in lane_input_bits:
                rtl_sum += values[key][1]
                difference += max(0.0, abs(toggles * cycles / lane_cycles - values[key][1]) - 2.0)
        if rtl_sum == 0.0 and test == "workload":
            fail(f"lane {index} of the workload run has no named net that toggles")
        if rtl_sum > 0.0:
            deviation[test] = max(deviation[test], 100.0 * difference / rtl_sum)
    if deviation[test] > DEVIATION_LIMIT_PCT:
        fail(f"the {test} run: gate-level lane toggles deviate {deviation[test]:.2f}% from the RTL's on named nets")

    # Top activity from the RTL
    unnamed = []
    flops = 0
    for cell, instance, pins in top_instances:
        if FLOP.match(cell):
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if output is None:
                continue
            flops += 1
            key = instance.split("$")[0]
            if key not in values:
                unnamed.append(instance)
                continue
            duty, toggles = values[key]
            if output == "QN":
                duty = 1.0 - duty
            lines.append(f"pin {instance}/{output} {toggles / cycles:.6g} {duty:.6f}")
        elif GATE.match(cell) and "GCLK" in pins:
            key = f"{instance}.GCLK"
            if key not in values:
                fail(f"the RTL run has no clock gate {key}")
            duty, toggles = values[key]
            lines.append(f"pin {instance}/GCLK {toggles / cycles:.6g} {duty:.6f}")
        elif cell in macro_mw:
            for key, (duty, toggles) in values.items():
                if key.startswith(instance + ".") and "." not in key[len(instance) + 1:]:
                    lines.append(f"macro {instance}/{key[len(instance) + 1:]} {toggles / cycles:.6g} {duty:.6f}")
    for port in top_inputs:
        if port not in values:
            fail(f"the RTL run has no input port {port}")
        duty, toggles = values[port]
        lines.append(f"port {port} {toggles / cycles:.6g} {duty:.6f}")
    for net in top_nets:
        if net not in top_registers and net in values:
            lines.append(f"check {net} {values[net][1] / cycles:.6g}")
    (folder / "activity.txt").write_text("\n".join(lines) + "\n")
    named_pct = 100.0 * (flops - len(unnamed)) / flops
    print(f"FIGURE power_{test}_top_flops_named_pct {named_pct:.2f}")
    if unnamed:
        (folder / "unnamed.txt").write_text("\n".join(unnamed) + "\n")
        print(f"note: {len(unnamed)} of {flops} top flops have no register in the RTL run, see {folder / 'unnamed.txt'}")
    if 100.0 - named_pct > UNNAMED_LIMIT_PCT:
        fail(f"more than {UNNAMED_LIMIT_PCT}% of the top flops have no activity from the RTL run")


# POWER ANALYSIS
# One OpenSTA session a run, on one thread each.
def analyse(test):
    folder = build / test
    env = dict(os.environ,
               POWER_LIBERTY=" ".join(str(path) for path in [*libs, *macro_libs.values()]),
               POWER_TOP_NETLIST=str(top_netlist), POWER_LANE_NETLIST=str(lane_netlist),
               POWER_TOP=top_name, POWER_LANE=lane_name, POWER_MACROS=" ".join(macro_mw),
               POWER_TOP_SPEF=top_spef, POWER_LANE_SPEF=lane_spef, POWER_CLOCKS=clocks,
               POWER_ACTIVITY=str(folder / "activity.txt"))
    with open(folder / "power.log", "w") as log:
        command = ["sta", "-no_init", "-exit", "-threads", "1", str(root / "scripts/power_ratios.tcl")]
        return subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, env=env).returncode


with ThreadPoolExecutor(max_workers=min(threads, len(RUNS))) as pool:
    codes = dict(zip(RUNS, pool.map(analyse, RUNS)))
for test, code in codes.items():
    if code != 0:
        fail(f"sta failed on the {test} run, see {build / test / 'power.log'}")

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
INSTANCE_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", re.M)
cell_mw = {}
lane_mw = {}
propagation = {}
for test in RUNS:
    log = build / test / "power.log"
    text = log.read_text()
    counts = dict(re.findall(r"^POWER (annotated|missing) (\d+)$", text, re.M))
    check = re.search(r"^POWER check (\d+) (\S+) (\S+)$", text, re.M)
    if "missing" not in counts or not check or "POWER END" not in text:
        fail(f"no complete power report in {log}")
    if int(counts["missing"]):
        fail(f"{counts['missing']} annotated names are not in the netlists, see {log}")
    if re.search(r"^Warning.*\.spef\b", text, re.M):
        fail(f"the parasitics do not match the netlists, see {log}")
    if float(check.group(2)) > 0.0:
        propagation[test] = (int(check.group(1)), float(check.group(3)) / float(check.group(2)))
    design_part = text.split("POWER DESIGN", 1)[1].split("POWER INSTANCES", 1)[0]
    groups = {name: float(total) for name, _, _, _, total in GROUP.findall(design_part)}
    if "Total" not in groups:
        fail(f"cannot read the power table in {log}")
    cell_mw[test] = 1e3 * (groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0))

    # Lane rows hold their macros, which are subtracted.
    rows = {}
    for row in INSTANCE_ROW.findall(text.split("POWER INSTANCES", 1)[1].split("POWER END", 1)[0]):
        try:
            rows[row[4].replace("\\", "")] = 1e3 * float(row[3])
        except ValueError:
            continue
    lane_mw[test] = []
    for path in lane_paths:
        if path not in rows:
            fail(f"no power row for {path} in {log}")
        inside = [power for name, power in rows.items() if name.startswith(path + "/")]
        lane_mw[test].append(rows[path] - sum(inside))

# SRAM ESTIMATES
# The specification's figures hold for each macro in the full-load run.
# Other runs scale them by the macro's clock edges against that run.
sram_mw = {test: 0.0 for test in RUNS}
macros = [(cell, instance) for cell, instance, _ in top_instances if cell in macro_mw]
macros += [(cell, f"{path}.{instance}") for path in lane_paths for cell, instance, _ in lane_instances if cell in macro_mw]
for cell, instance in macros:
    rates = {}
    for test in RUNS:
        edges = 0.0
        for pin in macro_clocks[cell]:
            key = f"{instance}.{pin}"
            if key not in activity[test]:
                fail(f"the {test} run has no macro clock {key}")
            edges += activity[test][key][1] / 2.0
        rates[test] = edges / windows[test][2]
    if rates["workload"] == 0.0:
        fail(f"{instance} is never clocked in the workload run")
    for test in RUNS:
        sram_mw[test] += macro_mw[cell] * rates[test] / rates["workload"]

# FIGURES
if cell_mw["workload"] <= 0.0:
    fail("the workload run gives no standard-cell power")
for test in RUNS:
    start, end, _ = windows[test]
    print(f"FIGURE power_{test}_window_ns {end - start}")
    print(f"FIGURE power_{test}_lane_gate_rtl_deviation_pct {deviation[test]:.3f}")
    if test in propagation:
        print(f"note: {propagation[test][0]} named top nets compared with the RTL run")
        print(f"FIGURE power_{test}_top_propagated_over_rtl {propagation[test][1]:.2f}")
    print(f"FIGURE power_{test}_cell_mw {cell_mw[test]:.3f}")
    for index, power in enumerate(lane_mw[test]):
        print(f"FIGURE power_{test}_lane{index}_cell_mw {power:.3f}")
    print(f"FIGURE power_{test}_top_cell_mw {cell_mw[test] - sum(lane_mw[test]):.3f}")
    print(f"FIGURE power_{test}_sram_estimate_mw {sram_mw[test]:.2f}")
    print(f"FIGURE power_{test}_total_estimate_mw {cell_mw[test] + sram_mw[test]:.3f}")
failed = False
for test, limit in (("idle", IDLE_LIMIT_PCT), ("two_lane", TWO_LANE_LIMIT_PCT)):
    ratio = 100.0 * cell_mw[test] / cell_mw["workload"]
    print(f"FIGURE power_{test}_pct {ratio:.2f}")
    verdict = "FAIL" if ratio > limit else "PASS"
    failed |= ratio > limit
    print(f"{verdict} {test} standard-cell power {ratio:.2f}% of the workload's, limit {limit:.0f}%")
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
