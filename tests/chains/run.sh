#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scripts/chains
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
lane_summary=${LANE_SCAN_SUMMARY:-$root/build/flow/ufr_lane/reports/scan_summary.txt}
top_summary=${TOP_SCAN_SUMMARY:-$root/build/flow/hopen_ufr/reports/scan_summary.txt}

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

level=${1:-}
[ $# -gt 0 ] && shift
case $level in
  lane)
    lane_netlist=${1:-$root/build/flow/ufr_lane/6_final.v}
    netlists=$lane_netlist
    bench=ufr_lane_chains_tb
    ;;
  top)
    top_netlist=${1:-$root/build/flow/hopen_ufr/6_final.v}
    lane_netlist=${2:-$root/build/flow/ufr_lane/6_final.v}
    netlists="$top_netlist $lane_netlist"
    bench=ufr_top_chains_tb
    ;;
  *)
    fail "usage: run.sh lane [LANE_NETLIST] | run.sh top [TOP_NETLIST [LANE_NETLIST]]"
    ;;
esac
for netlist in $netlists; do
  [ -r "$netlist" ] || fail "cannot read $netlist"
done
[ -d "$kit" ] || fail "no cell models in $kit"

work=$build/$level
rm -rf "$work/models"
mkdir -p "$work/models"
cd "$root"

# CELL MODELS
# The kit has behavioural models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so each flavour gets a renamed copy.
# With the kit's table models of flops and no delays, Verilator lets a
# flop behind a deeper clock buffer take the value launched on the same
# edge, and the top's chains come out short. The scan flops and clock
# gates are therefore replaced by edge-triggered models, and a netlist
# with any other sequential cell is refused.
models=
for vt in R L SL; do
  for model in "$kit"/asap7sc7p5t_AO_*.v "$kit"/asap7sc7p5t_INVBUF_*.v "$kit"/asap7sc7p5t_OA_*.v \
               "$kit"/asap7sc7p5t_SIMPLE_*.v "$kit"/empty.v tests/chains/asap7_scan_cells.v; do
    copy=$work/models/$(basename "$model" .v)_$vt.v
    sed -e "s/_ASAP7_75t_R\([ (;]\)/_ASAP7_75t_$vt\1/g" "$model" > "$copy"
    models="$models -v $copy"
  done
done
others=$(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R.*/\1/p' "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v |
  grep -v -x -F "$(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R.*/\1/p' tests/chains/asap7_scan_cells.v)" |
  paste -s -d '|')
for netlist in $netlists; do
  if grep -q -E "^ *($others)_ASAP7_75t_(R|L|SL) " "$netlist"; then
    fail "$netlist holds sequential cells other than scan flops and clock gates"
  fi
done

# SRAM MODELS
# The behavioural models are renamed and wrapped by models that print
# every enabled edge, so the enables can be judged against the shift.
for macro in fakeram_256x64 fakeregfile_128x64; do
  sed "s/^module $macro\b/module ${macro}_model/" "tb/macros/$macro.v" > "$work/models/${macro}_model.v"
done
srams=$(grep -c '^ *fake\(ram\|regfile\)_[0-9x]* ' "$lane_netlist" || true)
[ "$srams" -gt 0 ] || fail "no SRAM instance in $lane_netlist"
if [ "$level" = top ]; then
  lanes=$(grep -c '^ *ufr_lane ' "$top_netlist" || true)
  [ "$lanes" -gt 0 ] || fail "no ufr_lane instance in $top_netlist"
  srams=$((srams * lanes))
fi

# STITCHED LENGTHS
# The lane's chain lengths come from its stitch summary. A top chain is
# the top's own segment from the top summary plus the lane chain that it
# joins. Without a lane summary, the lengths that the lane run measured
# on the same lane netlist stand in.
lane_sum=$(cksum < "$lane_netlist" | cut -d' ' -f1)
lane_measured=$build/lane_lengths.txt
if [ -r "$lane_summary" ]; then
  lane_lengths=$(awk '$1 == "chain" { print $2, $4 }' "$lane_summary")
  echo "lane chains from $lane_summary"
elif [ "$level" = top ] && [ -r "$lane_measured" ] && [ "$(head -1 "$lane_measured")" = "$lane_sum" ]; then
  lane_lengths=$(tail -n +2 "$lane_measured")
  echo "lane chains as measured on $lane_netlist"
else
  fail "no lane chain lengths: $lane_summary is missing"
