#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scripts/flat
cases=$root/tests/cases/flat
lib_cache=${LIB_CACHE:-$root/build/flow/lib}

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

ls "$lib_cache"/asap7sc7p5t_*_TT_nldm_*.lib > /dev/null 2>&1 || fail "no Liberty files in $lib_cache (make libs)"
mkdir -p "$build"
cd "$root"

# The test design has two lanes and one top register at the end of a long
# clock branch, so the top's core registers spread over 100 ps at SS.
# Each case runs scripts/flat_timing.tcl on it without parasitics, with
# the clocks propagated through its own buffers, and names the line that
# the case must print.
run_case() {
  name=$1
  expected=$2
  shift 2
  log=$build/$name.log
  if env PROJECT_DIR="$root" LIB_CACHE="$lib_cache" FLAT_PARASITICS=none FLAT_CLOCKS=propagated \
      FLAT_LANE_NETLIST="$cases/ufr_lane.v" FLAT_TOP_NETLIST="$cases/hopen_ufr.v" "$@" \
      sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  tail -1 "$log" | grep -q -x "$verdict" || fail "$name: no verdict in $log"
  if [ "$expected" = PASS ]; then
    [ "$verdict" = PASS ] || fail "$name: failed, see $log"
  else
    [ "$verdict" = FAIL ] || fail "$name: passed, but must fail with: $expected"
    grep -q -F "$expected" "$log" || fail "$name: failed without: $expected"
  fi
  echo "$name: $verdict as expected"
}

# CLEAN CORNER
run_case typical PASS FLAT_MODE=func FLAT_CORNER=TT
run_case shift PASS FLAT_MODE=shift FLAT_CORNER=SS

# CORE CLOCK SPREAD
run_case spread "core_clk spread over the top's registers" FLAT_MODE=func FLAT_CORNER=SS

# PORT BUDGET REFERENCE
run_case reference "reference of core_clk is a lane register" FLAT_MODE=func FLAT_CORNER=TT FLAT_REFERENCE=all

# CLOCK SLEW
run_case slew "clock slew of core_clk over its limit" FLAT_MODE=func FLAT_CORNER=TT FLAT_SDC="$cases/clock_slew.func.sdc"

echo PASS
