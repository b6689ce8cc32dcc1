#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${HANDOFF_DIR:-$root/build/handoff}
work=$root/build/tests/handoff
tool="${PYTHON:-python3} $root/flow/handoff/handoff.py"
. "$root/tests/expect.sh"

rm -rf "$work"
mkdir -p "$work"

# STAMPS
# A small project with one level and its finish stage. Its stamp is written
# as the flow's stamp recipe writes it, then each input is changed in turn.
project=$work/project
flow=$project/build/flow/ufr_lane
signoff=$project/build/signoff/ufr_lane
mkdir -p "$project/flow/common" "$flow" "$signoff/parasitics"
echo "finish stage" > "$project/flow/common/finish.tcl"
echo "routed database" > "$flow/5_route.odb"
for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
  echo "$file" > "$flow/$file"
done
for corner in SS TT FF; do
  echo "$corner" > "$signoff/parasitics/$corner.spef"
done
echo "md5sum $project/flow/common/finish.tcl $flow/5_route.odb > $flow/finish.sum.new" > "$work/stamps.dry"
(cd "$project" && md5sum "$project/flow/common/finish.tcl" "$flow/5_route.odb" > "$flow/finish.sum")
sleep 1
touch "$flow/6_final.odb" "$flow/6_final.def"
sleep 1
touch "$flow/6_final.gds"
odb_sha=$(sha256sum "$flow/6_final.odb" | cut -d' ' -f1)
echo "{\"inputs\": {\"build/flow/ufr_lane/6_final.odb\": \"$odb_sha\"}}" > "$signoff/report.json"

sources() {
  $tool sources --project "$project" --dry "$work/stamps.dry" --level ufr_lane --report "$work/sources.txt" --out "$work/sources.sum"
}

expect stamps_current PASS "PASS ufr_lane finish current" "$work/sources.txt" sources

# The stamp holds the paths of another checkout, as one copied from it.
sed -i "s|$project/|/elsewhere/checkout/|" "$flow/finish.sum"
touch -d "@$(($(stat -c %Y "$flow/6_final.odb") - 1))" "$flow/finish.sum"
expect stamps_other_checkout PASS "PASS ufr_lane finish current" "$work/sources.txt" sources

echo "changed" >> "$project/flow/common/finish.tcl"
expect stamps_input_changed FAIL "FAIL ufr_lane finish stale: flow/common/finish.tcl has md5" "$work/sources.txt" sources
sed -i '$d' "$project/flow/common/finish.tcl"

echo "rerouted" >> "$flow/5_route.odb"
expect stamps_database_changed FAIL "FAIL ufr_lane finish stale: build/flow/ufr_lane/5_route.odb has md5" "$work/sources.txt" sources
sed -i '$d' "$flow/5_route.odb"

touch "$flow/finish.sum"
expect stamps_database_older FAIL "6_final.odb is older than its stamp" "$work/sources.txt" sources
touch -d "@$(($(stat -c %Y "$flow/6_final.odb") - 1))" "$flow/finish.sum"

touch -d "@$(($(stat -c %Y "$flow/6_final.def") - 1))" "$flow/6_final.gds"
expect gds_older FAIL "6_final.gds is older than 6_final.def" "$work/sources.txt" sources
touch "$flow/6_final.gds"

mv "$flow/6_final.odb" "$work/6_final.odb"
expect database_missing FAIL "6_final.odb is missing" "$work/sources.txt" sources
mv "$work/6_final.odb" "$flow/6_final.odb"

echo "{\"inputs\": {\"build/flow/ufr_lane/6_final.odb\": \"0\"}}" > "$signoff/report.json"
expect signoff_other_layout FAIL "sign-off read another" "$work/sources.txt" sources
echo "{\"inputs\": {\"build/flow/ufr_lane/6_final.odb\": \"$odb_sha\"}}" > "$signoff/report.json"

rm "$signoff/parasitics/TT.spef"
expect spef_missing FAIL "parasitics/TT.spef is missing" "$work/sources.txt" sources

echo "md5sum $project/flow/common/finish.tcl > $flow/finish.sum.new" > "$work/stamps.dry"
echo TT > "$signoff/parasitics/TT.spef"
expect stamps_input_dropped FAIL "no longer an input" "$work/sources.txt" sources

