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

The RTL of both levels is at full size with its testbench, and both levels are
synthesized with scan flops and clock gates and placed on their floorplans at the real
909 ps clock. The lane is also routed, filled and streamed to GDS; the top has been
taken through its clock tree and global route on the routed lane's views. The lane's first full `signoff run`
(R12) gives SIGNOFF OPEN: every check passes but structure, which waits for the scan
chains to be stitched. Nothing is signed off yet. `LANES` is 6, which the sizing rule gives
from the placed lane (runs/records/r02_sizing.rst). Each figure names its run in
runs/runs.rst or its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane placed timing at SS, ideal clocks | WNS ≥ −45 ps (5% of 909 ps) | +41.6 ps, TNS 0 | R06 |
| Top placed timing at SS, ideal clocks | WNS ≥ −45 ps | +26.4 ps, TNS 0 on the routed lane's views | R13 |
| Lane sign-off timing | setup and hold ≥ 0 at every corner and mode | setup +26.1 ps at SS, hold +4.5 ps at FF | R12 |
| Lane static IR drop | at most 0.7% | 0.52% (estimate, SRAM power assumed) | R12 |
| Lane DRC and LVS | clean | clean | R12 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 34.2 ps, 28.6 ps | R12 |
| Top after global route | setup and hold ≥ 0 | −19.4 ps at SS (one clock-gating check), hold +8.8 ps at FF | R13 |
| Throughput (bench `workload`) | 1,500 cycles per 1,000 rows | 1,999 at 6 lanes (open, needs 8 lanes) | bench, b0b43ad |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, b0b43ad |
| Block latency, steady state | 144 cycles | 133 | tests/latency, b0b43ad |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each | tests/units, b0b43ad |
| SLVT share | at most 28% of cells | 0% (lane and top) | R06, R07, R11 |
| Lane utilization | 56% | 56.67% placed, 59.31% routed with tree and hold buffers | R11, R12 |
| Channels between lanes | at most 10 um | 5.18 to 5.40 um | R07, R10 |
| Lane cells, placed | 27,000 planned | 37,654 | R11 |
| Top cells, placed | 18,000 planned | 32,806 | R07 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed | signoff mutants, b0b43ad |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 26 of 30 | signoff mutants, 2777b4c |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | signoff coverage, b0b43ad |
| Flops behind clock gates | at least 90% | 98.45% (placed, 6 lanes) | R08 |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate, 2777b4c |

Closed: the function and protocol tests, block latency, the weight rate, placed timing
at both levels, the SLVT share, utilization, channel widths, the clock-gating share at
placement, coverage, and every sign-off check of the lane but structure. Open (listed
in signoff/pending where signoff judges them): scan stitching and the shift simulation
through the chains, throughput (needs 8 lanes), the top's detailed
route, GDS and sign-off run, power ratios, the top's IR drop, flat timing with
parasitics, and RTL freeze. A clean run of `.ci/run` took 944 s at commit 8e6353c, with 10 steps passed and none failed.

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
scripts; it has not yet been run from end to end.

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
