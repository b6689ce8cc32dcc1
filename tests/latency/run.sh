#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/latency
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ufr_latency_tb --Mdir "$build/obj" -o ufr_latency_tb --build-jobs 4 \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.v -v "$cells" tests/latency/ufr_latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/ufr_latency_tb" > "$build/run.log" 2>&1 || true
grep -v -E '^- ' "$build/run.log"
verdict=$(grep -v -E '^- |^FIGURE ' "$build/run.log" | grep -v '^\s*$' | tail -1)
[ "$verdict" = "BENCH PASS" ]
