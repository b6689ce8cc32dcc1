#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module ufr_shift_tb --Mdir "$build/obj" -o ufr_shift_tb --build-jobs 4 \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.v -v "$cells" tests/shift/ufr_shift_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
for seed in 1 2 3; do
  "$build/obj/ufr_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/run.$seed.log" 2>&1 || true
  verdict=$(grep -v -E '^- ' "$build/run.$seed.log" | grep -v '^\s*$' | tail -1)
  echo "start state $seed: $verdict"
  grep -m 5 '^ERROR\|^functional' "$build/run.$seed.log" | sed 's/^/    /' || true
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
