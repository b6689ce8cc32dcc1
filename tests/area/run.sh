#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/area
work=$root/build/tests/area
tool="${PYTHON:-python3} $root/scripts/area_record.py"
. "$root/tests/expect.sh"

rm -rf "$work"
mkdir -p "$work"
record() {
  netlist=$1
  shift
  $tool "$netlist" --no-defaults --liberty "$cases/cells.lib" "$@"
}

# CLASSES AND UNITS
# The XOR reaches both units' registers and the tie both SI pins, so each
# is split. The gate and the tree buffer follow the clock to the
# accumulator, and one inverter drives nothing.
out=$work/lane.out
expect lane PASS '^total  *11  *1\.560 ' "$out" record "$cases/lane.v"
for line in '^clock-tree buffers  *1  *0\.073 ' '^hold buffers  *1  *0\.073 ' \
  '^accumulators  *1  *0\.36  *0\.57  *0\.10  *0\.00  *0\.93$' \
  '^butterfly multiplier  *1  *0\.36  *0\.22  *0\.10  *0\.00  *0\.58$' '^no load  *-  *-  *0\.04 '; do
  expect lane_report PASS "$line" "$out" true
done
expect stat PASS '^matches Yosys stat$' "$work/stat.out" record "$cases/lane.v" --stat "$cases/lane.stat"

# BAD INPUTS
sed 's/^       11    1.298 cells/       12    1.298 cells/' "$cases/lane.stat" > "$work/count.stat"
expect stat_count FAIL 'cell count or area differs from Yosys stat' "$work/stat_count.out" \
  record "$cases/lane.v" --stat "$work/count.stat"
sed 's/1.297620/1.341360/' "$cases/lane.stat" > "$work/area.stat"
expect stat_area FAIL 'cell count or area differs from Yosys stat' "$work/stat_area.out" \
  record "$cases/lane.v" --stat "$work/area.stat"
sed 's/NAND2x1_ASAP7_75t_L _12_/NAND2x7_ASAP7_75t_L _12_/' "$cases/lane.v" > "$work/unknown.v"
expect unknown_cell FAIL 'no Liberty cell for NAND2x7_ASAP7_75t_L' "$work/unknown_cell.out" record "$work/unknown.v"
sed -e 's/BUFx2_ASAP7_75t_L hold1/DHLx1_ASAP7_75t_L hold1/' -e 's/    .A(_03_),/    .CLK(core_clk),\n    .D(_03_),/' \
  -e 's/    .Y(_04_)/    .Q(_04_)/' "$cases/lane.v" > "$work/latch.v"
expect latch FAIL 'no class for DHLx1_ASAP7_75t_L' "$work/latch.out" record "$work/latch.v"
sed 's/    .B(c),/    .B(c),\n    .C(a),/' "$cases/lane.v" > "$work/pin.v"
expect pin FAIL 'NAND2x1_ASAP7_75t_L has no pin C' "$work/pin.out" record "$work/pin.v"
sed 's/^module ufr_lane/module other_block/' "$cases/lane.v" > "$work/module.v"
expect module FAIL 'no unit table for module other_block' "$work/module.out" record "$work/module.v"
expect liberty FAIL 'cannot read' "$work/liberty.out" record "$cases/lane.v" --liberty "$work/missing.lib"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
