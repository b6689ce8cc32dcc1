#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

STAGE_TARGETS = {
    "synth": ["1_synth.v"],
    "floorplan": ["2_floorplan.odb"],
    "place": ["3_place.odb"],
    "cts": ["4_cts.odb"],
    "grt": ["5_1_grt.odb"],
    "route": ["5_route.odb"],
    "eco": ["5_2_eco.odb"],
    "finish": ["6_final.odb"],
    "views": ["ufr_lane_SS.lib", "ufr_lane_TT.lib", "ufr_lane_FF.lib"],
}

CORNERS = ["SS", "TT", "FF"]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report(lines, path, title):
    failed = [line for line in lines if line.startswith("FAIL")]
    lines.append(f"{title} {'FAIL' if failed else 'PASS'}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS")))
    return 1 if failed else 0


# SOURCES
def relative(path, project):
    if path.startswith(project + "/"):
        return path[len(project) + 1:]
    return path


def stamp_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line {line.rstrip()!r}")
            entries.append((fields[0], fields[1]))
    return entries


def check_stage(stamp, inputs, project, lines):
    level = os.path.basename(os.path.dirname(stamp))
    stage = os.path.basename(stamp)[:-len(".sum")]
    name = f"{level} {stage}"
    if not os.path.isfile(stamp):
        lines.append(f"FAIL {name}: no stamp {relative(stamp, project)}")
        return
    recorded = stamp_entries(stamp)
    current = [relative(path, project) for path in inputs]
    problems = []

    # Stamps hold the paths of the checkout that wrote them, so an entry is
    # matched to an input by its path inside the project.
    matched = {}
    for digest, path in recorded:
        owner = None
        for item in current:
            if path == item or path.endswith("/" + item):
                owner = item
                break
        if owner is None:
            problems.append(f"{path} is in the stamp but no longer an input")
        else:
            matched[owner] = digest
    for item in current:
        where = os.path.join(project, item)
        if item not in matched:
            problems.append(f"{item} is an input but not in the stamp")
        elif not os.path.isfile(where):
            problems.append(f"{item} is missing")
        elif md5(where) != matched[item]:
            problems.append(f"{item} has md5 {md5(where)}, the stamp {matched[item]}")

    # A database older than its stamp is rebuilt by make as well.
    if stage not in STAGE_TARGETS:
        lines.append(f"INFO {name}: no database is known for this stage, so only its stamp is compared")
    for target in STAGE_TARGETS.get(stage, []):
        where = os.path.join(os.path.dirname(stamp), target)
        if not os.path.isfile(where):
            problems.append(f"{relative(where, project)} is missing")
        elif os.path.getmtime(where) < os.path.getmtime(stamp):
            problems.append(f"{relative(where, project)} is older than its stamp")
    if problems:
        for problem in problems:
            lines.append(f"FAIL {name} stale: {problem}")
    else:
        lines.append(f"PASS {name} current ({len(current)} inputs)")


