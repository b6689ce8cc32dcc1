#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REVIEW_UNIT_BUILD:-$root/build/review}
rtl=${REVIEW_UNIT_RTL:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

failed=0

# BUILD AND RUN
# Arguments: bench name, lane count (- for none), run tag, plusargs, sources.
# A bench is built once and run once for each tag.
run_bench() {
  name=$1
  lanes=$2
  tag=$3
  plusargs=$4
  shift 4
  obj=$build/${name}_$lanes
  parameter=""
  [ "$lanes" = "-" ] || parameter="-GLANES=$lanes"
  if [ ! -f "$obj.built" ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "${name}_tb" $parameter -Mdir "$obj" \
      "tests/units/${name}_tb.sv" "$@" "$rtl/common/ufr_clock_gate.sv" "$cells" > "$obj.build.log" 2>&1 \
      || { echo "$name $lanes: build failed, see $obj.build.log"; failed=1; return; }
    touch "$obj.built"
  fi
  log=$obj.$tag.log
  "$obj/V${name}_tb" $plusargs > "$log" 2>&1 || true
  grep -E '^ERROR' "$log" | head -5 || true
  verdict=$(grep -v -E '^- ' "$log" | grep -v '^\s*$' | tail -1)
  echo "$name $lanes $tag: $verdict"
  [ "$verdict" = "BENCH PASS" ] || failed=1
}

rm -f "$build"/*.built

# FIFO FLUSH UNDER RESETS
# The synchronizer model in tests/units replaces the two-flop one here.
for seed in 1 2 3; do
  run_bench ufr_front_reset - "seed$seed" "+seed=$seed" tests/units/ufr_sync_skew.sv \
    "$rtl/top/ufr_stream_in.sv" "$rtl/top/ufr_async_fifo.sv" "$rtl/top/ufr_core_reset.sv"
done

# WEIGHT CREDITS ON THE SPINE
for lanes in 6 7 8; do
  run_bench ufr_dist_credit "$lanes" run "" "$rtl/top/ufr_dist.sv"
done

# COMPLETE BLOCKS WAITING IN THE RING
run_bench ufr_lane_backlog - run "" "$rtl/lane/ufr_lane.sv" "$rtl/lane/ufr_lane_ctl.sv" "$rtl/lane/ufr_lane_in.sv" \
  "$rtl/lane/ufr_bfly.sv" "$rtl/lane/ufr_eval.sv" "$rtl/lane/ufr_acc.sv" "$rtl/common/ufr_mont_mul.sv" \
  "$rtl/common/ufr_rf_128x64.sv" "$rtl/common/ufr_sram_256x64.sv" tb/macros/fakeregfile_128x64.v \
  tb/macros/fakeram_256x64.v

exit $failed
