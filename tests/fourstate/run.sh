#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scripts/fourstate
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
cd "$root"

# DESIGN
# With no argument the RTL runs, with the kit's model of the clock gate
# cell. Netlists given as arguments replace the RTL.
if [ $# -eq 0 ]; then
  name=rtl
  design="rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv"
  cells=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
else
  name=netlist
  design=
  for netlist in "$@"; do
    if [ ! -r "$netlist" ]; then
      echo "cannot read $netlist"
      echo FAIL
      exit 1
    fi
    design="$design $netlist"
  done

  # CELL MODELS
  # The kit has behavioural models for its RVT cells only. The LVT and SLVT
  # cells have the same functions, so each flavour gets a renamed copy.
  # Flop outputs get 10 ps, because zero-delay flops behind clock buffers
  # and gates would otherwise take the value launched on the same edge.
  cells=
  mkdir -p "$build/cells"
  for vt in R L SL; do
    for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
      copy=$build/cells/$(basename "$model" .v)_$vt.v
      sed -e "s/_ASAP7_75t_R\([ (;]\)/_ASAP7_75t_$vt\1/g" \
          -e 's/^\([[:space:]]*\)buf (\(Q\|QN\), /\1buf #0.01 (\2, /' "$model" > "$copy"
      cells="$cells $copy"
    done
  done
fi

# BUILD
# shellcheck disable=SC2086
iverilog -g2012 -o "$build/$name.vvp" -s ufr_fourstate_tb tests/fourstate/ufr_fourstate_tb.sv \
  $design tb/macros/*.v $cells > "$build/$name.build.log" 2>&1 || {
  grep -v "sorry: constant selects\|warning:" "$build/$name.build.log" | tail -20
  echo FAIL
  exit 1
}

# RUN
vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
grep -E '^(FIGURE|ERROR)' "$build/$name.log" | head -20
verdict=$(grep -E '^(PASS|FAIL)$' "$build/$name.log" | tail -1)
if [ "$verdict" != PASS ]; then
  echo FAIL
  exit 1
fi
echo PASS
