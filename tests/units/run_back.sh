#!/bin/sh
set -e

build=build/lane_back
rtl=${RTL_DIR:-rtl}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

run_bench() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "${name}_tb" -Mdir "$build/${name}_obj" \
    "tests/units/${name}_tb.sv" "$@" "$rtl/common/ufr_clock_gate.sv" "$cells" > "$build/${name}_build.log" 2>&1 || return 1
  "$build/${name}_obj/V${name}_tb" > "$build/${name}_run.log" 2>&1 || return 1
  grep -e "^FIGURE" -e "^ERROR" -e "^BENCH" "$build/${name}_run.log"
  if grep -q -e "^BENCH FAIL" -e "^ERROR" "$build/${name}_run.log"; then
    return 1
  fi
  grep -q "^BENCH PASS" "$build/${name}_run.log"
}

status=0

run_bench ufr_acc "$rtl/lane/ufr_acc.sv" || status=1

run_bench ufr_eval "$rtl/lane/ufr_eval.sv" "$rtl/common/ufr_mont_mul.sv" "$rtl/common/ufr_rf_128x64.sv" \
  tb/macros/fakeregfile_128x64.v || status=1

run_bench ufr_lane "$rtl/lane/ufr_lane.sv" "$rtl/lane/ufr_lane_ctl.sv" "$rtl/lane/ufr_lane_in.sv" \
  "$rtl/lane/ufr_bfly.sv" "$rtl/lane/ufr_eval.sv" "$rtl/lane/ufr_acc.sv" "$rtl/common/ufr_mont_mul.sv" \
  "$rtl/common/ufr_rf_128x64.sv" "$rtl/common/ufr_sram_256x64.sv" tb/macros/fakeregfile_128x64.v \
  tb/macros/fakeram_256x64.v || status=1

exit $status
