#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/constraints
. "$root/tests/expect.sh"
rm -rf "$work"
mkdir -p "$work"

lane_db=$root/build/flow/ufr_lane/3_place.odb
if [ ! -f "$lane_db" ]; then
  echo "FAIL $lane_db is missing (make lane-place first)"
  exit 1
fi

# The lane's shift mode as sign-off reads it, on its placed database.
shift_check() {
  env DESIGN=ufr_lane SETUP="$root/flow/ufr_lane/setup.tcl" BLOCK_DIR="$work" CHECK_DB="$lane_db" \
    PROJECT_DIR="$root" FLOW_DIR="$root/flow" LIB_CACHE="${LIB_CACHE:-$root/build/flow/lib}" CHECK_SDC="$1,$root/constraints/ufr_lane.clock_port.sdc" \
    openroad -exit -no_init -threads 4 "$root/tests/constraints/shift_clocks.tcl" > "$2" 2>&1
  grep -q "^SHIFT_CHECK PASS" "$2"
}

expect shift_sdc PASS "SHIFT_CHECK PASS" "$work/shift.log" \
  shift_check "$root/constraints/ufr_lane.shift.sdc" "$work/shift.log"

# The same with test_mode held at 1 by case analysis.
cp "$root/constraints/ufr_lane.shift.sdc" "$work/test_mode_case.sdc"
echo "set_case_analysis 1 [get_ports test_mode]" >> "$work/test_mode_case.sdc"
expect shift_sdc_test_mode_case FAIL "SHIFT_CHECK FAIL" "$work/test_mode_case.log" \
  shift_check "$work/test_mode_case.sdc" "$work/test_mode_case.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