fi
lane_length() {
  printf '%s\n' "$lane_lengths" | awk -v chain="$1" '$1 == chain { print $2 }'
}

plusargs=
if [ "$level" = lane ]; then
  for k in 0 1 2 3; do
    length=$(lane_length $k)
    [ -n "$length" ] || fail "chain $k missing in the lane summary"
    plusargs="$plusargs +length$k=$length"
  done
else
  [ -r "$top_summary" ] || fail "cannot read $top_summary"
  echo "top chains from $top_summary"
  segments=$(awk '
    $1 != "chain" { next }
    $6 == "then" || $6 == "after" {
      pin = $8
      gsub(/[^0-9]/, "", pin)
      print $2, $4, pin
      next
    }
    { print $2, $4, "-" }' "$top_summary")
  [ -n "$segments" ] || fail "no chain in $top_summary"
  plusargs=$(printf '%s\n' "$segments" | while read -r chain own pin; do
    if [ "$pin" = - ]; then
      echo "+length$chain=$own"
    else
      below=$(lane_length "$pin")
      if [ -n "$below" ]; then
        echo "+length$chain=$((own + below))"
      else
        echo "+length$chain=-1"
      fi
    fi
  done | tr '\n' ' ')
fi

# BUILD
# Icarus needs minutes for every thousand shift cycles of one lane, so
# Verilator builds the bench. At the top the lane is built once as its
# own block for all its instances, which brings the build from over half
# an hour down to a few minutes. The build is kept while its inputs are
# the same.
sources="tests/chains/ufr_chain_check.sv tests/chains/$bench.sv \
  tests/chains/fakeram_256x64_watch.v tests/chains/fakeregfile_128x64_watch.v \
  $work/models/fakeram_256x64_model.v $work/models/fakeregfile_128x64_model.v $netlists"
options=
if [ "$level" = top ]; then
  printf '`verilator_config\nhier_block -module "ufr_lane"\n' > "$work/lane.vlt"
  options="--hierarchical $work/lane.vlt"
fi
obj=$work/obj
# shellcheck disable=SC2086
stamp=$( (echo "$options"; cat $sources "$work"/models/*.v) | cksum)
if [ ! -x "$obj/$bench" ] || [ "$(cat "$obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$obj/stamp"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $options \
    --top-module $bench --Mdir "$obj" -o $bench --build-jobs 4 \
    $sources $models > "$work/build.log" 2>&1 || {
    grep '%Error' "$work/build.log" | head -20
    fail "build failed, see $work/build.log"
  }
  echo "$stamp" > "$obj/stamp"
fi

# RUN
# Flops start from random values, which the flush clears.
log=$work/run.log
# shellcheck disable=SC2086
"$obj/$bench" +verilator+rand+reset+2 +verilator+seed+1 $plusargs > "$log" 2>&1 || true
grep -E '^(chain|FIGURE|ERROR)' "$log" | head -200
chains=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1)
if [ "$level" = lane ] && [ "$chains" = PASS ]; then
  {
    echo "$lane_sum"
    sed -n 's/^FIGURE scan_chain_\([0-9]*\) \([0-9]*\)$/\1 \2/p' "$log"
  } > "$lane_measured"
fi

# SRAM ENABLES IN SHIFT
# Every SRAM must have been enabled before the shift, which shows that
# its report is seen, and none may be enabled between the bench's shift
# markers.
enables=$(awk -v expected="$srams" '
  /^shift starts/ { shifting = 1; started = 1; next }
  /^shift ends/ { shifting = 0; ended = 1; next }
  $1 != "SRAM" { next }
  shifting {
    enabled++
    if (enabled <= 10)
      print "ERROR in shift: " $0
    next
  }
  !ended { seen[$2] = 1 }
  END {
    count = 0
    for (name in seen)
      count++
    if (!started || !ended)
      print "ERROR no complete shift in the log"
    if (count < expected)
      print "ERROR only " count " of " expected " SRAMs enabled before the shift"
    print "SRAMs enabled before the shift: " count " of " expected ", enabled edges in shift: " enabled + 0
    print "FIGURE scan_sram_enables_in_shift " enabled + 0
    print (started && ended && count >= expected && !enabled) ? "PASS" : "FAIL"
  }' "$log")
printf '%s\n' "$enables" | grep -v -E '^(PASS|FAIL)$'

[ "$chains" = PASS ] || fail "chains failed, see $log"
[ "$(printf '%s\n' "$enables" | tail -1)" = PASS ] || fail "SRAM enables failed, see $log"
echo PASS
