# Hopen-UFR

Hopen-UFR is the first-round unit of a small-field sumcheck prover in ASAP7 at 1.1 GHz.
It takes trace rows on a 128-bit AXI4-Stream, deals them as 8-row blocks to identical
hardened lanes that move each block onto a coset with size-8 transforms and accumulate
the equality-weighted A·B − C, and returns the eight coset values of the round
polynomial over p = 15·2^27 + 1 on a 32-bit valid/ready stream. The top (`hopen_ufr`)
holds the asynchronous FIFO, the decoder, the equality-weight generator, the row bus
and the cross-lane reduction; each lane (`ufr_lane`) holds two buffer SRAMs, a
butterfly unit, an extension SRAM, an evaluator and eight carry-save accumulators.

<img src="runs/images/hopen_ufr_final.png" alt="routed top" width="600">

## Status

The RTL of both levels is frozen (doc/plan.rst gives the outlines) and is at full size
with its testbench. Two changes after freeze carry their reasons: the equality-weight
generator's chain factor in two register stages (commit 477cc2c) and the FIFO's read
index kept as a register beside its Gray pointer (commit 42db3c2). `LANES` is 6, which
the sizing rule gives from the placed lane (runs/records/r02_sizing.rst).

Both levels are signed off, and release 1.0 is made (tag v1.0, see Release). `make
signoff` from a clean checkout of commit 7b81179 with an empty build folder (run R22)
built both levels again and gave SIGNOFF PASS for the lane (29 checks) and the top
(30 checks), with every project script passing and signoff/pending empty. R22's
databases are byte-identical to the R15 lane and the R21 top of the main build, so the
figures below, named by those runs, are R22's too. Each figure names its run in
runs/runs.rst or its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/ufr_lane.toml`) | SIGNOFF PASS | PASS, 29 checks | R15 layout, RTL of dc95c95 |
| Lane timing, every corner and mode | setup and hold ≥ 0, hold ≥ 5 ps at FF | setup +22.5 ps at SS, hold +8.6 ps at FF (func and shift) | R15 |
| Lane static IR drop | at most 0.7% | 0.59% (estimate: SRAM power assumed) | R15 |
| Lane power, bench `workload` | none | 24.4 mW, 11.8 mW of it SRAM (estimate) | R15 |
| Lane DRC, LVS, router markers | clean | clean, 0 | R15 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 32.1 ps, 27.2 ps; skew 42.3 ps | R15 |
| Lane utilization | 56% | 56.13% placed, 58.55% routed with tree and hold buffers | R15 |
| Lane outline | at most 12,200 um² | 12,191.2 um² | R15 |
| One-cycle accumulate step (8:1 entry mux, 3:2 add, write-back) | one cycle, no exception | +439.1 ps of setup at SS from entry register to entry register, no timing exception in the lane's SDC | lane sign-off timing, R15 |
| Top sign-off (`signoff run signoff/hopen_ufr.toml`) | SIGNOFF PASS | PASS, 30 checks | R21 |
| Clean `make signoff` with an empty build folder | every step passes, SIGNOFF PASS at both levels | all steps passed in 21,004 s; lane 29 checks, top 30; `signoff run --release` PASS at both levels | R22, commit 7b81179 |
| Top after global route | setup and hold ≥ 0, no overflow, no electrical violation | setup +7.3 ps at SS, hold +15.7 ps at SS and +9.0 ps at FF, 0 overflow, empty electrical report | R21 |
| Top timing, every corner and mode | setup and hold ≥ 0 | setup +16.5 / +186.7 / +243.2 ps at SS / TT / FF (shift +537.9 ps at SS); hold +21.3 / +12.8 / +3.1 ps in func and shift | R21 |
| Top clock skew over its core registers | at most 50 ps at SS | 47.3 ps (115.2 ps in R19), mean insertion 655.5 ps (730.2 ps in R19) | R21 |
| Top slew and capacitance | Liberty and SDC limits | none over (R20 had 9 clock-gate SE pins up to 431 ps against 320 ps) | R21 |
| Top static IR drop with the lanes' power | at most 1.7% at the top | 1.23% VDD, 1.34% VSS | R21 |
| Top DRC, LVS, router markers | clean | clean, 0 | R21 |
| Top power, bench `workload` | none | 155.1 mW with each lane's own figure (SRAM part an estimate) | R21 |
| Top outline | at most 87,800 um² | 87,797.3 um² | R21 |
| Flat timing, both levels' netlists and SPEF | setup and hold ≥ 0, spread ≤ 50 ps at SS | PASS. func setup +16.5 / +150.5 / +213.1 ps at SS / TT / FF, hold +11.6 / +11.5 / +3.1 ps; shift setup +537.9 / +653.7 / +715.2 ps, hold +11.6 / +11.5 / +3.1 ps; `lane_en` +193.1 ps at SS; spread over the top's core registers 47.3 ps at SS (50.6 ps on late arrivals) | scripts/flat_timing.tcl on R15 and R21 |
| Throughput (bench `workload`) | at most 2,000 cycles per 1,000 rows | 1,999 | signoff bench, R21 |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, 477cc2c |
| Block latency, steady state | 144 cycles | 133 | tests/latency, 477cc2c |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each; latency 47 cycles | tests/units, 477cc2c |
| SLVT share | at most 28% of cells | lane 0%, top 2 cells of 35,128 (the ECO stage's swaps) | R15, R21 |
| Channels between lanes | at most 10 um | 5.18 um | R21 |
| Scan chains | at most 2,000 flops, every chain shifts, no SRAM enable in shift | lane 1,218 to 1,219; top 1,375 to 1,377 (core) and 1,110 (fabric); 0 enables | tests/chains on R15 and R21 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed, 93.3% and 95% | R15 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 26 of 30 and 18 of 20 | signoff mutants, R21 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.0% | R15; signoff coverage, R21 |
| Flops behind clock gates | at least 90% | 100% in the routed lane, 97.51% over the whole unit | R15, R21 |
| Power ratios (cells, typical) | idle ≤ 15%, two lanes ≤ 40% | 10.43% and 35.31%; full load 91.9 mW of cells, about 152 mW with SRAMs (estimate) | R15 and R21 final netlists |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate on R15 and R21 |
| Hand-off views (`make handoff`) | each view matches its database | LEF, netlist and Liberty checks pass at both levels; Liberty within 0.51 ps of the level's own timing at the parent's load, clock tree path arcs within 0.00 ps (core_clk 606.6 to 691.5 ps at SS) | R15 and R21, commit 3610eef |

Closed: the function and protocol tests, throughput at 6 lanes, block latency, the
weight rate, scan stitching and the shift simulation through every chain, the whole
sign-off of both levels, the top's timing and electrical limits at every corner and
mode (the test-enable slew closed at global route in R21), the top's clock skew, the
flat timing across both levels, both layouts through GDS with DRC, LVS and routing
clean, IR drop, the SLVT share, utilization, channel widths, the clock-gating share,
the power ratios, four-state after reset, the outlines at RTL freeze, the hand-off
views and their checks, the clean `make signoff` (R22), release 1.0, and the design review's RV-1 to RV-6 (doc/design_review.rst),
with RV-3 for repairs by Vt swap.

Open:

- The ECO stage's path that places cells and reroutes nets is unproven. A trial that
  holds untouched wires reached 0 router markers but left 11 real ones against held
  wires (runs/records/r21_top_fourth_pass.rst), so such a repair fails the stage. R20
  and R21 needed only Vt swaps, which keep every wire.
- A fresh router session on a routed top reports about 680 markers that sign-off's DRC
  of the same layout does not find (runs/records/r21_top_fourth_pass.rst). The cause is
  in the router's tile seams and is not settled.
- The SRAM models have a typical corner only. Figures that rest on them (SRAM power,
  the IR drop's SRAM share, the SRAM arcs at SS and FF, which the lane's SDC derates)
  are estimates.

## Tools

The project needs the machine's `signoff` command (the project's sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts with its asap7 platform
in `$FLOW_HOME`, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Test

The landing checks are

    bash .ci/run

which runs `make ci`: the model's self-test; the unit, review, latency, shift and
four-state tests; `signoff run --only lock,design,bench,mutants,coverage` at both
levels; the lane flow through placement with its CI and floorplan checks;
`signoff run --early` on the placed lane and on the synthesized top; and the flat
timing script on a small case that must pass and fail where it should
(tests/flat/run.sh). A clean run of `.ci/run` at commit 70d9808 passed 11 of 11 steps in
1,213 s, beside a layout run.

`make signoff` (signoff.mk) builds both levels to GDS and runs the full sign-off of each
level and the project's own scripts (four-state, gating share, layout targets, flat
timing, power ratios, shift and scan chains), failing at the end if any step failed.
The lane's sign-off runs beside the top's build, and the own scripts beside the top's
sign-off. From a clean checkout of commit 7b81179, with an empty build folder, with
hand-off and CI runs on the machine for part of the time, it took 21,004 s (R22): 6,165 s for the lane's build,
11,387 s for the top's build beside the lane's sign-off (150 minutes of it detailed
route on 8 threads), 2,521 s for the top's sign-off beside the own scripts and
931 s for flat timing.

`make handoff` (handoff.mk) collects the views of both levels into build/handoff/ with a
manifest, checks each against its own database, and rebuilds nothing; it fails where a
source database is missing or its stage no longer matches its inputs. On R22 it
took 11 minutes, and tests/handoff/run.sh showed each of its checks failing on a damaged
view. doc/integration.rst gives what chip integration needs.

## Release

Release 1.0 is the commit tagged v1.0. Its RTL, constraints, flow and sign-off
configurations are those of commit 7b81179; the commits after it change the hand-off
scripts, their tests and the documents, and no stage of `make signoff` reads those.

- `make signoff` from a clean clone of 7b81179 with an empty build folder (R22): all
  steps passed, SIGNOFF PASS for `ufr_lane` (29 checks) and `hopen_ufr` (30 checks),
  21,004 s. The record check passed at both levels, so runs/signoff.csv holds R22's
  figures.
- `signoff run --release` on that build, each level into a folder of its own:
  SIGNOFF PASS at both levels, nothing open.
- `make handoff HANDOFF_RUN=R22` on that build at commit 70d9808, whose hand-off
  scripts are the release's: every source, LEF, netlist and Liberty check passed, and
  tests/handoff/run.sh gave 32 of 32.
- Figures: lane setup +22.5 ps at SS and hold +8.6 ps at FF; top setup +16.5 / +186.7 /
  +243.2 ps at SS / TT / FF and hold +21.3 / +12.8 / +3.1 ps; clock skew 47.3 ps; IR
  drop 1.34%; 155.1 mW at the top with the SRAMs' part an estimate; 1,999 cycles per
  1,000 rows; flat timing setup +16.5 ps and hold +3.1 ps.
- Known weaknesses: the Open list above.

To rebuild the release from a clean checkout:

    make signoff
    signoff run signoff/ufr_lane.toml --release --out build/release/ufr_lane
    signoff run signoff/hopen_ufr.toml --release --out build/release/hopen_ufr
    make handoff HANDOFF_RUN=<run name>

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
