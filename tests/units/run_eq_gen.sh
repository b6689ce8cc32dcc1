#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/eq_gen
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ufr_eq_gen_tb --Mdir "$build/obj" -o ufr_eq_gen_tb --build-jobs 4 \
  rtl/common/ufr_clock_gate.sv rtl/common/ufr_mont_mul.sv rtl/top/ufr_eq_gen.sv -v "$cells" \
  tests/units/ufr_eq_gen_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/ufr_eq_gen_tb" > "$build/run.log" 2>&1 || true
grep -E '^(ERROR|FIGURE|full round)' "$build/run.log" | head -20
verdict=$(grep -v -E '^- |^FIGURE ' "$build/run.log" | grep -v '^\s*$' | tail -1)
echo "$verdict"
[ "$verdict" = "BENCH PASS" ]
