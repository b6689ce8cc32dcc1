#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/eco
cases=$root/tests/cases/eco
tool=$root/flow/hopen_ufr/eco_cones.py

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

mkdir -p "$build"
cd "$root"

# Each case runs the tool on the release netlist old.v against a new
# netlist and names the error that the case must give, or PASS.
run_case() {
  name=$1
  expected=$2
  new=$3
  log=$build/$name.log
  rm -f "$build/$name.json"
  if python3 "$tool" "$cases/old.v" "$new" --liberty "$cases/cells.lib" --out "$build/$name.json" > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  if [ "$expected" = PASS ]; then
    [ "$verdict" = PASS ] || fail "$name: failed, see $log"
  else
    [ "$verdict" = FAIL ] || fail "$name: passed, but must fail with: $expected"
    grep -q -F "$expected" "$log" || fail "$name: failed without: $expected (see $log)"
    [ ! -e "$build/$name.json" ] || fail "$name: failed but wrote a patch"
  fi
  echo "$name: $verdict as expected"
}

# USAGE
python3 "$tool" --help | grep -q "^usage: eco_cones.py OLD.v NEW.v" || fail "help: no usage line"

# CHANGED PINS
# The new netlist changes the next state of r_count[0] and the enable of
# u_gate, renames both r_count flops by their type suffix and rebuilds the
# unchanged next state of r_flag from two inverters.
run_case changed PASS "$cases/new.v"
python3 - "$build/changed.json" "$cases/expected.json" <<'EOF' || fail "changed: patch differs from expected.json"
import json
import sys

patch = json.load(open(sys.argv[1]))
expected = json.load(open(sys.argv[2]))
errors = []
if patch["changed"] != expected["changed"]:
    errors.append(f"changed pins {patch['changed']}")
roots = [{key: root[key] for key in ("instance", "pin")} for root in patch["roots"]]
if roots != expected["roots"]:
    errors.append(f"roots {roots}")
leaves = sorted(patch["leaves"].values(), key=json.dumps)
if leaves != sorted(expected["leaves"], key=json.dumps):
    errors.append(f"leaves {leaves}")
for key, value in expected["summary"].items():
    if patch["summary"][key] != value:
        errors.append(f"summary {key} {patch['summary'][key]}")

# Every cone cell of this case drives its Y pin.
driven = {f"leaf:{leaf}" for leaf in patch["leaves"]}
driven.update(cell["pins"]["Y"] for cell in patch["cells"])
for cell in patch["cells"] + patch["roots"]:
    nets = cell["pins"].values() if "pins" in cell else [cell["net"]]
    for net in nets:
        if net not in driven and not net.startswith("const:"):
            errors.append(f"{net} has no driver in the patch")
for error in errors:
    print(error)
sys.exit(1 if errors else 0)
EOF
grep -q "^ECO cones: compared 9 pins over 4096 random patterns" "$build/changed.log" || fail "changed: no pattern count in the summary"

# REUSED NETS
# With the old netlist as the layout's, the new cone's inverter of r_count[0]
# is the old net _10_ and is not copied. A layout without that net must not
# have it reused.
reuse_case() {
  name=$1
  layout=$2
  expected=$3
  python3 "$tool" "$cases/old.v" "$cases/new.v" --liberty "$cases/cells.lib" --layout-netlist "$layout" \
    --out "$build/$name.json" > "$build/$name.log" 2>&1 || fail "$name: failed, see $build/$name.log"
  python3 - "$build/$name.json" "$expected" <<'EOF' || fail "$name: reuse of _10_ is not $expected"
import json
import sys

patch = json.load(open(sys.argv[1]))
reused = {"kind": "net", "name": "_10_"} in patch["leaves"].values()
copied = "INVx1_ASAP7_75t_L" in patch["summary"]["cells_by_master"]
sys.exit(0 if ((reused and not copied) if sys.argv[2] == "reused" else not reused) else 1)
EOF
  echo "$name: $expected as expected"
}
reuse_case reused "$cases/old.v" reused
grep -v '_10_' "$cases/old.v" > "$build/layout_without.v"
reuse_case not_reused "$build/layout_without.v" absent

# PORT NETS
# old_port.v is old.v with the output y driven by a port buffer from zbuf,
# a name that sorts after the port's. In new_port.v r_count[0] loads y xor b,
# so its cone needs y's function. The patch must take zbuf, the net ahead of
# the buffer, and never the port net y, whose load is the parent's.
python3 - "$cases" "$build" <<'EOF' || fail "port_net: cannot derive the case from old.v and new.v"
import sys

cases, build = sys.argv[1:]
edits = {
    "old": [("  wire _16_;\n", "  wire zbuf;\n"),
            ("    .B(c),\n    .Y(_16_)\n  );", "    .B(c),\n    .Y(zbuf)\n  );\n  BUFx2_ASAP7_75t_L _38_ (\n    .A(zbuf),\n    .Y(y)\n  );"),
            ("  assign y = _16_;\n", "")],
    "new": [("  AO21x1_ASAP7_75t_L _61_ (\n    .A1(_40_),\n    .A2(c),\n    .B(b),",
             "  XOR2x2_ASAP7_75t_L _61_ (\n    .A(_47_),\n    .B(b),")],
}
for name, pairs in edits.items():
    text = open(f"{cases}/{name}.v").read()
    for before, after in pairs:
        if text.count(before) != 1:
            sys.exit(f"{name}.v: no single {before!r}")
        text = text.replace(before, after)
    open(f"{build}/{name}_port.v", "w").write(text)
EOF
python3 "$tool" "$build/old_port.v" "$build/new_port.v" --liberty "$cases/cells.lib" --layout-netlist "$build/old_port.v" \
  --out "$build/port_net.json" > "$build/port_net.log" 2>&1 || fail "port_net: failed, see $build/port_net.log"
python3 - "$build/port_net.json" <<'EOF' || fail "port_net: the patch loads the port net y, or does not reuse zbuf"
import json
import sys

patch = json.load(open(sys.argv[1]))
nets = {leaf["name"] for leaf in patch["leaves"].values() if leaf["kind"] == "net"}
pins = {net for cell in patch["cells"] for net in cell["pins"].values()}
sys.exit(0 if "zbuf" in nets and "y" not in nets and "y" not in pins else 1)
EOF
echo "port_net: zbuf reused, y not loaded as expected"

# BAD INPUTS
sed 's/assign y = _47_;/assign y = _47_ | _46_;/' "$cases/new.v" > "$build/unparsable.v"
run_case unparsable "unparsable.v:105: cannot parse" "$build/unparsable.v"

sed 's/\\r_flag\$_DFF_P_ /\\r_mode$_DFF_P_ /' "$cases/new.v" > "$build/missing_register.v"
run_case missing_register "state elements have no match in the old netlist: r_mode\$_DFF_P_" "$build/missing_register.v"

sed 's/NAND2x1_ASAP7_75t_L _66_/NOR2x1_ASAP7_75t_L _66_/' "$cases/new.v" > "$build/unknown_cell.v"
run_case unknown_cell "no Liberty cell for NOR2x1_ASAP7_75t_L" "$build/unknown_cell.v"

echo PASS
