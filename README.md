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
with its testbench. Both levels are synthesized with scan flops and clock gates, their
scan chains are stitched by location after placement, and both are routed, filled and
streamed to GDS. The lane is signed off: its whole `signoff run` gives SIGNOFF PASS (R15,
flow of commit e85aff3, recorded in runs/signoff.csv at commit 1f7b923). The top, built
on the signed-off lane's views and routed at a known setup miss so that every check runs
once, gives SIGNOFF OPEN with its misses in signoff/pending (R18, flow of commit
a7d40e2): setup −88.2 ps at SS from the clock tree's OCV, slew on 32 station pins, IR drop
with the lanes' power, and the equivalence of the lanes' rewired scan inputs. `LANES` is
6, which the sizing rule gives from the placed lane (runs/records/r02_sizing.rst). Each
figure names its run in runs/runs.rst or its commit.

![routed top](runs/images/hopen_ufr_final.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/ufr_lane.toml`) | SIGNOFF PASS | PASS, 27 checks | R15 |
| Lane timing, every corner and mode | setup and hold ≥ 0 | setup +22.5 ps at SS, hold +8.6 ps at FF (func and shift) | R15 |
| Lane static IR drop | at most 0.7% | 0.59% (estimate: SRAM power assumed) | R15 |
| Lane power, bench `workload` | none | 24.4 mW, 11.8 mW of it SRAM (estimate) | R15 |
| Lane DRC, LVS, router markers | clean | clean, 0 | R15 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 32.1 ps, 27.2 ps; skew 42.3 ps | R15 |
| Lane utilization | 56% | 56.13% placed, 58.55% routed with tree and hold buffers | R15 |
| Top placed timing at SS, ideal clocks | WNS ≥ −45 ps | +1.2 ps, TNS 0, on the signed-off lane's views | R16 |
| Top after global route | setup and hold ≥ 0 | setup −119.4 ps at SS (TNS −3,976 ps), hold +3.5 ps at FF | R17 |
| Top sign-off (`signoff run signoff/hopen_ufr.toml`) | SIGNOFF PASS | OPEN: 23 checks pass; slack, electrical, ir, equiv, rtl and goals pending | R18 |
| Top timing, every corner and mode | setup and hold ≥ 0 | setup −88.2 ps at SS (97 endpoints), +102.0 ps TT, +173.1 ps FF; hold +6.9 ps at FF | R18 |
| Top static IR drop with the lanes' power | at most 1.7% at the top | 4.88% VDD, 5.43% VSS | R18 |
| Top DRC, LVS, router markers | clean | clean, 0 | R18 |
| Flat timing, both levels' netlists and SPEF | setup and hold ≥ 0 | func setup −88.2 ps SS, hold −0.7 ps FF (into lane input registers); shift hold −0.7 ps FF | scripts/flat_timing.tcl on R15 and R18 |
| Throughput (bench `workload`) | 1,500 cycles per 1,000 rows | 1,999 at 6 lanes (open, needs 8 lanes) | signoff bench, R15 |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, b0b43ad |
| Block latency, steady state | 144 cycles | 133 | tests/latency, b0b43ad |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each | tests/units, ea5d2aa |
| SLVT share | at most 28% of cells | 0% (lane and top) | R15, R18 |
| Channels between lanes | at most 10 um | 5.18 um | floorplan, R16 |
| Scan chains | at most 2,000 flops, every chain shifts, no SRAM enable in shift | lane 1,218 to 1,219; top 1,374 to 1,376 (core) and 1,110 (fabric); 0 enables | tests/chains on R15 and R18 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed, 93.3% and 95% | R15 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 26 of 30 | signoff mutants, ea5d2aa |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 99.2% | R15; signoff coverage, ea5d2aa |
| Flops behind clock gates | at least 90% | 100% in the routed lane, 97.50% over the whole unit | R15, R18 |
| Power ratios (cells, typical) | idle ≤ 15%, two lanes ≤ 40% | 10.46% and 35.31%; full load 92.1 mW of cells, about 152 mW with SRAMs (estimate) | R15 and R18 final netlists |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate on R15 and R18 |

Closed: the function and protocol tests, block latency, the weight rate, scan stitching
and the shift simulation through every chain, the lane's whole sign-off, the top's
layout through GDS with DRC, LVS and routing clean, the top's bench, gate-level, mutant,
coverage, crossing, structure, power and levels checks, the SLVT share, utilization,
channel widths, the clock-gating share, the power ratios, four-state after reset, and RTL
freeze.

Open (rows in signoff/pending): the top's setup at SS (−88.2 ps, from 5% OCV on the
unshared part of about 700 ps of clock insertion) and three `scan_out` ports in func;
slew on 32 station pins; the top's IR drop with the lanes' power (DR-13); the lanes'
scan inputs, which the stitch rewires, in equiv and rtl, and five decoder registers that
rtl leaves unmatched; flat hold at FF (−0.7 ps into the lanes' first registers);
throughput (needs 8 lanes); and a run of `make signoff` from a clean checkout, which has
not been made. A clean run of `.ci/run` took 991 s at commit c71dd1f, with 10 steps
passed and none failed.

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
scan chains); it has not yet been run from end to end.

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
