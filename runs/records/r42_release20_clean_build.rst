R42: release 2.0 from one commit and an empty build folder
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of a09bdb7 with an empty
build folder (RV-12). a09bdb7 is 10bc5f0, the flow of R40 and R41, with an empty
signoff/pending. The run started at 02:12 and ran every stage of both levels, the two
sign-off runs and the project's scripts in one ``make`` process, on one commit.

Lane
----

The lane took 3,942 s to GDS. Its 5_1_grt.odb, 6_final.v, 6_final.def, LEF and the three
timing views are byte-identical to R41's, so the lane is R41's lane. Its sign-off gave::

    SIGNOFF PASS ufr_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

After the lane's recording run, ``signoff run signoff/ufr_lane.toml --release --out
build/release/ufr_lane`` in the same clone passed with the release bars and the lock
check::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

.. list-table:: The routed lane by cell class, release 1.1 (R28 on R27's lane) against R42
   :header-rows: 1

   * - Class (cells / um²)
     - Release 1.1
     - R42
   * - Scan flops
     - 4,874 / 1,776.57
     - 4,313 / 1,572.09
   * - Clock gates
     - 86 / 27.91
     - 78 / 25.46
   * - Ties
     - 2 / 0.09
     - 2 / 0.09
   * - Buffers added by the flow
     - 1,473 / 160.48
     - 1,371 / 148.05
   * - Clock-tree buffers
     - 1,103 / 209.62
     - 633 / 140.09
   * - Hold buffers
     - 617 / 62.88
     - 678 / 68.91
   * - Inverters
     - 5,466 / 240.53
     - 2,471 / 109.10
   * - XOR and XNOR
     - 3,293 / 528.13
     - 1,575 / 207.68
   * - Majority and adders (MAJx2, FAx1 and the fractional cells)
     - 485 / 63.64
     - 977 / 192.82
   * - AO, OA, AOI and OAI
     - 12,167 / 1,286.50
     - 6,776 / 545.50
   * - NAND, NOR, AND and OR
     - 8,398 / 769.94
     - 5,879 / 366.66
   * - Standard cells without taps, fill and decap
     - 37,964 / 5,126.29
     - 24,753 / 3,376.42 (−34.1%)
   * - Taps
     - 1,514 / 44.15
     - 1,240 / 36.16
   * - Fill and decap
     - 45,002 / 4,575.95
     - 30,604 / 3,150.58

The R42 column comes from ``scripts/area_record.py`` on R42's 6_final.odb; its standard
cells equal sign-off's ``cell_area_um2`` (3,376.42 um²).

.. list-table:: The lane at sign-off, release 1.1 (R27) against R42
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R42
   * - Synthesized cells
     - 38,011
     - 23,330
   * - Die
     - 134.784 × 90.450 um, 12,191.2 um²
     - 115.344 × 77.490 um, 8,938.0 um² (−26.7%)
   * - Utilization (scripts/layout_targets.tcl)
     - 58.55%
     - 59.79%
   * - Setup at SS / TT / FF (ps)
     - +22.5 at SS
     - +28.6 / +235.7 / +316.1
   * - Hold at SS / TT / FF (ps)
     - +8.6 at FF
     - +22.8 / +13.4 / +6.3
   * - Clock skew, port skew at SS (ps)
     - 42.3, 27.2 (port register offset)
     - 50.9, 24.4
   * - Static IR drop (limit 0.7%)
     - 0.59%
     - 0.47%
   * - Power, bench ``workload`` (estimate: SRAM power assumed)
     - 24.40 mW
     - 19.21 mW, 11.82 mW of it SRAM
   * - Wire length
     - 196,589 um
     - 130,489 um

Top
---

The top was built from synthesis on R42's lane views in the same ``make`` process,
starting at 3,942 s, beside the lane's sign-off.

.. list-table:: Top stages, R40 against R42 (SS, func; estimated wires up to global route)
   :header-rows: 1

   * - Figure
     - R40
     - R42
   * - Synthesized cells
     - 24,060
     - 24,060
   * - Tree stage setup / hold (ps)
     - +37.4 / +10.0
     - +46.4 / +10.0
   * - Global route setup / hold after repair (ps)
     - +4.1 / +8.6
     - −3.4 (one endpoint) / +10.0
   * - Detailed route
     - 0 markers, 92 minutes
     - 0 markers, 98 minutes, 8 threads
   * - Extracted route, setup at SS; hold at FF and SS with scan enable and test mode free (ps)
     - +20.8; +6.6, +22.3
     - +31.2; −36.3, −51.4
   * - ECO stage
     - nothing to repair
     - 27 hold buffers inserted; 74 instances changed, 37 of them placed; 84 nets routed again, 0 router markers after one attempt
   * - Final setup at SS / TT / FF, hold at SS / TT / FF (ps), sign-off's modes
     - +20.8 / +204.7 / +277.8, +22.3 / +14.9 / +6.6
     - +31.2 / +171.0 / +249.1, +20.7 / +15.3 / +9.9

The ECO stage reads hold with scan enable and test mode free, so that a shift path
counts too. Its worst endpoint in R42 is the SE pin of
``u_core_reset.u_pin_sync.stage1``, the first stage of the core reset synchronizer: the
``scan_en`` input's minimum delay of 0 counts from the register that sign-off's
``at_mean_arrival`` picks (``u_reduce.g_column[1].south_data[36]``, clocked at 555.3 ps
at SS behind its column gate), while the synchronizer is clocked at 641.6 ps, and the
port buffer ``input5518`` (BUFx8, 56 loads) brings ``scan_en`` there at 605.3 ps. The
repair left it at −42.4 ps at SS (RSZ-0064). Both of sign-off's modes hold ``scan_en``
by case analysis (0 in func, 1 in shift), so sign-off does not time this path, and the
flow's final reports in both modes pass. It stays listed: a change of ``scan_en`` at a
core clock edge would reach the synchronizer's select within that edge's hold window,
so a tester must change ``scan_en`` with the clock stopped or in a cycle whose capture
in that flop is not used.

.. list-table:: The routed top's own cells by class, release 1.1 (R28 on R27's ECO'd top) against R42
   :header-rows: 1

   * - Class (cells / um²)
     - Release 1.1
     - R42
   * - Scan flops
     - 6,007 / 2,189.55
     - 5,912 / 2,154.92
   * - Clock gates
     - 85 / 26.03
     - 91 / 27.86
   * - Ties
     - 1 / 0.04
     - 1 / 0.04
   * - Buffers from synthesis and from the flow
     - 2,607 / 286.67
     - 2,478 / 268.15
   * - Clock-tree buffers
     - 2,238 / 338.04
     - 2,130 / 327.09
   * - Hold buffers
     - 1,034 / 105.50
     - 1,315 / 134.21
   * - Inverters
     - 4,887 / 217.50
     - 2,999 / 133.25
   * - XOR and XNOR
     - 2,392 / 383.63
     - 997 / 131.96
   * - Majority and adders
     - 345 / 45.27
     - 551 / 102.83
   * - AO, OA, AOI and OAI
     - 8,546 / 910.74
     - 6,261 / 518.00
   * - NAND, NOR, AND and OR
     - 7,006 / 642.40
     - 6,060 / 383.79
   * - Standard cells without taps, fill and decap
     - 35,148 / 5,145.37
     - 28,795 / 4,182.11 (−18.7%)
   * - Taps
     - 786 / 22.92
     - 779 / 22.72
   * - Fill and decap
     - 40,089 / 3,453.74
     - 39,665 / 4,192.67

The R42 column comes from ``scripts/area_record.py`` on R42's top 6_final.odb with the
lane's LEF and typical view.

Sign-off and own scripts
------------------------

The top's sign-off, in the same run, gave::

    SIGNOFF PASS hopen_ufr: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Its levels check read the lane's PASS from the same run, and its drc check found no
V1.S.2 marker on the 145 of 722 windows that the deck ran. runs/signoff.csv holds this
run's figures for both levels.

Every project script passed but flat timing:

- four-state on the RTL and on both netlists, shift through every chain, gating
  (lane 100%, the whole unit 98.44% of 31,790 flops), layout targets (lane 59.79% and
  3.43% SLVT of 24,753 cells, top 1.47% SLVT of 28,795 cells, channels 9.936 um, every
  port on its edge), chains (lane 4 chains of at most 1,081 flops, top 26 chains of at
  most 1,276, 0 SRAM enables in shift) and power ratios (idle 13.84%, two lanes 36.21%).
- scripts/flat_timing.tcl failed in func at SS, and passed in func at TT and FF and in
  shift at every corner:

  - setup −10.5 ps from ``scan_in[23]`` to ``g_lane[5].u_lane/u_eval.g_scale[4].entry[22]``,
    the head of a lane chain. The input's budget counts from the top's reference
    register at 635.9 ps; four top buffers carry it across the die to lane 5 (228 ps),
    and two of the lane's hold buffers at the chain head add 231 ps, while the head
    register is clocked at 545.2 ps. This is R38's failing path class again (there
    ``scan_in[11]``, −4.1 ps): the top's 47 ps setup uncertainty on the lane clock pins
    (RV-15) did not cover the difference between the lane's view and its netlist here.
    Timed through the lane's SS view on the routed top (func, 6_final.spef, one
    session after the run), the same path reads +32.5 ps at the lane pin
    ``g_lane[5].u_lane/scan_in[3]``: the view lets the data arrive 71.9 ps after the
    lane's clock pin, where the netlist with derates allows 28.7 ps, so the view reads
    this path 43.2 ps better than flat timing. The model carries no OCV derate, and the
    5% on the lane's 300 ps of clock insertion and 245 ps of data behind the pin is
    about 27 ps of it; the repair's extra 20 ps of setup uncertainty covers less.
  - the core clock's spread over the top's own registers is 57.0 ps at SS midway (59.8
    ps late), from ``u_eq_gen.g_challenge[13].stored[20]`` at 615.3 ps to
    ``u_dist.g_station[2].skid_data[62]`` at 675.1 ps, against the plan's 50 ps. R40's
    top, on other lane views, had 41.7 ps. Sign-off's own clocks check passed (skew
    0.057 ns).

  Hold passed flat at every corner (+20.7, +13.4 and +6.3 ps in func at SS, TT and FF).

