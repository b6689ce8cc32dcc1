Runs
====

Each row is a run that decided something. Timing is at SS in ``func`` with 5% OCV and
27 ps setup uncertainty. Before the clock tree, clocks are ideal and wires estimated
from placement. Hold is at SS unless the stage says FF. Area is the standard-cell area
without taps, in um². Records are in records/.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - R01
     - lane
     - synthesis
     - before d5ad47b
     -
     -
     -
     -
     -
     - 50,220
     - 6,164
     - records/r01_lane_first_synthesis.rst
   * - R02
     - lane
     - synthesis
     - d5ad47b
     -
     -
     -
     -
     -
     - 37,951
     - 4,855
     - records/r01_lane_first_synthesis.rst
   * - R03
     - lane
     - placement
     - d5ad47b
     - +12.1
     - 0
     - n/a
     - n/a
     - n/a
     - 37,528
     - 4,855
     - records/r03_lane_placement.rst
   * - R04
     - lane
     - clock tree (stock)
     - d5ad47b
     - −164
     - −480
     - −102
     - n/a
     - n/a
     -
     -
     - records/r04_lane_first_tree.rst
   * - R05
     - top
     - placement
     - d5ad47b
     - −43.3
     - −95.5
     - +13.2
     - n/a
     - n/a
     - 33,043
     -
     - records/r05_top_placement.rst
   * - R06
     - lane
     - placement
     - b0b43ad
     - +41.6
     - 0
     - +11.3
     - n/a
     - n/a
     - 37,577
     -
     - records/r06_placement_b0b43ad.rst
   * - R07
     - top
     - placement
     - b0b43ad
     - −6.6
     - −6.6
     - +12.7
     - n/a
     - n/a
     - 32,806
     -
     - records/r06_placement_b0b43ad.rst
   * - R08
     - both
     - own checks on R06 and R07
     - b0b43ad, 7f2ed7f
     -
     -
     -
     -
     -
     -
     -
     - records/r08_own_checks_placed.rst
   * - R09
     - lane
     - global route (detailed route stopped)
     - 9cbc5e8
     - +10.3
     - 0
     - +10.8 (FF)
     - 0
     - n/a
     - 39,828
     -
     - records/r09_lane_tree_route.rst
   * - R10
     - top
     - global route (detailed route stopped)
     - 9cbc5e8
     - −19.4
     - −19.4
     - +9.8 (FF)
     - 0
     - n/a
     - 38,175
     - 5,253
     - records/r10_top_tree_route.rst
   * - R11
     - lane
     - routed, filled, GDS
     - 9cbc5e8
     - +26.1 (SPEF)
     - 0
     - +4.5 (FF)
     - 0
     - 0 (router)
     - 37,654 placed
     -
     - records/r11_lane_routed.rst
   * - R12
     - lane
     - full sign-off run (OPEN)
     - 9cbc5e8
     - +26.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 40,054
     - 5,216
     - records/r12_lane_signoff.rst
   * - R13
     - top
     - global route; detailed route running
     - e1d18a4
     - −19.4
     - −19.4
     - +8.8 (FF)
     - 0
     - n/a
     - 38,685
     -
     - records/r13_top_on_routed_lane.rst
   * - R14
     - lane
     - clock tree with stitched chains, one hold pass
     - ea5d2aa
     - +14.1
     - 0
     - +19.5
     - n/a
     - n/a
     - 47,011
     -
     - records/r14_scan_chains_hold.rst
   * - R15
     - lane
     - full sign-off run (PASS)
     - e85aff3
     - +22.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 37,964
     - 5,126
     - records/r15_lane_signoff_pass.rst
   * - R16
     - top
     - global route, trunk fed from the west
     - e85aff3
     - −38.7
     - −287.7
     - −7.3 (SS)
     - 0
     - n/a
     -
     -
     - records/r16_top_first_pass.rst
   * - R17
     - top
     - global route, trunk from the middle, routed balance
     - a7d40e2
     - −119.4
     - −3,976
     - +3.5 (FF)
     - 0
     - n/a
     -
     -
     - records/r16_top_first_pass.rst
   * - R18
     - top
     - routed, filled, GDS, full sign-off run (FAIL)
     - a7d40e2
     - −88.2
     - −3,702
     - +6.9 (FF)
     - 0
     - 0
     - 35,295
     - 5,143
     - records/r18_top_routed_signoff.rst
   * - R19
     - top
     - pipelined chain factor, new grid, scan after the lanes; routed, GDS, sign-off
       (OPEN)
     - 4b6f19b
     - −6.8
     - −17.6
     - +0.1 (SS), +0.5 (FF)
     - 0
     - 0
     - 36,799
     - 5,253
     - records/r19_top_second_pass.rst
   * - R20
     - top
     - tree by clusters and leaves, FIFO read index, ECO stage (one Vt swap); routed,
       GDS, sign-off (OPEN, electrical)
     - 42db3c2
     - +12.5
     - 0
     - +20.4 (SS), +2.2 (FF)
     - 0
     - 0
     - 35,124
     - 5,142
     - records/r20_top_third_pass.rst
   * - R21
     - top
     - test-control repair at global route, electrical entry check, ECO stage (two Vt
       swaps); routed, GDS, sign-off (PASS, 30 checks)
     - 42db3c2
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,128
     - 5,143
     - records/r21_top_fourth_pass.rst
   * - R22
     - both
     - clean ``make signoff`` of 7b81179, empty build folder; lane and top
       byte-identical to R15 and R21; sign-off PASS at both levels, release bars PASS
     - 42db3c2
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,128
     - 5,143
     - records/r22_release_build.rst
   * - R23
     - top
     - release 1.1 ECO on R22's top: cones of the patched RTL, patch placed and repaired,
       held-wire route in two rounds, no Vt swap; routed, GDS; frozen and routing
       checks PASS
     - RTL of 7b81179 with eco/eco1_rtl.patch
     - +16.5
     - 0
     - +14.7 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,147
     - 5,145
     - records/r23_eco1_trial.rst
   * - R24
     - both
     - ``make signoff`` on the main build at 8db1d7c: lane PASS; ECO'd top 30 checks
       passed, record failed (no row yet); four-state failed on the word order; stopped
       in flat timing
     - RTL of 7b81179 with eco/eco1_rtl.patch
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,147
     - 5,145
     - records/r24_release11_signoff.rst
   * - R25
     - both
     - ``make signoff`` on the main build at 22df7a5: every step passed in 2,740 s; lane PASS, 29
       checks; ECO'd top PASS, 31 checks; own scripts and flat timing pass
     - RTL of 7b81179 with eco/eco1_rtl.patch
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,147
     - 5,145
     - records/r24_release11_signoff.rst
   * - R26
     - both
     - ECO with no patch cell on a port net (commit a6c2399), then ``make signoff`` on the
       main build: every step passed in 3,881 s; lane PASS, 29 checks; ECO'd top PASS, 31
       checks; ``make handoff`` of release 1.1 passed every check
     - RTL of 7b81179 with eco/eco1_rtl.patch
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,148
     - 5,145
     - records/r26_eco1_port_net.rst
   * - R27
     - both
     - release 1.1 build from an empty build folder: release 1.0 build at d4363e8
       (11,213 s), then ``make signoff SIGNOFF_ARGS=--record`` at ee7f950 (4,210 s), every
       step passed; ``--release`` PASS at both levels (29 and 31 checks); ``make handoff``
       passed every check
     - RTL of 7b81179 with eco/eco1_rtl.patch
     - +16.5
     - 0
     - +21.3 (SS), +3.1 (FF)
     - 0
     - 0
     - 35,148
     - 5,145
     - records/r27_release11_build.rst
   * - R28
     - both
     - area record of release 1.1's synthesized, placed and routed netlists by cell class
       and unit (scripts/area_record.py); lane budget for a unit of at most 79,017 um²:
       4,184 um² of synthesized cells against 4,882; synthesis trials of the levers
     - RTL of 7b81179 with eco/eco1_rtl.patch; trials on a245d37
     -
     -
     -
     -
     -
     - 38,011
     - 4,882
     - records/r28_area_record.rst
   * - R29
     - lane
     - detailed route: cell choice, the fractional-drive logic cells allowed with nine
       named cells kept out (65ca3dd); 0 overflow and 0 router markers; die
       10,907.6 um² against 12,191.2
     - release 1.1's (a245d37)
     - +22.4
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 39,771
     - 4,172
     - records/r29_cell_choice.rst
   * - R30
     - lane
     - global route: synthesis mapping of release 2.0 (commits 70662fe, b7761ae,
       e24692f), LEF area of the synthesized cells 3,989.9 um² (release 1.1: 4,881.5)
     - release 1.1's (a245d37)
     - +11.6
     - 0
     - +10.2 (FF)
     - 0
     - n/a
     - 28,407
     - 4,338
     - records/r30_mapping.rst
   * - R31
     - lane
     - synthesis after the release 2.0 register and multiplexer changes; a245d37 gave
       38,014 cells and 4,882 um² in the same build
     - b0a97c1
     -
     -
     -
     -
     -
     - 35,018
     - 4,485
     - records/r31_rtl_registers.rst
   * - R32
     - top
     - global route trials on the release 2.0 lane's abstract at 5, 6 and 8 um channels;
       26, 26 and 3 rerouting rounds; 8 um taken (unit 67,338.6 um²)
     - 433fb46 with the synthesis levers
     - −44.6 (tree, 8 um)
     - −366.7
     - −2.2
     - 0
     - n/a
     -
     - 4,408
     - records/r32_top_trials.rst
   * - R33
     - lane
     - GDS and sign-off of the release 2.0 lane, third build: SIGNOFF FAIL on one hold
       path (scan_in[2] chain head) and on the record; die 8,938.0 um², 19.75 mW
     - c062386
     - +28.6
     - 0
     - −4.6 (SS), −2.1 (FF)
     - 0
     - 0
     - 23,330
     - 3,457
     - records/r33_lane_build.rst
   * - R34
     - lane
     - GDS and sign-off, R33 rebuilt with the chain heads' hold margin: FAIL on slew at FF (321.4 ps on a 51-load select net) and a pending row left over
     - 4120b8e
     - +29.0
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 23,330
     - 3,457
     - records/r34_lane_rebuild.rst
   * - R35
     - lane
     - hold buffers counted by cause on R34 (1,010); u_sram1 clocked 342 ps late behind 18 tree delay buffers; fix at the clock tree gives 696 at global route
     - ca1f826 (count), 78faaa0 (fix)
     - +9.9 (global route)
     - 0
     - +10.0 (FF, global route)
     - 0
     - n/a
     - 23,330
     -
     - records/r35_hold_buffers.rst
   * - R36
     - lane
     - clean ``make signoff --record``: SIGNOFF PASS; own layout target fails on routed utilization (60.36%)
     - 78faaa0
     - +30.1
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 23,330
     - 3,425
     - records/r36_release20_build.rst
   * - R36
     - top
     - clean ``make signoff``: global route overflow after 24 rounds, detailed route not started; SIGNOFF FAIL
     - 78faaa0
     - −521.4 (global route)
     -
     -
     - overflow
     - n/a
     - 29,080
     -
     - records/r36_release20_build.rst
   * - R37
     - top
     - placement and first global route trials: routability, Brent-Kung, FAx1, 10 um channels; 1,927 overflowing edges at best
     - 2c82de8 with trial setups
     - −108.4 (first route, best)
     - −2,745
     -
     - 1,927 edges
     - n/a
     - 23,816
     -
     - records/r37_top_congestion.rst
   * - R38
     - top
     - GDS and sign-off from a clean ``make signoff`` at 5cc5d7b, whose ECO stage stopped (RSZ-0074), finished at 072d734: lane PASS again; top FAIL on one DRC marker inside a lane (and two unread stream bits, listed in 36b275e); flat timing fails at SS
     - 5cc5d7b
     - +10.3
     - 0
     - +6.9 (FF)
     - 0 (2 rounds)
     - 1 (sign-off deck)
     - 23,816
     - 4,133
     - records/r38_release20_top.rst
   * - R39
     - lane
     - clock-tree and global-route trials on R36's lane: port subtrees, stitching by clock net, no dummy loads; 59.78% utilization with all three
     - 78faaa0 with trial scripts
     - +5.5 (global route, all three)
     - 0
     - +10.1 (FF)
     - 0
     - n/a
     -
     -
     - records/r39_lane_utilization_trials.rst
   * - R40
     - lane and top
     - GDS and sign-off of both levels with the R38 fixes (V1 keep-outs, no dummy loads, BUFx4 delay strings, top gating, boundary margins): lane FAIL on port skew (48.8 ps) and SE slew (344 ps); top FAIL only on levels (the lane's verdict) and record; idle power 13.86%
     - 10bc5f0 (top), efd655a flow (lane)
     - +20.8 (top), +33.0 (lane)
     - 0
     - +6.6 (FF)
     - 0
     - 0 (sign-off deck, default windows)
     - 24,060 (top), 23,330 (lane)
     -
     - records/r40_lane_and_top_fixes.rst
   * - R41
     - lane
     - rebuilt from R40's placement with shorter delay strings and the scan enable slew repair: sign-off fails on record only; DRC seeds 11 to 14
     - 10bc5f0
     - +28.6
     - 0
     - +6.3 (FF)
     - 0
     - 0 (sign-off deck, default windows and seeds)
     - 23,330
     -
     - records/r41_lane_port_skew_slew.rst
   * - R42
     - lane and top
     - release build: one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder; SIGNOFF PASS for both levels, ``--release`` PASS for the lane; every own script passes but flat timing (SS: setup −10.5 ps, top spread 57.0 ps)
     - a09bdb7
     - +31.2 (top), +28.6 (lane)
     - 0
     - +9.9 (FF, top), +6.3 (FF, lane)
     - 0
     - 0 (sign-off deck, default windows)
     - 24,060 (top), 23,330 (lane)
     - 4,182 (top), 3,376 (lane)
     - records/r42_release20_clean_build.rst
   * - R43
     - top
     - global route trials on the lane's CTS views: 80 ps lane pin uncertainty, far sinks buffered ahead of the routed balance, a 36 ps leaf window; west scan pins left ``scan_in[23]`` at −45.8 ps, east pins for the east column's chains met it
     - 1f4f15f
     - +7.2 (80 ps at lane pins)
     - 0
     - +10.0
     - 0
     - n/a
     -
     -
     - records/r43_top_smoke_builds.rst
   * - R44
     - lane and top
     - release build from a clean clone: SIGNOFF PASS for both levels; flat setup passes (+18.9 ps at SS), flat fails on the top spread (67.6 ps) and on hold at FF (−0.9 ps)
     - 1f4f15f
     - +18.9 (top), +28.6 (lane)
     - 0
     - +0.0 (top), +6.3 (FF, lane)
     - 0
     - 0 (sign-off deck, default windows)
     -
     -
     - records/r44_release20_east_scan_pins.rst
   * - R45
     - top
     - global route on R44's clock tree database: far-sink buffers moved up one level and early registers on inner nets delayed alone; spread 34.4 ps at global route with 5 delay buffers (R44: 63.7 ps with 468)
     - 777d8dc
     - +9.5 (80 ps at lane pins)
     - 0
     - +9.6
     - 0
     - n/a
     -
     -
     - records/r45_top_far_sinks.rst
   * - R46
     - both
     - lane: views written again with the derates, sign-off PASS (28 checks); top: synthesized with the decoder mend, stopped before detailed route by its guard, every failing endpoint in u_eq_gen.u_mul; R44's top through the derated views passes slack, corners and clocks
     - 0ea50c5
     - −111.3 (top, global route); +28.6 (lane)
     - −1,221.3 (top)
     - +10.0 (top, global route); +6.3 (FF, lane)
     - 0
     - n/a
     - 29,239 (top)
     -
     - records/r46_derated_views_rebuild.rst
   * - R47
     - lane and top
     - release build from a clean clone on a new machine with the three mends and the top's placement weight: SIGNOFF PASS for both levels, every project script passed (flat timing included), ``--release`` PASS at both levels, hand-off
     - cbe1968
     - +20.4 (top), +28.6 (lane)
     - 0
     - +3.8 (FF, top), +6.3 (FF, lane)
     - 0
     - 0 (sign-off deck, default windows)
     - 29,004 (top), 24,753 (lane)
     - 4,201.2 um² (top), 3,376.4 um² (lane)
     - records/r47_release20_three_mends.rst