def sources(args):
    project = os.path.abspath(args.project)
    lines = []
    stamps = []
    with open(args.dry) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["md5sum"] and ">" in fields and fields[-1].endswith(".sum.new"):
                cut = fields.index(">")
                stamps.append((fields[-1][:-len(".new")], fields[1:cut]))
    if not stamps:
        lines.append(f"FAIL no stamp recipe found in {args.dry}")
    for level in args.level:
        if not any(os.path.basename(os.path.dirname(stamp)) == level and stamp.endswith("/finish.sum")
                   for stamp, _ in stamps):
            lines.append(f"FAIL {level}: the finish stage's stamp is not in the flow's recipes")
    for stamp, inputs in stamps:
        check_stage(stamp, inputs, project, lines)

    # Layout files made from the final database by date, as make does.
    digests = []
    for level in args.level:
        flow = os.path.join(project, "build", "flow", level)
        files = [os.path.join(flow, name) for name in ("6_final.odb", "6_final.def", "6_final.v", "6_final.gds")]
        for path in files:
            if not os.path.isfile(path):
                lines.append(f"FAIL {level}: {relative(path, project)} is missing")
        if all(os.path.isfile(path) for path in files):
            if os.path.getmtime(files[3]) < os.path.getmtime(files[1]):
                lines.append(f"FAIL {level}: 6_final.gds is older than 6_final.def")
            else:
                lines.append(f"PASS {level} GDS not older than its DEF")

        # Sign-off's extraction counts only if sign-off read this database.
        signoff = os.path.join(project, "build", "signoff", level)
        record = os.path.join(signoff, "report.json")
        database = f"build/flow/{level}/6_final.odb"
        if not os.path.isfile(record):
            lines.append(f"FAIL {level}: no sign-off record {relative(record, project)}")
        else:
            inputs = json.load(open(record)).get("inputs", {})
            if database not in inputs:
                lines.append(f"FAIL {level}: the sign-off record names no {database}")
            elif os.path.isfile(files[0]) and inputs[database] != sha256(files[0]):
                lines.append(f"FAIL {level}: sign-off read another {database} than the one in build/flow")
            else:
                lines.append(f"PASS {level} sign-off read the current final database")
        for corner in CORNERS:
            spef = os.path.join(signoff, "parasitics", f"{corner}.spef")
            if not os.path.isfile(spef):
                lines.append(f"FAIL {level}: {relative(spef, project)} is missing")
            files.append(spef)
        digests += [f"{md5(path)}  {relative(path, project)}" for path in files if os.path.isfile(path)]
    for path in args.extra:
        if os.path.isfile(path):
            digests.append(f"{md5(path)}  {relative(os.path.abspath(path), project)}")
        else:
            lines.append(f"FAIL {path} is missing")
    status = report(lines, args.report, "HANDOFF_SOURCES")
    if status == 0:
        with open(args.out, "w") as handle:
            handle.write("\n".join(digests) + "\n")
    return status


# SDC
def sdc(args):
    config = tomllib.load(open(args.toml, "rb"))
    for mode in config.get("mode", []):
        if mode["name"] == args.mode:
            break
    else:
        print(f"{args.toml} has no mode {args.mode}")
        return 1
    parts = []
    for name in mode["sdc"]:
        path = os.path.join(args.project, name)
        parts.append(f"# {name}\n" + open(path).read())
    with open(args.out, "w") as handle:
        handle.write("\n".join(parts))
    return 0


# LIBERTY
def liberty_pins(path):
    text = open(path).read()
    pins = {}
    stack = []
    root = None
    token = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_0-9]+)\s*:\s*("?)([^;"]*)\4\s*;|(values|index_1)\s*\(([^)]*)\)\s*;')
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "children": []})
        elif match.group(0) == "}":
            node = stack.pop()
            if stack:
                stack[-1]["children"].append(node)
            else:
                root = node
        elif match.group(3):
            if stack:
                stack[-1]["attrs"][match.group(3)] = match.group(5).strip()
        elif stack:
            stack[-1]["attrs"][match.group(6)] = [float(value) for value in match.group(7).replace('"', "").replace(",", " ").split()]
    if stack or root is None:
        raise ValueError(f"{path}: no complete library group")
    members = []
    for cell in root["children"]:
        if cell["group"] == "cell":
            for child in cell["children"]:
                members += child["children"] if child["group"] == "bus" else [child]
    for pin in members:
        if pin["group"] == "pin":
            arcs = []
            for timing in pin["children"]:
                if timing["group"] != "timing":
                    continue
                arc = {"related": timing["attrs"].get("related_pin", "").strip('"'),
                       "type": timing["attrs"].get("timing_type", "")}
                for table in timing["children"]:
                    arc[table["group"]] = (table["attrs"].get("index_1"), table["attrs"].get("values"))
                arcs.append(arc)
            pins[pin["name"]] = {"direction": pin["attrs"].get("direction"), "arcs": arcs,
                                 "capacitance": float(pin["attrs"].get("capacitance", 0.0))}
    return pins


