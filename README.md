# Hopen-UFR

Hopen-UFR is the first-round unit of a small-field sumcheck prover in ASAP7 at 1.1 GHz.
It takes trace rows on a 128-bit AXI4-Stream, deals them as 8-row blocks to identical
hardened lanes that move each block onto a coset with size-8 transforms and accumulate
the equality-weighted A·B − C, and returns the eight coset values of the round
polynomial over p = 15·2^27 + 1 on a 32-bit valid/ready stream. The top (`hopen_ufr`)
holds the asynchronous FIFO, the decoder, the equality-weight generator, the row bus
and the cross-lane reduction; each lane (`ufr_lane`) holds two buffer SRAMs, a
butterfly unit, an extension SRAM, an evaluator and eight carry-save accumulators.

![routed lane](runs/images/ufr_lane_final.png)

## Status

The RTL of both levels is frozen (doc/plan.rst gives the outlines) and is at full size
with its testbench. Two changes after freeze carry their reasons: the equality-weight
generator's chain factor in two register stages (commit 477cc2c) and the FIFO's read
index kept as a register beside its Gray pointer (commit 42db3c2). Both levels are
synthesized with scan flops and clock gates, stitched by location, routed, filled and
streamed to GDS. The lane is signed off: its whole `signoff run` gives SIGNOFF PASS on
the R15 layout (flow of commit e85aff3), run again on the RTL and views of commit
dc95c95 with 29 checks. The
top's third pass (R20, flow of commit 6611767) gives SIGNOFF OPEN: 28 checks pass, and only the electrical check is open, on the slew of nine clock-gate test-enable pins (signoff/pending). `LANES` is 6, which the
sizing rule gives from the placed lane (runs/records/r02_sizing.rst). Each figure names
its run in runs/runs.rst or its commit.