# A level whose finish stage the flow's recipes do not reach.
echo "md5sum $project/flow/common/finish.tcl $flow/5_route.odb > $flow/finish.sum.new" > "$work/stamps.dry"
expect finish_unlisted FAIL "FAIL hopen_ufr: the finish stage's stamp is not in the flow's recipes" "$work/sources.txt" \
  $tool sources --project "$project" --dry "$work/stamps.dry" --level ufr_lane --level hopen_ufr --report "$work/sources.txt" --out "$work/sources.sum"

# VIEWS
# Damaged copies of the lane's hand-off views, each against the same
# database and the same timing results as the real views.
lane_def=$root/build/flow/ufr_lane/6_final.def
logs=$handoff/logs/ufr_lane
top_logs=$handoff/logs/hopen_ufr
for file in "$handoff/ufr_lane.lef" "$handoff/ufr_lane_SS.lib" "$handoff/ufr_lane.v" "$logs/results_SS.txt" "$logs/layout_cells.txt" "$lane_def" \
  "$handoff/hopen_ufr_SS.lib" "$top_logs/results_SS.txt"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing (make handoff first)"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
done

expect lef_intact PASS "HANDOFF_LEF PASS" "$work/lef.txt" \
  $tool check-lef --level ufr_lane --lef "$handoff/ufr_lane.lef" --layout "$lane_def" --report "$work/lef.txt"

sed -e 's/^  PIN acc_valid$/  PIN acc_ready/' -e 's/^  END acc_valid$/  END acc_ready/' "$handoff/ufr_lane.lef" > "$work/pin_renamed.lef"
expect lef_pin_renamed FAIL "FAIL pin acc_valid is in the layout but not in the LEF" "$work/lef_renamed.txt" \
  $tool check-lef --level ufr_lane --lef "$work/pin_renamed.lef" --layout "$lane_def" --report "$work/lef_renamed.txt"

awk '/^  PIN in_ready$/ {pin = 1} pin && /DIRECTION OUTPUT/ {sub(/OUTPUT/, "INPUT"); pin = 0} {print}' "$handoff/ufr_lane.lef" > "$work/direction.lef"
expect lef_direction FAIL "FAIL pin in_ready is INPUT in the LEF and OUTPUT in the layout" "$work/lef_direction.txt" \
  $tool check-lef --level ufr_lane --lef "$work/direction.lef" --layout "$lane_def" --report "$work/lef_direction.txt"

# The width loses one 0.432 um step, whatever the lane's outline is.
awk '/^  SIZE [0-9.]+ BY / && !done {$2 = sprintf("%.3f", $2 - 0.432); $0 = "  " $0; done = 1} {print}' \
  "$handoff/ufr_lane.lef" > "$work/size.lef"
cmp -s "$handoff/ufr_lane.lef" "$work/size.lef" && { echo "lef_size: the damaged LEF equals the view"; exit 1; }
expect lef_size FAIL "FAIL SIZE" "$work/lef_size.txt" \
  $tool check-lef --level ufr_lane --lef "$work/size.lef" --layout "$lane_def" --report "$work/lef_size.txt"

expect liberty_intact PASS "HANDOFF_LIBERTY PASS" "$work/liberty.txt" \
  $tool compare-liberty --lib "$handoff/ufr_lane_SS.lib" --results "$logs/results_SS.txt" --report "$work/liberty.txt"

# Clock to output of acc_valid and setup of acc_drain scaled by 1.05.
awk '
  /^    pin\("acc_valid"\)/ {pin = "out"}
  /^    pin\("acc_drain"\)/ {pin = "in"}
  /^    pin\("/ && !/acc_valid|acc_drain/ {pin = ""}
  /timing_type : setup_rising/ {setup = 1}
  /timing_type : hold_rising/ {setup = 0}
  pin == "out" && /cell_rise/ {scale = 1}
  pin == "in" && setup && /rise_constraint/ {scale = 1}
  scale && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.05)
    sub(/"[^"]*"/, "\"" text "\"")
    scale = 0
  }
  {print}' "$handoff/ufr_lane_SS.lib" > "$work/scaled.lib"
expect liberty_clock_to_output_scaled FAIL "FAIL output acc_valid rise" "$work/liberty_scaled.txt" \
  $tool compare-liberty --lib "$work/scaled.lib" --results "$logs/results_SS.txt" --report "$work/liberty_scaled.txt"
expect liberty_setup_scaled FAIL "FAIL setup acc_drain rise" "$work/liberty_setup.txt" \
  $tool compare-liberty --lib "$work/scaled.lib" --results "$logs/results_SS.txt" --report "$work/liberty_setup.txt"

