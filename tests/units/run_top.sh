#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_UNIT_BUILD:-$root/build/top_rtl/units}
rtl=${TOP_UNIT_RTL:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

failed=0

run_bench() {
  name=$1
  lanes=$2
  shift 2
  obj=$build/${name}_$lanes
  parameter=""
  [ "$lanes" = "-" ] || parameter="-GLANES=$lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "${name}_tb" $parameter -Mdir "$obj" \
    "tests/units/${name}_tb.sv" "$@" "$rtl/common/ufr_clock_gate.sv" "$cells" > "$obj.build.log" 2>&1 \
    || { echo "$name $lanes: build failed, see $obj.build.log"; failed=1; return; }
  "$obj/V${name}_tb" > "$obj.log" 2>&1 || true
  verdict=$(grep -v -E '^- ' "$obj.log" | grep -v '^\s*$' | tail -1)
  echo "$name $lanes: $verdict"
  [ "$verdict" = "BENCH PASS" ] || failed=1
}

run_bench ufr_decoder 8 "$rtl/top/ufr_decoder.sv"
run_bench ufr_front - "$rtl/top/ufr_stream_in.sv" "$rtl/top/ufr_async_fifo.sv" "$rtl/top/ufr_core_reset.sv" \
  "$rtl/common/ufr_sync.sv"
for lanes in 8 7 6; do
  run_bench ufr_reduce "$lanes" "$rtl/top/ufr_reduce.sv"
  run_bench ufr_dist "$lanes" "$rtl/top/ufr_dist.sv"
done

exit $failed
