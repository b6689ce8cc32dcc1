#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=0.909
runs=${*:-"workload:1 idle:2 two_lane:3 resets:4 protocol:5 backpressure:6 edges:7 cases:8 mixed:9 mixed:10 resets:11"}

mkdir -p "$build"
cd "$root"

# BUILD
[ "${SKIP_BUILD:-0}" = 1 ] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ufr_tb --Mdir "$build/obj" -o ufr_tb --build-jobs 4 \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.v -v "$cells" tb/ufr_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# RUNS
failed=0
for run in $runs; do
  test=${run%%:*}
  seed=${run#*:}
  [ "$seed" = "$run" ] && seed=1
  log=$build/$test.$seed.log
  start=$(date +%s.%N)
  "$build/obj/ufr_tb" +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  printf '%-14s seed %-3s %6.2f s  %s\n' "$test" "$seed" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done
exit $failed