def jobs(args):
    pins = liberty_pins(args.lib)
    lines = []
    for name, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            if arc["type"] == "setup_rising":
                lines.append(f"setup {name} {arc['related']} -")
            elif arc["type"] == "rising_edge":
                index = arc["cell_rise"][0]
                for load in (index[0], index[len(index) // 2]):
                    lines.append(f"output {name} {arc['related']} {load:g}")
            elif arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                lines.append(f"tree_{arc['type'][:3]} {name} - -")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} arcs from {args.lib}")
    return 0 if lines else 1


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("a delay table has no two points")
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def tree_value(arc, edge):
    index, values = arc[f"cell_{edge}"]
    if index is not None or len(values) != 1:
        raise ValueError(f"a {arc['type']} arc is a table, not a single value")
    return values[0]


def compare_liberty(args):
    pins = liberty_pins(args.lib)
    lines = []
    worst = {"setup": 0.0, "output": 0.0, "tree": 0.0}
    outputs = []
    compared = 0

    # A clock pin's minimum clock tree path must not exceed its maximum.
    trees = {}
    for name, pin in sorted(pins.items()):
        arcs = {arc["type"][:3]: arc for arc in pin["arcs"] if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
        if not arcs:
            continue
        trees[name] = set()
        if len(arcs) != 2 or len([arc for arc in pin["arcs"] if "clock_tree_path" in arc["type"]]) != 2:
            lines.append(f"FAIL clock tree {name}: not exactly one min and one max clock tree path arc")
            continue
        for edge in ("rise", "fall"):
            low, high = tree_value(arcs["min"], edge), tree_value(arcs["max"], edge)
            verdict = "PASS" if high >= low else "FAIL"
            lines.append(f"{verdict} clock tree {name} {edge}: min {low:.2f} ps, max {high:.2f} ps"
                         f"{'' if high >= low else ', max below min'}")

    late_derate = None
    for line in open(args.results):
        if line.startswith("# late_derate "):
            late_derate = float(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            lines.append(f"FAIL unparsed result {line.rstrip()!r}")
            continue
        kind, port, clock, load, rise, fall, total = fields
        pin = pins.get(port)
        if pin is None:
            lines.append(f"FAIL {port}: not in {args.lib}")
            continue
        if kind in ("tree_min", "tree_max"):
            wanted = f"{kind[5:]}_clock_tree_path"
            arcs = [arc for arc in pin["arcs"] if arc["type"] == wanted]
            if len(arcs) != 1:
                lines.append(f"FAIL {port}: {len(arcs)} {wanted} arcs")
                continue
            trees.setdefault(port, set()).add(kind)
            for edge, measured in (("rise", rise), ("fall", fall)):
                model = tree_value(arcs[0], edge)
                error = model - float(measured)
                allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(float(measured)))
                worst["tree"] = max(worst["tree"], abs(error))
                compared += 1
                verdict = "PASS" if abs(error) <= allowed else "FAIL"
                lines.append(f"{verdict} {kind} {port} {edge}: model {model:.2f} ps, netlist {float(measured):.2f} ps, difference {error:+.2f} ps")
            continue
        wanted = "setup_rising" if kind == "setup" else "rising_edge"
        arcs = [arc for arc in pin["arcs"] if arc["type"] == wanted and arc["related"] == clock]
        if len(arcs) != 1:
            lines.append(f"FAIL {port}: {len(arcs)} {wanted} arcs to {clock}")
            continue
        # An output's table is read at the parent's load, once alone and once
        # with the pin's capacitance, which some parents add to their net, and
        # the worse of the two counts. The netlist carries the parent's load
        # beside the port's own wire.
        if kind == "output":
            own = float(total) - float(load)
            if own < -0.001:
                lines.append(f"FAIL output {port}: {float(total):.4f} fF on the net is less than the load of {load} fF")
                continue
        # A clock-to-output arc is a cell arc, which the parent derates as the
        # netlist session derates the unit's own cells.
        if kind == "output" and late_derate is None:
            lines.append(f"FAIL output {port}: the results give no late derate")
            continue
        scale = late_derate if kind == "output" else 1.0
        for edge, measured in (("rise", rise), ("fall", fall)):
            table = arcs[0][f"{edge}_constraint" if kind == "setup" else f"cell_{edge}"]
            model = scale * lookup(table, float(load) if kind == "output" else 0.0)
            if measured == "none":
                lines.append(f"FAIL {kind} {port} {edge}: no timed path in the netlist for a model value of {model:.1f} ps")
                continue
            error = model - float(measured)
            detail = ""
            model_text = f"model {model:.2f} ps"
            netlist_text = f"netlist {float(measured):.2f} ps"
            if kind == "output":
                counted = scale * lookup(table, float(load) + pin["capacitance"])
                if abs(counted - float(measured)) > abs(error):
                    error = counted - float(measured)
                outputs.append((error, port, edge, load))
                detail = f" at {load} fF"
                if pin["capacitance"] > 0.0:
                    model_text += f" ({counted:.2f} ps with the pin's {pin['capacitance']:.4f} fF)"
                netlist_text += f" with its own {own:.4f} fF"
            allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(float(measured)))
            worst[kind] = max(worst[kind], abs(error))
            compared += 1
            verdict = "PASS" if abs(error) <= allowed else "FAIL"
            lines.append(f"{verdict} {kind} {port} {edge}{detail} to {clock}: {model_text}, {netlist_text}, difference {error:+.2f} ps")
    for name, kinds in sorted(trees.items()):
        for kind in sorted({"tree_min", "tree_max"} - kinds):
            lines.append(f"FAIL {kind} {name}: no netlist value for the clock tree path arc")
    lines.append(f"INFO {compared} values compared, worst difference setup {worst['setup']:.2f} ps, "
                 f"clock to output {worst['output']:.2f} ps, clock tree path {worst['tree']:.2f} ps, "
                 f"allowed {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%")
    if outputs:
        early, late = min(outputs), max(outputs)
        lines.append(f"INFO at the parent's load the model's clock to output differs from the netlist's by "
                     f"{early[0]:+.2f} ps ({early[1]} {early[2]} at {early[3]} fF) to {late[0]:+.2f} ps "
                     f"({late[1]} {late[2]} at {late[3]} fF)")
    if compared == 0:
        lines.append("FAIL no value compared")
    return report(lines, args.report, "HANDOFF_LIBERTY")


# LEF
def lef_macro(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    for raw in open(path):
        fields = raw.replace(";", " ; ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"name": fields[1], "size": None, "origin": (0.0, 0.0)}
        elif macro and fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif macro and fields[0] == "ORIGIN":
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif macro and fields[0] == "PIN":
            pin = {"direction": None, "shapes": set()}
            pins[fields[1]] = pin
        elif pin is not None and fields[0] == "DIRECTION":
            pin["direction"] = fields[1]
        elif pin is not None and fields[0] == "LAYER":
            layer = fields[1]
        elif pin is not None and fields[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in fields[1:5])
            pin["shapes"].add((layer, box))
        elif pin is not None and fields[0] == "END" and len(fields) > 1 and fields[1] != "":
            if fields[1] in pins and pins[fields[1]] is pin:
                pin = None
    return macro, pins


def def_layout(path):
    die = None
    units = None
    pins = {}
    inside = False
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement.append(line)
                if line.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    name = text.split()[1]
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    shapes = set()
                    for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        if placed is None or placed.group(3) != "N":
                            raise ValueError(f"{path}: pin {name} is not placed in orientation N")
                        x, y = int(placed.group(1)), int(placed.group(2))
                        shapes.add((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
                    pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    return die, units, pins


def check_lef(args):
    lines = []
    macro, lef_pins = lef_macro(args.lef)
    die, units, def_pins = def_layout(args.layout)
    if macro is None or die is None or units is None:
        lines.append("FAIL the LEF macro, the DEF die area or the DEF units could not be read")
        return report(lines, args.report, "HANDOFF_LEF")
    if macro["name"] != args.level:
        lines.append(f"FAIL macro is named {macro['name']}, not {args.level}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.0005 or abs(macro["size"][1] - height) > 0.0005:
        lines.append(f"FAIL SIZE {macro['size']} against the die {width:.3f} x {height:.3f} um")
    else:
        lines.append(f"PASS SIZE {width:.3f} BY {height:.3f} as the die")
    if die[0] != 0 or die[1] != 0 or macro["origin"] != (0.0, 0.0):
        lines.append(f"FAIL the die starts at {die[:2]} and the LEF origin is {macro['origin']}; both must be 0 0")
    for name in sorted(set(def_pins) - set(lef_pins)):
        lines.append(f"FAIL pin {name} is in the layout but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        lines.append(f"FAIL pin {name} is in the LEF but not in the layout")
    matched = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            lines.append(f"FAIL pin {name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the layout")
            continue
        if lef_pin["shapes"] != def_pin["shapes"]:
            lines.append(f"FAIL pin {name}: LEF shapes {sorted(lef_pin['shapes'])[:3]} against layout shapes {sorted(def_pin['shapes'])[:3]}")
            continue
        outside = [shape for shape in lef_pin["shapes"] if shape[1][0] < 0 or shape[1][1] < 0
                   or shape[1][2] > round(width * 1000) or shape[1][3] > round(height * 1000)]
        if outside:
            lines.append(f"FAIL pin {name} has a shape outside the outline: {outside[0]}")
            continue
        matched += 1
    lines.append(f"INFO {matched} of {len(def_pins)} layout pins match the LEF in name, direction and shapes")
    return report(lines, args.report, "HANDOFF_LEF")


# NETLIST
def check_netlist(args):
    lines = []
    netlist = dict(line.split() for line in open(args.netlist_cells) if line.strip())
    layout = dict(line.split() for line in open(args.layout_cells) if line.strip())
    clean = lambda name: name.replace("\\", "")
    netlist = {clean(name): master for name, master in netlist.items()}
    layout = {clean(name): master for name, master in layout.items()}
    missing = sorted(set(layout) - set(netlist))
    extra = sorted(set(netlist) - set(layout))
    for name in missing[:20]:
        lines.append(f"FAIL {name} ({layout[name]}) is in the layout but not in the netlist")
    for name in extra[:20]:
        lines.append(f"FAIL {name} ({netlist[name]}) is in the netlist but not in the layout")
    if len(missing) + len(extra) > 40:
        lines.append(f"FAIL {len(missing)} missing and {len(extra)} extra instances in all")
    changed = [name for name in set(netlist) & set(layout) if netlist[name] != layout[name]]
    for name in sorted(changed)[:20]:
        lines.append(f"FAIL {name} is {netlist[name]} in the netlist and {layout[name]} in the layout")
    lines.append(f"INFO {len(netlist)} netlist instances, {len(layout)} layout instances with a timing model")
    if not netlist or not layout:
        lines.append("FAIL an instance list is empty")
    return report(lines, args.report, "HANDOFF_NETLIST")


# MANIFEST
def manifest(args):
    project = os.path.abspath(args.project)
    head = subprocess.run(["git", "-C", project, "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "-C", project, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    origins = dict(item.split("=", 1) for item in args.origin)
    lines = [f"release {args.release}",
             f"commit {head}, working tree {'differs from it' if dirty else 'clean'}",
             f"run {args.run or 'not named'}",
             "",
             "views"]
    for path in args.files:
        name = os.path.basename(path)
        lines.append(f"{md5(path)}  {name}  {origins.get(name, 'hand-off')}")
    lines += ["", "sources"]
    lines += [line.rstrip() for line in open(args.sources) if line.strip()]
    lines += ["", "checks"]
    for path in args.checks:
        verdicts = [line.rstrip() for line in open(path) if line.startswith("HANDOFF_")]
        if len(verdicts) != 1:
            raise ValueError(f"{path} has no verdict")
        lines.append(f"{verdicts[0]}  {relative(os.path.abspath(path), project)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("--project", required=True)
    command.add_argument("--dry", required=True)
    command.add_argument("--level", action="append", required=True)
    command.add_argument("--extra", nargs="*", default=[])
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("sdc")
    command.add_argument("--project", required=True)
    command.add_argument("--toml", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("jobs")
    command.add_argument("--lib", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare-liberty")
    command.add_argument("--lib", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--tolerance-ps", type=float, default=2.0)
    command.add_argument("--tolerance-pct", type=float, default=1.0)
    command.add_argument("--report", required=True)

    command = commands.add_parser("check-lef")
    command.add_argument("--level", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("check-netlist")
    command.add_argument("--netlist-cells", required=True)
    command.add_argument("--layout-cells", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--project", required=True)
    command.add_argument("--release", required=True)
    command.add_argument("--run", default="")
    command.add_argument("--sources", required=True)
    command.add_argument("--checks", nargs="+", required=True)
    command.add_argument("--origin", nargs="*", default=[])
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"sources": sources, "sdc": sdc, "jobs": jobs, "compare-liberty": compare_liberty,
                "check-lef": check_lef, "check-netlist": check_netlist, "manifest": manifest}
    try:
        return handlers[args.command.replace("_", "-")](args)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
