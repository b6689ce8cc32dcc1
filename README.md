# Hopen-UFR

Hopen-UFR is the first-round unit of a small-field sumcheck prover in ASAP7 at 1.1 GHz.
It takes trace rows on a 128-bit AXI4-Stream, deals them as 8-row blocks to identical
hardened lanes that move each block onto a coset with size-8 transforms and accumulate
the equality-weighted A·B − C, and returns the eight coset values of the round
polynomial over p = 15·2^27 + 1 on a 32-bit valid/ready stream. The top (`hopen_ufr`)
holds the asynchronous FIFO, the decoder, the equality-weight generator, the row bus
and the cross-lane reduction; each lane (`ufr_lane`) holds two buffer SRAMs, a
butterfly unit, an extension SRAM, an evaluator and eight carry-save accumulators.

![placed lane](runs/images/ufr_lane_place.png)

## Status

This is the trial netlist: full RTL at full size, its testbench, constraints and both
levels synthesized with scan flops and clock gates and placed. Nothing is routed yet, so
nothing is signed off. The figures below come from the commit that changed this table
last; runs/runs.rst names the run behind each one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, lane | 909 ps, WNS ≥ −45 ps at placement | see runs/runs.rst | |
| Core clock at SS, placed, top | 909 ps, WNS ≥ −45 ps at placement | see runs/runs.rst | |
| Throughput | 1,500 core cycles per 1,000 rows | see runs/runs.rst | |
| Block latency | 144 cycles | see runs/runs.rst | |
| SLVT share | at most 28% of cells | see runs/runs.rst | |
| Lane utilization | 56% | see runs/runs.rst | |

Closed: see the table. Open: routing, clock trees, GDS and the full sign-off run at both
levels, the power, IR-drop and clock-gating-share scripts, coverage.

## Tools

The project needs the machine's `signoff` command (the project's sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts with its asap7 platform
in `$FLOW_HOME`, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Test

The landing checks are

    bash .ci/run

which runs `make ci`: the model's self-test, the unit tests, the block latency and
shift tests, `signoff run --only lock,design,bench` at both levels and the lane flow
through placement with its floorplan and scan checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (common/, lane/, top/) |
| tb/ | Top-level testbench and behavioural SRAM models |
| tests/ | Unit, latency and shift tests; generated vectors in tests/cases/ |
| model/ | Python reference model and the vector generator |
| constraints/ | SDC per level and mode |
| flow/ | Tcl flow library (common/, ufr_lane/, hopen_ufr/) driven by the Makefile |
| signoff/ | Sign-off configurations and the locked limits |
| designs/ | Design descriptions for sign-off |
| doc/ | Specification (plan.rst), interface, design review |
| runs/ | Table of runs, run records, layout pictures |