``make signoff`` therefore ended with status 2 after 14,739 s (4 h 06 min; lane to GDS
3,942 s, top to GDS 8,397 s, sign-off group 1,792 s, flat timing 608 s), with 17.1 GB of
peak memory.

.. list-table:: The unit at sign-off, release 1.1 against R42
   :header-rows: 1

   * - Figure
     - Release 1.1 (R26, R27)
     - R42
   * - Unit die
     - 419.040 × 209.520 um, 87,797.3 um²
     - 370.224 × 185.760 um, 68,772.8 um² (−21.7%)
   * - Top's own standard cells
     - 35,148 cells, 5,145.4 um²
     - 28,795 cells, 4,182.1 um²
   * - Setup at SS / TT / FF (ps)
     - +16.5 / +173.4 / +243.2
     - +31.2 / +171.0 / +249.1
   * - Hold at SS / TT / FF (ps)
     - +21.3 / +12.8 / +3.1
     - +20.7 / +15.3 / +9.9
   * - Clock skew (sign-off), port skew
     - 47.5 ps
     - 57.0 ps, 11.9 ps
   * - Static IR drop at the top (limit 1.7%)
     - 1.34%
     - 1.33%
   * - Power, bench ``workload`` (SRAM part an estimate)
     - 155.1 mW
     - 121.9 mW
   * - Standard-cell power, workload / idle / two lanes
     - 91.93 mW; 10.43%; 35.31%
     - 54.87 mW; 13.84%; 36.21%
   * - Wire length (top)
     - not recorded here
     - 238,089 um
   * - Mutants, coverage (top)
     - 27/30 and 18/20; 99.6% and 99.0%
     - 27/30 and 17/20; 99.63% and 99.05%
   * - Flat timing
     - passed
     - fails at SS: setup −10.5 ps, spread 57.0 ps

Release bars and hand-off
-------------------------

In the same clone, after the recording runs:

- ``signoff run signoff/hopen_ufr.toml --release --out build/release/hopen_ufr``::

      SIGNOFF PASS hopen_ufr: 30 passed; not applicable: frozen, antenna, rebuilt,
      faults

- ``make handoff HANDOFF_RUN=R42`` passed every check in 409 s: LEF, netlist and the
  Liberty models at SS, TT and FF of both levels, the models within 0.14 ps of the top's
  netlist and 0.01 ps of the lane's.
- tests/handoff/run.sh on those views first failed 1 of 33 cases: its damaged-LEF case
  replaced the release 1.1 lane width (134.784 um) and so left the release 2.0 LEF
  intact. The case now takes one 0.432 um step off whatever width the LEF gives, and
  stops if the damaged copy equals the view; with it, 33 of 33 passed and the LEF check
  failed on the damaged copy as it should.

Verdict
-------

Both levels are signed off by the sign-off command from one run of one commit, and
both pass the release bars. Release 2.0 is not released, because the project's flat
timing fails at SS (setup −10.5 ps, spread 57.0 ps against 50 ps); signoff/pending lists
it, and doc/design_review.rst has RV-15, RV-19 and RV-20.
