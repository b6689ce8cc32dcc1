# Hopen-UFR

Hopen-UFR is the first-round unit of a small-field sumcheck prover in ASAP7 at 1.1 GHz.
It takes trace rows on a 128-bit AXI4-Stream, deals them as 8-row blocks to identical
hardened lanes that move each block onto a coset with size-8 transforms and accumulate
the equality-weighted A·B − C, and returns the eight coset values of the round
polynomial over p = 15·2^27 + 1 on a 32-bit valid/ready stream. The top (`hopen_ufr`)
holds the asynchronous FIFO, the decoder, the equality-weight generator, the row bus
and the cross-lane reduction; each lane (`ufr_lane`) holds two buffer SRAMs, a
butterfly unit, an extension SRAM, an evaluator and eight carry-save accumulators.

<img src="runs/images/hopen_ufr_2_0_final.png" alt="routed release 2.0 top, R47" width="600">

<img src="runs/images/ufr_lane_2_0_final.png" alt="routed release 2.0 lane, R47" width="300">

## Status

The RTL of both levels is at full size with its testbench. `LANES` is 6, which the
sizing rule gives from the placed lane (runs/records/r02_sizing.rst). The result words
leave in bit-reversed point order (doc/interface.rst, Result words), as in release 1.1,
whose function the main line now holds in its RTL, testbench and tests.

Release 1.1 is signed off at commit ee7f950. From a clean checkout with an empty build
folder (R27), its `make signoff` gave SIGNOFF PASS for the lane and the ECO'd top with
every project script passing, `signoff run --release` passed at both levels (29 and 31
checks, nothing open), and `make handoff` wrote its views with every check passing.