![routed top](runs/images/hopen_ufr_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/ufr_lane.toml`) | SIGNOFF PASS | PASS, 29 checks | R15 layout, RTL of dc95c95 |
| Lane timing, every corner and mode | setup and hold ≥ 0 | setup +22.5 ps at SS, hold +8.6 ps at FF (func and shift) | R15 |
| Lane static IR drop | at most 0.7% | 0.59% (estimate: SRAM power assumed) | R15 |
| Lane power, bench `workload` | none | 24.4 mW, 11.8 mW of it SRAM (estimate) | R15 |
| Lane DRC, LVS, router markers | clean | clean, 0 | R15 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 32.1 ps, 27.2 ps; skew 42.3 ps | R15 |
| Lane utilization | 56% | 56.13% placed, 58.55% routed with tree and hold buffers | R15 |
| Lane outline | at most 12,200 um² | 12,191.2 um² | R15 |
| One-cycle accumulate step (8:1 entry mux, 3:2 add, write-back) | one cycle, no exception | +439.1 ps of setup at SS from entry register to entry register, no timing exception in the lane's SDC | lane sign-off timing, R15 |
| Top sign-off (`signoff run signoff/hopen_ufr.toml`) | SIGNOFF PASS | OPEN: 28 checks pass; electrical open (slew of nine SE pins) | R20 |
| Top after global route | setup and hold ≥ 0 | setup +9.0 ps at SS, hold +14.8 ps at SS and +8.9 ps at FF, 0 overflow | R20 |
| Top timing, every corner and mode | setup and hold ≥ 0 | setup +12.5 / +187.2 / +243.3 ps at SS / TT / FF (shift +537.4 ps at SS); hold +20.4 / +12.1 / +2.2 ps in func and shift | R20 |
| Top clock skew over its core registers | at most 50 ps at SS | 48.5 ps (115.2 ps in R19), mean insertion 655.9 ps (730.2 ps in R19) | R20 |
| Top slew and capacitance | Liberty and SDC limits | 9 clock-gate SE pins on one `test_mode` branch up to 431 ps against 320 ps (open) | R20 |
| Top static IR drop with the lanes' power | at most 1.7% at the top | 1.23% VDD, 1.34% VSS | R20 |
| Top DRC, LVS, router markers | clean | clean, 0 | R20 |
| Top power, bench `workload` | none | 155.1 mW with each lane's own figure (SRAM part an estimate) | R20 |
| Top outline | at most 87,800 um² | 87,797.3 um² | R20 |
| Flat timing, both levels' netlists and SPEF | setup and hold ≥ 0, spread ≤ 50 ps at SS | PASS. func setup +12.5 / +151.2 / +213.2 ps at SS / TT / FF, hold +7.1 / +8.8 / +2.2 ps; shift setup +537.4 / +653.5 / +715.0 ps, hold +7.1 / +8.8 / +2.2 ps; `lane_en` +185.5 ps at SS; spread over the top's core registers 48.5 ps at SS (51.9 ps on late arrivals) | scripts/flat_timing.tcl on R15 and R20 |
| Throughput (bench `workload`) | at most 2,000 cycles per 1,000 rows | 1,999 | signoff bench, R20 |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, 477cc2c |
| Block latency, steady state | 144 cycles | 133 | tests/latency, 477cc2c |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each; latency 47 cycles | tests/units, 477cc2c |
| SLVT share | at most 28% of cells | lane 0%, top 1 cell of 35,124 (the ECO stage's swap) | R15, R20 |
| Channels between lanes | at most 10 um | 5.18 um | R20 |
| Scan chains | at most 2,000 flops, every chain shifts, no SRAM enable in shift | lane 1,218 to 1,219; top 1,375 to 1,377 (core) and 1,110 (fabric); 0 enables | tests/chains on R15 and R20 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed, 93.3% and 95% | R15 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 26 of 30 and 18 of 20 | signoff mutants, R20 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.0% | R15; signoff coverage, R20 |
| Flops behind clock gates | at least 90% | 100% in the routed lane, 97.51% over the whole unit | R15, R20 |
| Power ratios (cells, typical) | idle ≤ 15%, two lanes ≤ 40% | 10.43% and 35.31%; full load 91.9 mW of cells, about 152 mW with SRAMs (estimate) | R15 and R20 final netlists |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate on R15 and R20 |

Closed: the function and protocol tests, throughput at 6 lanes, block latency, the
weight rate, scan stitching and the shift simulation through every chain, the lane's
whole sign-off, the top's timing at every corner and mode (setup at SS closed by the
FIFO read index, the clock tree and the ECO stage's Vt swap), the top's clock skew, the
flat timing across both levels, the top's layout through GDS with DRC, LVS and routing
clean, its IR drop with the lanes' power, its equivalence and RTL checks, the bench,
gate-level, mutant, coverage, crossing, structure, clock, power and levels checks, the
SLVT share, utilization, channel widths, the clock-gating share, the power ratios,
four-state after reset, the outlines at RTL freeze, and the design review's RV-1, RV-2,
RV-4, RV-5 and RV-6, with RV-3 for repairs by Vt swap (doc/design_review.rst).

Open: the slew of nine clock-gate test-enable pins at the top, up to 431 ps against 320
ps (signoff/pending). They hang on one `test_mode` branch of 36 loads over 209 um of the
spine, which the global route stage's repair left over the limit (its own report had two
of them over) while the route stage checks setup and overflow only. Repair at global
route with the test controls free and a 150 um wire-length limit (4 buffers, no slew
violation left, in a separate session on R20's global route), and an entry check on slew
before detailed routing, are the next steps (runs/records/r20_top_third_pass.rst). `make
signoff` has not been run from a clean checkout on this flow (its last run was on the
flow of commit a807688, 16,805 s); the ECO stage's path that reroutes nets has not
reached 0 router markers in a trial; the hand-off views (`make handoff`) were checked on
R19's databases only, and on R20's build `make handoff` stops because the lane's stages
are stale: the lane was built with the flow of commit e85aff3, and the shared flow
scripts (open.tcl, stitch.tcl, synth.tcl, finish.tcl) have changed since for the top, so
`make signoff` will rebuild the lane and its sign-off must then be judged again. A clean
run of `.ci/run` at commit 035c116 passed 11 of 11 steps in 1,076 s.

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
(tests/flat/run.sh). `make signoff`
(signoff.mk) builds both levels to GDS and runs the full sign-off and the project's own
scripts (four-state, gating share, layout targets, flat timing, power ratios, shift and
scan chains), failing at the end if any step failed. From a clean checkout of commit
a807688, with an empty build folder, it took 16,805 s on this machine while other runs
shared it. It rebuilt the lane to the same netlist and timing as R15 and SIGNOFF PASS,
and the top to SIGNOFF OPEN with the figures that R18 recorded; only the flat timing of
that top failed, as listed for R18.

`make handoff` (handoff.mk) collects the views of both levels into build/handoff/ with a
manifest, checks each against its own database, and rebuilds nothing; it fails where a
source database is missing or its stage no longer matches its inputs.
doc/integration.rst gives what chip integration needs.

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
