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
with its testbench; one change after freeze, with its reason, pipelines the
equality-weight generator's chain factor (commit 477cc2c). Both levels are synthesized
with scan flops and clock gates, their scan chains are stitched by location after
placement, and both are routed, filled and streamed to GDS. The lane is signed off: its
whole `signoff run` gives SIGNOFF PASS (R15, flow of commit e85aff3, run again on the
same layout after the RTL change, again PASS with 28 checks). The top's second pass
(R19, flow of commit 4b6f19b) gives SIGNOFF OPEN: every check passes but setup at SS
(−6.8 ps on four register paths) and the throughput goal, which needs 8 lanes, both in
signoff/pending. `LANES` is 6, which the sizing rule
gives from the placed lane (runs/records/r02_sizing.rst). Each figure names its run in
runs/runs.rst or its commit.

![routed top](runs/images/hopen_ufr_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/ufr_lane.toml`) | SIGNOFF PASS | PASS, 27 checks (28 when repeated on the same layout after the RTL change) | R15 |
| Lane timing, every corner and mode | setup and hold ≥ 0 | setup +22.5 ps at SS, hold +8.6 ps at FF (func and shift) | R15 |
| Lane static IR drop | at most 0.7% | 0.59% (estimate: SRAM power assumed) | R15 |
| Lane power, bench `workload` | none | 24.4 mW, 11.8 mW of it SRAM (estimate) | R15 |
| Lane DRC, LVS, router markers | clean | clean, 0 | R15 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 32.1 ps, 27.2 ps; skew 42.3 ps | R15 |
| Lane utilization | 56% | 56.13% placed, 58.55% routed with tree and hold buffers | R15 |
| Top placed timing at SS, ideal clocks | WNS ≥ −45 ps | −6.2 ps, on the signed-off lane's views | R19 |
| Top after global route | setup and hold ≥ 0 | setup −33.3 ps at SS (TNS −237 ps), hold +0.7 ps at FF | R19 |
| Top sign-off (`signoff run signoff/hopen_ufr.toml`) | SIGNOFF PASS | OPEN: 27 checks pass; slack (setup −6.8 ps at SS) and goals pending | R19 |
| Top timing, every corner and mode | setup and hold ≥ 0 | setup −6.8 ps at SS (4 endpoints, TNS −17.6 ps), +185.4 ps TT, +256.6 ps FF; hold +0.1 ps at SS, +0.5 ps at FF | R19 |
| Top static IR drop with the lanes' power | at most 1.7% at the top | 1.23% VDD, 1.34% VSS | R19 |
| Top DRC, LVS, router markers | clean | clean, 0 | R19 |
| Top power, bench `workload` | none | 156.1 mW with each lane's own figure (SRAM part an estimate) | R19 |
| Flat timing, both levels' netlists and SPEF | setup and hold ≥ 0 | func setup −6.8 / +161.3 / +237.7 ps at SS / TT / FF; hold +2.3 / −1.7 / −8.5 ps; shift hold −3.9 / +0.5 / +1.3 ps; `lane_en` +159.1 ps at SS. FAIL on input-port paths (`res_ready`, `scan_in[24]`) | scripts/flat_timing.tcl on R15 and R19 |
| Throughput (bench `workload`) | 1,500 cycles per 1,000 rows | 1,999 at 6 lanes (open, needs 8 lanes) | signoff bench, R19 |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, 477cc2c |
| Block latency, steady state | 144 cycles | 133 | tests/latency, 477cc2c |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each; latency 47 cycles | tests/units, 477cc2c |
| SLVT share | at most 28% of cells | 0% (lane and top) | R15, R19 |
| Channels between lanes | at most 10 um | 5.18 um | R19 |
| Scan chains | at most 2,000 flops, every chain shifts, no SRAM enable in shift | lane 1,218 to 1,219; top 1,375 to 1,377 (core) and 1,110 (fabric); 0 enables | tests/chains on R15 and R19 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed, 93.3% and 95% | R15 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 26 of 30 and 18 of 20 | signoff mutants, R19 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.0% | R15; signoff coverage, R19 |
| Flops behind clock gates | at least 90% | 100% in the routed lane, 97.52% over the whole unit | R15, R19 |
| Power ratios (cells, typical) | idle ≤ 15%, two lanes ≤ 40% | 11.25% and 35.87%; full load 93.1 mW of cells, about 153 mW with SRAMs (estimate) | R15 and R19 final netlists |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate on R15 and R19 |

Closed: the function and protocol tests, block latency, the weight rate, scan stitching
and the shift simulation through every chain, the lane's whole sign-off, the top's
layout through GDS with DRC, LVS and routing clean, the top's IR drop with the lanes'
power (DR-13), its slew and capacitance limits, its equivalence and RTL checks, the
bench, gate-level, mutant, coverage, crossing, structure, clock, power and levels
checks, the SLVT share, utilization, channel widths, the clock-gating share, the power
ratios, four-state after reset, RTL freeze, and a run of `make signoff` from a clean
checkout (commit a807688, 16,805 s; see Test).

Open (rows in signoff/pending): the top's setup at SS, −6.8 ps on four register paths,
for which a repair round on the extracted top is the next step (one try did not finish
its routing, runs/records/r19_top_second_pass.rst); and throughput, which needs 8
lanes. The project's flat timing fails on hold at input ports. In the flat session the
SDC's port budgets count from a register picked by the mean arrival over the lanes'
registers too, which the clock reaches 8.9 ps earlier at FF than the top's own
reference (396.1 against 405.0 ps), and `res_ready` then reaches the reduction's
registers, which the top's tree clocks late, up to 8.5 ps early. The top's own run
passes these paths; more hold margin at the input ports is the next step. The core
clock's skew over the top's registers is 115.2 ps at SS (52.2 ps in R18), and every
group of the tree is delayed to meet the multiplier's gated branch (919 delay buffers);
a tap of its own for that gate is the next change. A clean run of `.ci/run` took 962 s at commit 85b0aff,
with 10 steps passed and none failed.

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
levels; the lane flow through placement with its CI and floorplan checks; and
`signoff run --early` on the placed lane and on the synthesized top. `make signoff`
(signoff.mk) builds both levels to GDS and runs the full sign-off and the project's own
scripts (four-state, gating share, layout targets, flat timing, power ratios, shift and
scan chains), failing at the end if any step failed. From a clean checkout of commit
a807688, with an empty build folder, it took 16,805 s on this machine while other runs
shared it. It rebuilt the lane to the same netlist and timing as R15 and SIGNOFF PASS,
and the top to SIGNOFF OPEN with the figures that R18 recorded; only the flat timing of
that top failed, as listed for R18.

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