Release 2.0 recovers area at both levels with release 1.1's function and cycle counts.
Its latest build is R47, `make signoff SIGNOFF_ARGS=--record` from a clone of cbe1968 on
a new machine, in a build folder that began empty (the lane was built first, at
3c7655c, and its placement ran again at cbe1968 to the same database). It gave SIGNOFF
PASS for `ufr_lane` (28 checks) and `hopen_ufr` (29 checks), and every project script passed, flat timing
included (setup +20.4 ps at SS, hold +3.8 ps at FF, spread over the top's registers
40.2 ps against the plan's 50 ps). On the same build folder `signoff run --release`
passed at both levels (29 and 30 checks), and `make handoff HANDOFF_RUN=R47` at
b80ecfb passed every check (the hand-off row below). runs/signoff.csv holds R47's figures.

R47 holds three mends, each with a test that fails without it: a fabric reset during a
configuration packet sets `err_protocol` (8820719), the shift SDCs time `test_mode` as
data, so that plain OpenSTA, as sign-off already did, times the scan input of every
register behind a clock gate in shift (1eae7a4), and the timing views of both levels carry the block's OCV
in their check and clock tree arcs (932bf65). It also builds the far-sink clock buffer
change of R45 (777d8dc) and a stronger timing weight in the top's global placement
(cbe1968), which keeps the weight generator's multiplier together
(runs/records/r47_release20_three_mends.rst). The table below holds R47's figures unless
a row names another run.

### Release 2.0 (R47 at cbe1968)

| Figure | Release 1.1 | Release 2.0 | Run |
|---|---|---|---|
| Lane synthesized cells (LEF area, which sizes the outline at 56%) | 38,011 cells, 4,881.5 um² | 23,330 cells, 3,100.2 um² (−36.5%) | R28; R36, R42 |
| Lane scan flops | 4,874 | 4,313 | R28; R42 |
| Lane die | 134.784 × 90.450 um, 12,191.2 um² | 115.344 × 77.490 um, 8,938.0 um² (−26.7%; target at most 10,972) | R42 |
| Unit die (6 lanes) | 419.040 × 209.520 um, 87,797.3 um², 5.184 um channels | 370.224 × 185.760 um, 68,772.8 um² (−21.7%; target at most 79,017), 9.936 um channels | R42 |
| Routed standard cells, lane and top's own | 37,964 cells, 5,126.3 um²; 35,148 cells, 5,145.4 um² | 24,753 cells, 3,376.4 um² (−34.1%); 29,004 cells, 4,201.2 um² (−18.3%) | R28; R47 |
| Lane utilization | 56.46% floorplan, 58.55% routed | 56.55% floorplan, 59.79% routed (accepted 55.5% to 60.0%) | R47 |
| SLVT share | lane 0%, top 2 cells | lane 3.43% of 24,753 cells, top 1.46% of 29,004 (limit 28%) | R47 |
| Lane sign-off | PASS, 29 checks | PASS, 28 checks (record not applicable in a recording run); `--release` PASS, 29 checks | R47 |
| Lane timing at sign-off | setup +22.5 ps at SS, hold +8.6 ps at FF | setup +28.6 / +235.7 / +316.1 ps, hold +22.8 / +13.4 / +6.3 ps at SS / TT / FF, shift included | R47 |
| Lane power (bench `workload`) and static IR drop | 24.4 mW, 0.59% | 19.21 mW (SRAM part an estimate), 0.47% (limit 0.7%) | R47 |
| Lane clock skew and port skew at SS | 42.3 ps, 27.2 ps (port register offset) | 50.9 ps (R42), 24.4 ps (R47) | R42, R47 |
| Lane DRC, LVS, router markers | clean, 0 | clean (default windows; R41's identical lane also on seeds 11 to 14), LVS clean, 0 markers | R41, R47 |
| Hold buffers, lane and top | 617; 1,034 | 678; 1,315 | R28; R42 |
| Top sign-off | PASS, 31 checks | PASS, 29 checks; `--release` PASS, 30 checks | R47 |
| Top timing at sign-off | setup +16.5 / +173.4 / +243.2 ps, hold +21.3 / +12.8 / +3.1 ps at SS / TT / FF | setup +20.4 / +192.3 / +272.9 ps, hold +9.7 / +9.5 / +3.8 ps; shift setup +517.6 ps at SS, every register's scan input timed at SS and FF | R47 |
| Top clock spread, IR drop | 47.5 ps, 1.34% | 40.2 ps over the top's registers at SS (flat timing), 1.33% (limit 1.7%) | R47 |
| Top route | 1 rerouting round; 0 markers | setup +9.9 ps at global route, no overflow; 0 markers in 97 minutes; the ECO stage found nothing to repair | R47 |
| Flat timing | passed | passes: func setup +20.4 / +192.3 / +272.9 ps, hold +9.7 / +9.5 / +3.8 ps at SS / TT / FF; shift setup +517.6 ps at SS; spread over the top's registers 40.2 ps at SS (plan: 50 ps); `lane_en` +247.4 ps at SS | R47 |
| Unit power, bench `workload` | 155.1 mW (sign-off), 91.93 mW of cells | 122.0 mW (sign-off, target at most 155.1), 55.41 mW of cells; SRAM parts are estimates | R47 |
| Power ratios (cells, typical) | idle 10.43%, two lanes 35.31% | idle 13.62% (limit 15%), two lanes 35.97% (limit 40%) | R47 |
| Flops behind clock gates, chains | 97.51%; chains at most 1,377 | 98.44% of 31,790 (lane 100%); lane chains at most 1,081, top 26 chains at most 1,270; 0 SRAM enables in shift | R47 |
| Bench throughput, result order, block latency | 1,999 cycles per 1,000 rows; order run passes; 138 / 133 cycles | 1,999 cycles per 1,000 rows at sign-off; latency as before | R47; tests/latency |
| Mutants and coverage | lane 28/30 and 19/20, top 27/30 and 18/20 | passed at sign-off: top 27/30 and 17/20, lines 99.45%, branches 98.81%; lane 28/30 and 20/20, 100% and 100% | R47 |
| Hand-off views | every check passed | `make handoff HANDOFF_RUN=R47` at b80ecfb: every check passed (LEF, netlist, Liberty at SS, TT and FF for both levels, checked under the SDC's derates; models within 0.08 ps of the netlists); tests/handoff/run.sh 35 of 35 | R47 |

### Figures of release 1.1

The figures below are R26's on the main build, and R27's equal them
(runs/records/r27_release11_build.rst). Each figure names its run in runs/runs.rst or
its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/ufr_lane.toml`) | SIGNOFF PASS | PASS, 29 checks | R26 on the R15 layout; R27 from an empty build folder (`--release`) |
| Lane timing, every corner and mode | setup and hold ≥ 0, hold ≥ 5 ps at FF | setup +22.5 ps at SS, hold +8.6 ps at FF (func and shift) | R15 |
| Lane static IR drop | at most 0.7% | 0.59% (estimate: SRAM power assumed) | R15 |
| Lane power, bench `workload` | none | 24.4 mW, 11.8 mW of it SRAM (estimate) | R15 |
| Lane DRC, LVS, router markers | clean | clean, 0 | R15 |
| Lane clock tree | clock-pin slew ≤ 60 ps at TT, port registers within 30 ps | 32.1 ps, 27.2 ps; skew 42.3 ps | R15 |
| Lane utilization | 56% | 56.13% placed, 58.55% routed with tree and hold buffers | R15 |
| Lane outline | at most 12,200 um² | 12,191.2 um² | R15 |
| One-cycle accumulate step (8:1 entry mux, 3:2 add, write-back) | one cycle, no exception | +439.1 ps of setup at SS from entry register to entry register, no timing exception in the lane's SDC | lane sign-off timing, R15 |
| Top sign-off, release 1.1 (the ECO'd top) | SIGNOFF PASS | PASS, 31 checks | R26; R27 from an empty build folder (`--release`; 30 checks and record not applicable in its recording `make signoff`) |
| ECO figures ([frozen] and its goals) | ports, pins, pin order, outline, clock tree and placement kept; bounds from the trial | kept; 57 cells added (56 of the new cones and one hold buffer), 37 removed (the old cones), 1 resized, 0 moved, 161 nets rerouted | R26 |
| Top timing, every corner and mode | setup and hold ≥ 0 | setup +16.5 / +173.4 / +243.2 ps at SS / TT / FF (shift +537.9 ps at SS); hold +21.3 / +12.8 / +3.1 ps in func and shift | R26 |
| Top clock skew over its core registers | at most 50 ps at SS | 47.5 ps, latency 655.5 ps at the reference register | R26 |
| Top slew and capacitance | Liberty and SDC limits | none over; clock slew 36.6 ps | R26 |
| Top static IR drop with the lanes' power | at most 1.7% at the top | 1.34% | R26 |
| Top DRC, LVS, router markers | clean | clean, 0 | R26 |
| Top power, bench `workload` | none | 155.1 mW with each lane's own figure (SRAM part an estimate) | R26 |
| Top outline | at most 87,800 um² | 87,797.3 um² | R26 |
| Flat timing, both levels' netlists and SPEF | setup and hold ≥ 0, spread ≤ 50 ps at SS | PASS. func setup +16.5 / +151.3 / +213.1 ps at SS / TT / FF, hold +11.6 / +11.5 / +3.1 ps; shift setup +537.9 / +653.7 / +715.2 ps, hold +11.6 / +11.5 / +3.1 ps; `lane_en` +193.1 ps at SS; spread over the top's core registers 47.5 ps at SS (50.8 ps on late arrivals) | scripts/flat_timing.tcl in R26 |
| Throughput (bench `workload`) | at most 2,000 cycles per 1,000 rows | 1,999, as in release 1.0 | signoff bench, R26 |
| Result words | order 0, 4, 2, 6, 1, 5, 3, 7; first word at F = d + C + 5; the rest at F + 4 to F + 10 | every run of the bench; fails on the release 1.0 RTL and on a read index rewired alone | signoff bench, R26; doc/verification.rst |
| Block latency, first block of a 2^20-block round | 144 cycles | 138 | tests/latency, 477cc2c |
| Block latency, steady state | 144 cycles | 133 | tests/latency, 477cc2c |
| Equality weights, 2^20 blocks | one each 12 cycles or better | 6 to 7 cycles each; latency 47 cycles | tests/units, 477cc2c |
| SLVT share | at most 28% of cells | lane 0%, top 2 cells of 35,148 | R15, R26 |
| Channels between lanes | at most 10 um | 5.18 um | R26 |
| Scan chains | at most 2,000 flops, every chain shifts, no SRAM enable in shift | lane 1,218 to 1,219; top 1,375 to 1,377 (core) and 1,110 (fabric); 0 enables | tests/chains, R26 |
| Mutants, lane | 26 of 30 and 14 of 20 | passed, 93.3% and 95% | R15 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 27 of 30 and 18 of 20 | signoff mutants, R26 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.0% | R15; signoff coverage, R26 |
| Flops behind clock gates | at least 90% | 100% in the routed lane, 97.51% over the whole unit | R15, R26 |
| Power ratios (cells, typical) | idle ≤ 15%, two lanes ≤ 40% | 10.43% and 35.31% | R26 final netlists |
| Control outputs known after reset | no X | 0 unknown samples on the RTL and on the netlists | tests/fourstate, R26 |
| Hand-off views (`make handoff`) | each view matches its database | release 1.1: every check passed for both levels (LEF, netlist, Liberty at SS, TT and FF); the top's models within 0.51 ps of its netlist; tests/handoff/run.sh 37 of 37 | `make handoff HANDOFF_RUN=R26` at a6c2399; `HANDOFF_RUN=R27` at ee7f950 on the clean build |

Closed in release 1.1: the function and protocol tests, throughput at 6 lanes, block
latency, the weight rate, scan stitching and the shift simulation through every chain,
the whole sign-off of the lane and of the ECO'd top, the top's timing and electrical
limits at every corner and mode, the top's clock skew, the flat timing across both
levels, both layouts through GDS with DRC, LVS and routing clean, IR drop, the SLVT
share, utilization, channel widths, the clock-gating share, the power ratios, four-state
after reset, the outlines, release 1.0 with its hand-off views and their checks, the
result order of release 1.1 with its ECO (a held-wire route proven by sign-off's routing
and DRC checks, RV-9), release 1.1's clean build with its release bars (R27), its
hand-off views and their checks, and the design review's RV-1 to RV-11, DR-20 to DR-24
and EC-1 to EC-8 (doc/design_review.rst).

Closed in release 2.0 so far: the fold of release 1.1 into the main line (tb/ equals
the locked bench, CI without the ECO groups), the area record (R28), the cell list
(RV-13, R29), the mapping levers (R30), the RTL register and multiplexer changes (R31)
with their review and fixes (RV2-1 to RV2-7), the lane's and the unit's outlines and
their derivation (plan.rst), the lane's hold on its scan chain heads (R34), the slew
repair on the final global route and the hold repair after it (R34), the hold buffers
counted by cause and the SRAM clock fault fixed at the clock tree (R35), and the lane's
sign-off from a clean checkout (R36), and the top's global and detailed route at the
release 2.0 outline (R37, R38), the top's ECO stage on the routed top (R38), and the
top's timing, IR drop, clock skew, gating share, chains, four-state and shift on the
release 2.0 netlists (R38), the DRC marker at the clock gates (RV-14), the idle power
ratio (RV-16), the lane's routed utilization, port skew (RV-17) and scan enable slew
(RV-18) (R40, R41), one release build from one commit with an empty build folder
(RV-12, R42) with SIGNOFF PASS at both levels, and in R47 the fabric reset's error in a
configuration packet, the shift SDCs that time `test_mode` as data, the timing views
with the block's OCV, the top's spread over its own registers (RV-19) and the flat hold
into the lanes at FF, with the whole of `make signoff`, `--release` at both levels and
the hand-off passing on one build.

### Open

- Release 2.0 has no release row yet (Release below), although R47 passed every step
  that a row asks for.
- The weight generator's multiplier cone is the top's worst setup path (+20.4 ps at SS
  in R47) and moves with small netlist changes: with the stock placement weight the
  decoder mend alone took it from −128.0 to −184.2 ps at placement (R44, R46). The
  weight of 10 was judged on two placements only (R47). Global placement in this
  OpenROAD build ignores `dbNet` weights, so the cone cannot be weighted alone.
- In R42 the ECO stage, which reads hold with the test controls free, left −42.4 ps at
  SS from `scan_en` to the core reset synchronizer's first stage (RV-20). R47's read
  +10.0 ps at SS there. Neither sign-off mode times that path. doc/integration.rst
  gives the tester's rule.
- DRC is sampled: the lane's deck runs on 36 of 96 windows a draw and the top's on 145
  of 722. R41's lane, which R42 rebuilt byte for byte, passed five draws; R40's top
  passed three, and R42's and R47's tops their default draws.
- The top's hold buffers rose to 1,315 in R42 (1,034 in release 1.1) with the 28 ps
  hold margin on the registers behind lane outputs (RV-15). R47's were not counted.
- Hold buffers: the port min delays of 0 (320 buffers) and the 20 ps functional margin
  (about 100) were not changed; R35 gives the trials.
- Not taken, with their figures in the records: FAx1 in the accumulators' 3:2 add
  (37 um² more, missed by 5.2 ps after the clock tree), HAxp5 and MAJIxp5 (larger, with
  inverters), ABC area recovery (−210 to −230 um², but it took the margins of the drain
  add and of the multiplier's last stage) (runs/records/r30_mapping.rst).
- The flat timing script's clock-slew step checks nothing at the top, whose SDC sets no
  slew limit on clock paths (it says so in its log); the clock slew of each level is
  judged by sign-off's clocks check.
- The SRAM models have a typical corner only. Figures that rest on them (SRAM power,
  the IR drop's SRAM share, the SRAM arcs at SS and FF, which the lane's SDC derates)
  are estimates.
- Release 1.1's held-wire route releases and routes again the held nets that sit within
  0.032 um of a new cell's pins or over every via position of a route pin (49 nets in
  R26), and its pin-access test is the project's own model. Its ECO stages are no longer
  in the main line; they rebuild from ee7f950.

## Tools

The project needs the machine's `signoff` command (the project's sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts with its asap7 platform
in `$FLOW_HOME`, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Test

The landing checks are

    bash .ci/run

which runs `make ci` in three groups side by side:

- the model's self-test, the unit, review, latency, shift and four-state tests, the
  area record's test (tests/area/run.sh), and `signoff run signoff/ufr_lane.toml
  --only lock,design,bench,mutants,coverage`;
- `signoff run signoff/hopen_ufr.toml --only lock,design,bench,mutants,coverage`, in a
  group of its own since the top's mutants take the longest;
- the flow: the lane through placement with its CI and floorplan checks, the shift
  constraints on the placed lane (tests/constraints/run.sh: every chain link timed),
  `signoff run --early` on the placed lane and on the synthesized top, and the flat
  timing script on a small case that must pass and fail where it should
  (tests/flat/run.sh).

A clean run of `.ci/run` with an empty HOME at commit b80ecfb passed 13 of 13 steps in
459 s, beside the hand-off run on the same machine. The top's mutants take most
of it. Release 1.1's CI took 908 s for 15 steps at ee7f950.

`make signoff` (signoff.mk) builds both levels to GDS, runs the full sign-off of the
lane and of the top, and runs the project's own scripts on the top built by the main
flow (four-state on the RTL and on the netlists, gating share, layout targets, flat
timing, power ratios, shift and scan chains), failing at the end if any step failed.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv from its sign-off runs, and
`SIGNOFF_ARGS=--release` applies the release bars. The lane's sign-off runs beside the
top's build, and the own scripts beside the top's sign-off. R47 ran it on cbe1968 on a new machine
after `make signoff-build-lane` had built the lane from an empty build folder in
about 3,420 s (synthesis to views): `make signoff` then took 9,452 s, the top 7,293 s of it
(97 minutes in detailed routing), the sign-off group 1,444 s and flat timing 626 s.
R42 ran it on a09bdb7 from
an empty build folder in 14,739 s: the lane took 3,942 s to GDS, the top 8,397 s more
(98 minutes of it in detailed routing), the sign-off group 1,792 s and flat timing
608 s, at 17.1 GB of peak memory. R38 ran it on 5cc5d7b from an empty build folder: the lane took 4,589 s to GDS, and the top stopped at its ECO
stage after 13,867 s in all, 134 minutes of it in detailed routing. Finished at 072d734
in the same folder, the run took another 3,378 s. R36 took 8,316 s on 78faaa0, and its
top stopped at the global route. From an empty build folder, R22's release 1.0 run took 21,004 s,
17,552 s of it to build both levels, and R27's release 1.0 build took 11,213 s (the
top's route 101 minutes against R22's 150).

`make handoff` (handoff.mk) collects the views of the lane and of the top into
build/handoff/ with a manifest that names the release (2.0), checks each against its
own database, and rebuilds nothing. It fails where a source database is missing or a
stage of either level no longer matches its inputs. tests/handoff/run.sh shows each of
its checks failing on a damaged view, and needs the views of a finished `make handoff`.
doc/integration.rst gives what chip integration needs, and what changed from release
1.0 to 1.1.

## Release

A release is named by its commit, one row a release. Only main is kept, and no tag.
A release is rebuilt from a clone of its commit with no locked files beside it, so
that its lock check is not applicable. The current lock holds release 1.1's
testbench, while both commits hold release 1.0's (release 1.1's was a patch), so the
lock check of either commit fails beside it. Each row names the run in which the
release's lock check passed.

| Release | Commit | Content | Sign-off | Rebuild |
|---|---|---|---|---|
| 1.0 | 89e8af8 (RTL, constraints, flow and sign-off configurations of 7b81179; the later commits change hand-off scripts, tests and documents only) | result words in natural point order | clean `make signoff` (R22): SIGNOFF PASS for `ufr_lane` (29 checks) and `hopen_ufr` (30); `signoff run --release` PASS at both levels, lock check included (R22); `make handoff HANDOFF_RUN=R22` at 70d9808, every check passed | from a clone of 89e8af8: `make signoff`, then `--release` on signoff/ufr_lane.toml and signoff/hopen_ufr.toml; lock check not applicable there, passed in R22 |
| 1.1 | ee7f950 (ECO stages, patches and sign-off configuration of a6c2399; the later commits change runs/signoff.csv, records and documents only) | result words in bit-reversed point order, made as an ECO on the routed top of release 1.0 | clean build (R27): `make signoff` SIGNOFF PASS for the lane and the ECO'd top with every own script passing; `signoff run --release` PASS at both levels (29 and 31 checks), lock check included (R27); `make handoff HANDOFF_RUN=R27`: every check passed | from a clone of ee7f950: `make signoff` (the release 1.0 top, then the ECO), then `--release` on both levels' configurations of that commit; lock check not applicable there, passed in R27 |

Release 2.0 has no row yet. Its build R47 (cbe1968) passed `make signoff` with every
step and `--release` on signoff/ufr_lane.toml and signoff/hopen_ufr.toml (the lock check
included, with the current lock beside the clone), and `make handoff` passed on it at
b80ecfb, whose flow changes since cbe1968 date the ECO stage's unchanged database and
derate the views' check arcs for each clock of an input (the layout and the lane's
views are unchanged). The
row is written when the release is made. Its build is repeated from a clone of the
release commit with `make signoff SIGNOFF_ARGS=--record`, then `--release` on both
configurations and `make handoff`.

Release 1.0's figures: lane setup +22.5 ps at SS and hold +8.6 ps at FF; top setup
+16.5 / +186.7 / +243.2 ps at SS / TT / FF and hold +21.3 / +12.8 / +3.1 ps; clock skew
47.3 ps; IR drop 1.34%; 155.1 mW; 1,999 cycles per 1,000 rows. Release 1.1's are in the
Status section. Known weaknesses: the Open list above.

Release 1.1 is rebuilt from a clone of ee7f950 (the record check then compares the
figures with runs/signoff.csv, which R27 wrote):

    make signoff
    signoff run signoff/ufr_lane.toml --release --out build/release/ufr_lane
    signoff run signoff/hopen_ufr_eco1.toml --release --out build/release/hopen_ufr_eco1
    make handoff HANDOFF_RUN=<run name>

Release 1.0 is rebuilt the same way from a clone of 89e8af8, with
signoff/hopen_ufr.toml for the top.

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