# The lane's model with its check arcs as write_timing_model wrote them,
# without the lane's own derates, against the derated netlist.
expect liberty_plain_checks FAIL "FAIL setup" "$work/liberty_plain_checks.txt" \
  $tool compare-liberty --lib "$logs/ufr_lane_SS_plain_checks.lib" --results "$logs/results_SS.txt" --report "$work/liberty_plain_checks.txt"
expect liberty_top_plain_checks FAIL "FAIL setup" "$work/liberty_top_plain_checks.txt" \
  $tool compare-liberty --lib "$top_logs/hopen_ufr_SS_plain_checks.lib" --results "$top_logs/results_SS.txt" --report "$work/liberty_top_plain_checks.txt"

# CLOCK TREE ARCS
# Both levels' clock pins against the insertion of their own netlists.
expect liberty_tree_intact PASS "PASS tree_max core_clk rise" "$work/liberty.txt" \
  $tool compare-liberty --lib "$handoff/ufr_lane_SS.lib" --results "$logs/results_SS.txt" --report "$work/liberty.txt"
expect liberty_top_tree_intact PASS "PASS tree_max core_clk rise" "$work/liberty_top.txt" \
  $tool compare-liberty --lib "$handoff/hopen_ufr_SS.lib" --results "$top_logs/results_SS.txt" --report "$work/liberty_top.txt"

# The top's clock pins as write_timing_model wrote them in R21, with the
# core clock's maximum below its minimum.
expect liberty_tree_order FAIL "FAIL clock tree core_clk rise: min 606.64 ps, max 339.35 ps, max below min" "$work/liberty_order.txt" \
  $tool compare-liberty --lib "$root/tests/cases/handoff/hopen_ufr_SS_r21_clocks.lib" \
  --results "$root/tests/cases/handoff/hopen_ufr_SS_clocks.results" --report "$work/liberty_order.txt"

# The lane's maximum clock tree path on the rising edge scaled by 0.95,
# which keeps it above the minimum.
awk '
  /^    pin\("core_clk"\)/ {pin = 1}
  /^    pin\("/ && !/core_clk/ {pin = 0}
  pin && /timing_type : max_clock_tree_path/ {tree = 1}
  tree && /values\(/ {
    match($0, /"[^"]*"/)
    sub(/"[^"]*"/, "\"" sprintf("%.5f", substr($0, RSTART + 1, RLENGTH - 2) * 0.95) "\"")
    tree = 0
  }
  {print}' "$handoff/ufr_lane_SS.lib" > "$work/tree_scaled.lib"
expect liberty_tree_scaled FAIL "FAIL tree_max core_clk rise" "$work/liberty_tree_scaled.txt" \
  $tool compare-liberty --lib "$work/tree_scaled.lib" --results "$logs/results_SS.txt" --report "$work/liberty_tree_scaled.txt"

grep -v '^tree_' "$logs/results_SS.txt" > "$work/results_without_tree.txt"
expect liberty_tree_unmeasured FAIL "FAIL tree_min core_clk: no netlist value" "$work/liberty_tree_unmeasured.txt" \
  $tool compare-liberty --lib "$handoff/ufr_lane_SS.lib" --results "$work/results_without_tree.txt" --report "$work/liberty_tree_unmeasured.txt"

# OUTPUT LOAD TABLES
# Each output is read at the parent's load and compared with the netlist at
# that load beside the port's own wire.
expect liberty_top_outputs_intact PASS "PASS output scan_out\\[25\\] rise at 1.44 fF" "$work/liberty_top.txt" \
  $tool compare-liberty --lib "$handoff/hopen_ufr_SS.lib" --results "$top_logs/results_SS.txt" --report "$work/liberty_top.txt"

# Three of the top's outputs as write_timing_model wrote them in R21, with
# the port's own wire in the index and in the pin's capacitance. Read at the
# parent's load alone, scan_out[25] is early by more than the tolerance.
cases=$root/tests/cases/handoff
expect liberty_outputs_r21 FAIL "FAIL output scan_out\\[25\\] rise at 1.44 fF" "$work/liberty_outputs_r21.txt" \
  $tool compare-liberty --lib "$cases/hopen_ufr_SS_r21_outputs.lib" --results "$cases/hopen_ufr_SS_outputs.results" \
  --report "$work/liberty_outputs_r21.txt"

# The same pins through the procs of views.tcl, with no STA session.
output_tables() {
  env VIEWS_SCRIPT="$root/flow/handoff/views.tcl" OUTPUT_TABLES_LIB="$1" OUTPUT_TABLES_OUT="$2" \
    sta -no_init -exit "$root/tests/handoff/output_tables.tcl"
}
expect output_tables_r21 PASS "OUTPUT_TABLES 3 outputs tabulated again" "$work/output_tables_r21.out" \
  output_tables "$cases/hopen_ufr_SS_r21_outputs.lib" "$work/outputs_shifted.lib"
expect liberty_outputs_shifted PASS "PASS output scan_out\\[25\\] rise at 1.44 fF" "$work/liberty_outputs_shifted.txt" \
  $tool compare-liberty --lib "$work/outputs_shifted.lib" --results "$cases/hopen_ufr_SS_outputs.results" \
  --report "$work/liberty_outputs_shifted.txt"

sed 's/^    variable_1 : total_output_net_capacitance;$/&\n    variable_2 : input_net_transition;/' "$cases/hopen_ufr_SS_r21_outputs.lib" > "$work/second_index.lib"
expect output_tables_second_index FAIL "is not indexed by the output load alone" "$work/output_tables_second_index.out" \
  output_tables "$work/second_index.lib" "$work/second_index_shifted.lib"

awk '!done && /^          values\(/ {sub(/"\);$/, "\", \"1.0,2.0,3.0,4.0,5.0,6.0,7.0\");"); done = 1} {print}' \
  "$cases/hopen_ufr_SS_r21_outputs.lib" > "$work/two_rows.lib"
expect output_tables_two_rows FAIL "more than one row of values" "$work/output_tables_two_rows.out" \
  output_tables "$work/two_rows.lib" "$work/two_rows_shifted.lib"

# The top's view with the own wire of scan_out[25] put back as its pin's
# capacitance, which a parent would add to a load that the tables count.
awk '/^    pin\("scan_out\[25\]"\)/ {pin = 1} pin && /capacitance :/ {sub(/: [^;]*;/, ": 1.7459;"); pin = 0} {print}' \
  "$handoff/hopen_ufr_SS.lib" > "$work/pin_counted.lib"
expect liberty_outputs_pin_counted FAIL "FAIL output scan_out\\[25\\] rise at 1.44 fF" "$work/liberty_pin_counted.txt" \
  $tool compare-liberty --lib "$work/pin_counted.lib" --results "$top_logs/results_SS.txt" --report "$work/liberty_pin_counted.txt"

# The first output buffer of the netlist is taken out, and its instance
# list is read back through the same linking session as the real one.
awk '!done && /^ BUFx[0-9]+_ASAP7_75t_[LRS]+ output[0-9]+ \(/ {skip = 1; done = 1}
  skip {if (/\);$/) skip = 0; next}
  {print}' "$handoff/ufr_lane.v" > "$work/cell_removed.v"
