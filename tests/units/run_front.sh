#!/bin/sh
set -e

build=build/lane_front
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

run_bench() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "${name}_tb" -Mdir "$build/${name}_obj" \
    "tests/units/${name}_tb.sv" "$@" > "$build/${name}_build.log" 2>&1
  "$build/${name}_obj/V${name}_tb" | tee "$build/${name}_run.log"
  grep -q "^BENCH PASS" "$build/${name}_run.log"
  ! grep -q -e "^BENCH FAIL" -e "^ERROR" "$build/${name}_run.log"
}

run_bench ufr_mont_mul rtl/common/ufr_mont_mul.sv
run_bench ufr_bfly rtl/lane/ufr_lane_in.sv rtl/lane/ufr_bfly.sv rtl/common/ufr_mont_mul.sv \
  rtl/common/ufr_sram_256x64.sv rtl/common/ufr_clock_gate.sv tb/macros/fakeram_256x64.v "$cells"