removed=$(diff "$handoff/ufr_lane.v" "$work/cell_removed.v" | grep -m1 -o 'output[0-9]*' || true)
[ -n "$removed" ] || { echo "FAIL no output buffer found to take out of the netlist"; exit 1; }

read_netlist() {
  env PROJECT_DIR="$root" FLOW_DIR="$root/flow" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" LIB_CACHE="${LIB_CACHE:-$root/build/flow/lib}" \
    HANDOFF_LEVEL=ufr_lane HANDOFF_CORNER=slow HANDOFF_NETLIST="$1" HANDOFF_INSTANCES="$2" HANDOFF_NETLIST_ONLY=1 \
    sta -no_init -exit -threads 2 "$root/flow/handoff/check_timing.tcl" > "$2.log" 2>&1 || return 1
  $tool check-netlist --netlist-cells "$2" --layout-cells "$logs/layout_cells.txt" --report "$3"
}

expect netlist_intact PASS "HANDOFF_NETLIST PASS" "$work/netlist.txt" \
  read_netlist "$handoff/ufr_lane.v" "$work/netlist_cells.txt" "$work/netlist.txt"
expect netlist_cell_removed FAIL "FAIL $removed .* is in the layout but not in the netlist" "$work/netlist_removed.txt" \
  read_netlist "$work/cell_removed.v" "$work/removed_cells.txt" "$work/netlist_removed.txt"

sed '0,/^ BUFx2_ASAP7_75t_L \(output[0-9]*\) (/s// BUFx2_ASAP7_75t_Q \1 (/' "$handoff/ufr_lane.v" > "$work/unknown_cell.v"
expect netlist_unknown_cell FAIL "NETLIST 1 instances without a timing model" "$work/unknown_cells.txt.log" \
  read_netlist "$work/unknown_cell.v" "$work/unknown_cells.txt" "$work/netlist_unknown.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
