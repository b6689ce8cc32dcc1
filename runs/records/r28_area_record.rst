R28: area record of release 1.1, lane and top
=============================================

This record gives the cell area of the lane and of the top's own logic as release 1.1
built them, by cell class and by unit, and derives from it the lane's cell-area budget
for a unit outline 10% smaller. The netlists and databases are release 1.1's (commit
ee7f950), as R27 built them. The lane's RTL has not changed in the folded main line
(a245d37), so the lane figures are also the folded RTL's. A synthesis of the folded top
from this checkout gave the ECO'd top's cell counts and area exactly (33,333 cells,
4,607.45 um² in Yosys ``stat``).

Every figure below comes from scripts/area_record.py (commit e2c403f), run with the
release build as build/::

    scripts/area_record.py build/flow/ufr_lane/1_synth.v --stat build/flow/ufr_lane/reports/synth_stat.txt --adders
    scripts/area_record.py build/flow/ufr_lane/3_place.odb
    scripts/area_record.py build/flow/ufr_lane/6_final.odb
    scripts/area_record.py build/flow/hopen_ufr_eco1/1_synth.v --liberty build/flow/ufr_lane/ufr_lane_SS.lib \
      --lef build/flow/ufr_lane/ufr_lane.lef --stat build/flow/hopen_ufr_eco1/reports/synth_stat.txt
    scripts/area_record.py build/flow/hopen_ufr_eco1/6_final.odb --liberty build/flow/ufr_lane/ufr_lane_SS.lib \
      --lef build/flow/ufr_lane/ufr_lane.lef

The script reads the slow-corner Liberty of every Vt flavour and the kit's SRAM views for
areas and pin directions, and the kit's LEF for the masters' footprints. For a database it
first writes the netlist with OpenROAD (``read_db``, ``write_verilog``) into
build/scripts/area/. Both synthesized netlists match Yosys ``stat`` in cell count and
area on the masters that ``stat`` prices (it has no area for the RVT clock gates and the
lanes). The script stops on a cell that has no Liberty view or no class, on a pin that
the cell does not have and on a ``stat`` mismatch, and tests/area/run.sh shows each of
these once (14 cases pass).

How cells are counted
---------------------

- Classes follow the master, except for the clock tree and hold repair. A buffer or
  inverter whose input is a clock net (one that reaches a Liberty clock pin through
  buffers, inverters and clock gates) is a clock-tree buffer. Every one of them carries a
  CTS name or one of the flow's clock names (such as ``clkbuf``, ``clkload``,
  ``delaybuf``, ``sram_clock_delay`` and ``clock_delay``), apart from one ``wire``
  repair buffer on a top clock net. Buffers named ``hold`` are hold repair. Other
  buffers are split into those that synthesis made and those that the flow added (port
  buffers, ``place``, ``rebuffer``, ``wire``, ``load_slew``).
- The kit has no mux cell. ABC builds the operand and table muxes from AO, OA and NAND
  cells, so they appear in those classes and in their units.
- Registers belong to the unit that their RTL name gives, by an ordered table of
  patterns in the script. We added two units to those of the plan, the evaluator's
  operand registers (``a_word``, ``b_high``, ``c_word``, ``coset_mont``,
  ``weight_block``) and the lane's input registers in ``u_ctl`` (``row_data``,
  ``coset``, ``weight``), because they are data and would hide the control's size.
- Every other cell goes to the units whose registers, SRAM or lane inputs or output
  ports its output reaches first, through other logic (clock gates and tree buffers
  included). Where its fan-out reaches several units, its area is split evenly between
  them (column "split"). A table's read mux therefore counts in the unit of the
  register that it feeds. The weight queue's read mux is in the evaluator operands
  (``weight_block``), so the queue itself shows almost no logic.
- "No load" cells drive nothing. In synthesis these are 1,470 INVx1 of the lane (2,572
  of the top) on the wires that keep the register names. The flop's QN feeds the logic
  directly, and the stitch step removes the inverters after placement. In the routed
  databases they are the clock tree's 394 (top 505) ``clkload`` cells.
- Areas are Liberty's, the same as LEF's for every standard cell. Taps, fill and decap
  have no Liberty view and are counted by LEF. The SRAMs are 1,651.1 um² in Liberty and
  1,685.4 um² by footprint.

Lane by cell class
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized (1_synth.v)
     - Placed (3_place.odb)
     - Routed (6_final.odb)
   * - Scan flops (SDFHx1)
     - 4,874 / 1,776.57
     - 4,874 / 1,776.57
     - 4,874 / 1,776.57
   * - Clock gates
     - 86 / 22.57
     - 86 / 22.57
     - 86 / 27.91
   * - Ties
     - 2 / 0.09
     - 2 / 0.09
     - 2 / 0.09
   * - Buffers from synthesis
     - 1,770 / 130.43
     - 0
     - 0
   * - Buffers added by the flow
     -
     - 1,422 / 155.07
     - 1,473 / 160.48
   * - Clock-tree buffers
     -
     -
     - 1,103 / 209.62
   * - Hold buffers
     -
     -
     - 617 / 62.88
   * - Inverters
     - 6,936 / 303.85
     - 5,466 / 240.47
     - 5,466 / 240.53
   * - XOR and XNOR
     - 3,293 / 528.13
     - 3,293 / 528.13
     - 3,293 / 528.13
   * - Majority (MAJx2)
     - 485 / 63.64
     - 485 / 63.64
     - 485 / 63.64
   * - AO, OA, AOI and OAI
     - 12,167 / 1,286.48
     - 12,167 / 1,286.48
     - 12,167 / 1,286.50
   * - NAND, NOR, AND and OR
     - 8,398 / 769.75
     - 8,398 / 769.75
     - 8,398 / 769.94
   * - Standard cells without taps, fill and decap
     - 38,011 / 4,881.52
     - 36,193 / 4,842.78
     - 37,964 / 5,126.29
   * - Taps
     -
     - 1,514 / 44.15
     - 1,514 / 44.15
   * - Fill and decap
     -
     -
     - 45,002 / 4,575.95
   * - SRAMs
     - 3 / 1,651.13
     - 3 / 1,651.13
     - 3 / 1,651.13
   * - Whole netlist
     - 38,014 / 6,532.65
     - 37,710 / 6,538.05
     - 84,483 / 11,397.51

Cells / um². Yosys ``stat`` gives 38,014 cells and 6,510.08 um² for the synthesized
netlist, which is the whole netlist less the 86 ICGx1 (22.57 um²) that it does not price.
By footprint the synthesized standard cells are 4,881.5 um², the figure that
flow/ufr_lane/floorplan.tcl sizes the core from (its log: ``OUTLINE cells 4881.5 um2,
SRAMs 1685.4 um2, core 132.624 x 88.290 um``).

The repair inside timing-driven global placement removed every buffer that synthesis
made, and the placed lane holds 1,422 buffers of the flow's own (port buffers and
repair). The combinational cells are the same from synthesis to the routed lane but for
resizing. From synthesis to routing the standard cells grow by 244.8 um²: 439.5 um² of
flow buffers, tree buffers, hold buffers and resized gates, less the 194.7 um² of
synthesized buffers and unloaded inverters that never reach the layout.

Lane by unit
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register um²
     - Logic um², synthesized (split)
     - SRAM um²
     - Total um², synthesized
     - Logic um², placed
     - Logic um², routed
   * - Butterfly multiplier (``u_bfly.u_mul``)
     - 435
     - 158.56
     - 1,045.09 (1.10)
     -
     - 1,203.65
     - 1,041.85
     - 1,056.54
   * - Evaluator multiplier (``u_eval.u_mul``, the evaluator's only one)
     - 297
     - 108.26
     - 954.61 (1.85)
     -
     - 1,062.86
     - 958.77
     - 971.84
   * - Butterfly working registers and operands (``work``, ``op_*``)
     - 815
     - 297.07
     - 340.52 (3.65)
     -
     - 637.59
     - 331.06
     - 368.60
   * - Extension write data and SRAM (``ext_*``, ``u_ext``)
     - 70
     - 25.51
     - 159.14 (4.74)
     - 275.19
     - 459.84
     - 160.58
     - 171.26
   * - Staging and buffer SRAMs (``u_in``)
     - 922
     - 336.07
     - 149.40 (5.54)
     - 1,375.94
     - 1,861.41
     - 162.36
     - 197.99
   * - Weight queue (``g_weight``)
     - 496
     - 180.79
     - 7.79 (0.66)
     -
     - 188.58
     - 10.35
     - 31.66
   * - Scale tables (``g_scale``)
     - 434
     - 158.19
     - 6.17 (1.23)
     -
     - 164.36
     - 9.95
     - 28.74
   * - Evaluator operands
     - 217
     - 79.10
     - 95.07 (2.41)
     -
     - 174.16
     - 90.75
     - 99.94
   * - Accumulators (``u_acc``, ``acc_*``)
     - 949
     - 345.91
     - 242.28 (1.41)
     -
     - 588.19
     - 241.27
     - 265.69
   * - Lane input registers (``u_ctl``)
     - 157
     - 57.23
     - 5.91 (0.13)
     -
     - 63.14
     - 19.59
     - 58.76
   * - Control (counters, ``u_ctl``, the rest)
     - 82
     - 29.89
     - 34.66 (9.47)
     -
     - 64.55
     - 39.67
     - 47.31
   * - No load
     -
     -
     - 64.30
     -
     - 64.30
     - 0
     - 51.38
   * - Total
     - 4,874
     - 1,776.57
     - 3,104.94 (32.18)
     - 1,651.13
     - 6,532.65
     - 3,066.20
     - 3,349.71

The two multipliers hold 732 registers, and their 2,000 um² of logic is 41% of the
synthesized standard cells. The butterfly's multiplier carries a 39-bit tag through its four
stages (156 of its 435 registers). The largest register groups are the staging's row
registers (``u_in.staged``, 744 bits), the butterfly's working registers
(``u_bfly.work``, 744 bits), the accumulator entries (888 bits), the weight queue (16 ×
31 bits) and the scale tables (14 × 31 bits).

Top's own logic
---------------

The six lanes are macros in the top, 73,147.3 um² by footprint (12,191.2 um² each).
The lane's timing view gives 6,776.9 um² each, which is not a layout figure.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized (hopen_ufr_eco1/1_synth.v)
     - Routed (hopen_ufr_eco1/6_final.odb)
   * - Scan flops
     - 6,007 / 2,189.55
     - 6,007 / 2,189.55
   * - Clock gates
     - 85 / 22.31
     - 85 / 26.03
   * - Ties
     - 1 / 0.04
     - 1 / 0.04
   * - Buffers from synthesis
     - 1,267 / 93.14
     - 0
   * - Buffers added by the flow
     -
     - 2,607 / 286.67
   * - Clock-tree buffers
     -
     - 2,238 / 338.04
   * - Hold buffers
     -
     - 1,034 / 105.50
   * - Inverters
     - 7,455 / 326.26
     - 4,887 / 217.50
   * - XOR and XNOR
     - 2,411 / 386.68
     - 2,392 / 383.63
   * - Majority (MAJx2)
     - 349 / 45.80
     - 345 / 45.27
   * - AO, OA, AOI and OAI
     - 8,581 / 909.89
     - 8,546 / 910.74
   * - NAND, NOR, AND and OR
     - 7,171 / 656.10
     - 7,006 / 642.40
   * - Standard cells without taps, fill and decap
     - 33,327 / 4,629.76
     - 35,148 / 5,145.37
   * - Taps
     -
     - 786 / 22.92
   * - Fill and decap
     -
     - 40,089 / 3,453.74

Cells / um². The top's clock tree includes the 751 trunk delay buffers of
flow/hopen_ufr/balance.tcl (54.8 um²) and 505 ``clkload`` cells (64.1 um²). The one hold
buffer that the ECO added carries an ``eco1`` name and counts with the flow's buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register um²
     - Logic um², synthesized (split)
     - Total um², synthesized
     - Logic um², routed
   * - FIFO
     - 2,227
     - 811.74
     - 351.10 (3.27)
     - 1,162.84
     - 444.80
   * - Stream input
     - 141
     - 51.39
     - 5.07 (0.70)
     - 56.47
     - 47.74
   * - Decoder
     - 106
     - 38.64
     - 46.56 (11.80)
     - 85.20
     - 59.05
   * - Weight generator, multiplier (``u_eq_gen.u_mul``)
     - 307
     - 111.90
     - 1,023.92 (6.66)
     - 1,135.82
     - 1,088.98
   * - Weight generator, the rest
     - 1,461
     - 532.53
     - 254.16 (15.43)
     - 786.69
     - 373.26
   * - Distribution stations
     - 776
     - 282.85
     - 122.62 (7.97)
     - 405.47
     - 198.33
   * - Sequencer
     - 26
     - 9.48
     - 15.81 (3.83)
     - 25.29
     - 23.73
   * - Reduction
     - 938
     - 341.90
     - 490.73 (0.51)
     - 832.63
     - 570.28
   * - Reset
     - 25
     - 9.11
     - 5.72 (0.01)
     - 14.83
     - 9.69
   * - Cells that reach only lane inputs
     -
     -
     - 12.00 (5.74)
     - 12.00
     - 57.46
   * - Scan outputs
     -
     -
     - 0.01
     - 0.01
     - 18.41
   * - No load
     -
     -
     - 112.50
     - 112.50
     - 64.09
   * - Total
     - 6,007
     - 2,189.55
     - 2,440.21 (55.93)
     - 4,629.76
     - 2,955.82

Lane outline budget
-------------------

The unit's outline target is at most 79,017 um², 10% below release 1.1's 87,797.3 um²
(419.040 × 209.520 um). flow/hopen_ufr/floorplan.tcl derives the unit from the lane's
abstract. At 6 lanes there are 3 columns, the column pitch is the lane width plus the 5 um
channel target rounded up to 0.432 um, the die width is two 2.16 um margins, two pitches
and a lane rounded up to 0.432 um, and the height is half the width rounded to 2.16 um.
flow/ufr_lane/floorplan.tcl sizes the lane: core area = (cells + 1,685.4 um² of SRAMs) /
0.56, core width the multiple of 0.216 um nearest √(1.5 × core area), core height the
multiple of 0.27 um nearest width / 1.5, and 1.08 um margins.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1
     - At most 79,017 um² of unit
   * - Lane core
     - 132.624 × 88.290 um (614 sites, 327 rows)
     - 125.280 × 83.430 um (580 sites, 309 rows), 10,452.1 um²
   * - Lane die
     - 134.784 × 90.450 um, 12,191.2 um²
     - 127.440 × 85.590 um, 10,907.6 um²
   * - Column pitch and channel
     - 139.968 um, 5.184 um
     - 132.624 um, 5.184 um
   * - Unit die
     - 419.040 × 209.520 um, 87,797.3 um²
     - 397.008 × 198.720 um, 78,893.4 um²
   * - Cells and SRAMs at 56% of the core
     - 6,566.9 um², 56.08% of 11,709.4 um²
     - 5,853.2 um²
   * - Synthesized cells (LEF)
     - 4,881.5 um²
     - 4,167.8 um² at 56%; the floorplan's rounding gives this core up to 4,184.2 um²

The next lane size (core 125.496 × 83.700 um, die 10,960.5 um²) gives a unit of 398.304
× 198.720 um, 79,151.0 um², over the target, so 10,907.6 um² is the largest lane at
today's channels, as planned. The budget is 4,184 um² of synthesized cells, 697.3 um²
(14.3%) below today's 4,881.5 um². The 4,872 um² quoted with the release 2.0 targets is
9.5 um² below the floorplan's own figure for this netlist. The 4,874 scan flops
(1,776.6 um², the kit's smallest scan flop) stay, so the rest of the cells
(3,104.9 um²) must lose 22.5%.

Routed utilization on the new core is an estimate, with today's 439.5 um² of flow,
tree and hold buffers and resizing and 39 um² of taps scaled to the core. The project's
layout check (scripts/layout_targets.tcl) accepts 55.5% to 60.0%.

- If the 4,184 um² still holds today's 194.7 um² of synthesized buffers and unloaded
  inverters, which never reach the layout, the routed lane is at about 58.9%.
- If every synthesized cell reaches the layout, it is at about 60.7%. The sizing lever
  below can therefore give at most about 77 um² before routed utilization passes 60%.

Levers
------

Measured figures are today's cells or synthesis trials. A trial is the lane's synthesis
from a copy of flow/common/synth.tcl with one change, in build/trials/ (not committed).
The unchanged copy gave 1_synth.v's ``stat`` exactly. No trial was placed, and timing
was read only in an OpenROAD session on the synthesized netlist at SS, with ideal clocks
and no wires (worst setup slack at flop D pins). The release netlist reads +123.0 ps
there.

.. list-table::
   :header-rows: 1

   * - Lever
     - Basis
     - Synthesized cells saved
   * - Sizing: synthesized buffers and unloaded inverters
     - 1,770 buffers (130.4 um²) that global placement removes, and 1,470 INVx1
       (64.3 um²) that stitching removes; a trial without ABC's ``buffer -c`` saved
       126.3 um² (its own slack −1,553 ps on unbuffered fan-out, which placement repairs)
     - 194.7 measured, at most about 77 usable within 60% routed
   * - Cell choice: fractional drives, today kept out by the platform's ``*xp*`` and
       ``*x1p*`` rule
     - Twins of today's cells (NAND2x1 to NAND2xp5, NOR2x1 to NOR2xp33, AOI21x1 and
       OAI21x1 to xp5, AOI22x1 and OAI22x1 to xp5, XOR2x2 and XNOR2x2 to xp5, NAND3x1
       and NOR3x1 to xp33, AOI211x1 and AOI221x1 to xp5, MAJx2 to MAJIxp5, OA211x2 to
       OAI211xp5, 88 XOR2 and AND2 pairs to HAxp5): 489.7 um² (estimate). Trial with
       every fractional drive but the HB delay cells: 727.4 um², slack +131.0 ps
     - 490 (estimate) to 727 (trial)
   * - Mapping: Brent-Kung carry trees outside the multipliers
     - Trial with the stock carry trees: 156.3 um² in all, 113.4 um² of it in the two
       multipliers, whose 63-bit adds need Kogge-Stone trees to fit their stage; slack
       +110.1 ps
     - 43 (trial)
   * - Full adders of the carry-save trees mapped to FAx1
     - Yosys ``extract_fa -fa`` finds 1,054 full adders in the generic netlist; after
       ABC, 254 stand as two XOR2 and a MAJx2 on the same inputs and 1,377 XOR3 have
       their carry in AO and OA cells. ABC's three cells take about 0.45 um², FAx1
       0.204 um², plus up to two inverters where its inverted outputs cannot be absorbed
     - 170 to 260 (estimate), 80 to 170 on top of fractional drives
   * - RTL registers
     - 0.3645 um² a bit plus its enable and mux share; register groups by unit above
     - the rest

The levers overlap, since fractional drives shrink the same XOR and majority cells that
a full adder replaces. A first split of the 697.3 um² gap, every figure an estimate:

.. list-table::
   :header-rows: 1

   * - Lever
     - Planned share
   * - Sizing (synthesized buffers and unloaded inverters)
     - 75 um²
   * - Cell choice
     - 300 um², about 60% of the twin figure, leaving drive for the multipliers'
       stages
   * - Brent-Kung trees outside the multipliers
     - 40 um²
   * - Full adders
     - 100 um²
   * - RTL registers
     - 250 um², about 550 register bits with their logic
   * - Total
     - 765 um², 67.7 um² (10%) over the gap

The cell-choice trial alone covers the gap in synthesis, so the RTL share may shrink
once a placed trial shows what the fractional drives keep after timing repair and
routing at 56%. Until then we plan the RTL lever from the start. The register groups to
look at first are the butterfly multiplier's tag pipeline (156 bits, 56.9 um²), the
weight queue's depth (496 bits, 180.8 um²), the staging's eight row registers (744 bits,
271.2 um²), the scale tables (434 bits, 158.2 um²) and the staging's bypass and write
words (124 bits, 45.2 um²). The cycle count from the stream input to the result port and
the 96-cycle block must not move.

Top spine
---------

At a lane of 10,907.6 um² the spine has 71 rows (7,527.8 um²) against 77 rows
(8,622.0 um²) today. The top's own routed cells (5,145.4 um²) fill 59.7% of today's rows
and would fill 68.4% of the smaller spine. To stay at today's density they must come to
4,492.4 um², 653.0 um² (12.7%) less (estimate, with the flow's buffers and tree as today).

- Cell choice. Twins of the top's synthesized cells give 371.0 um² (estimate). A trial
  of the top's synthesis with fractional drives (HB cells kept out) gave 4,098.7 um²
  of standard cells against 4,629.8, 531.1 um² less. With the same routed growth that
  is about 4,614 um² routed, 61.3% of the smaller spine (estimate).
- The weight generator's multiplier (1,135.8 um² synthesized) and the reduction
  (832.6 um²) hold the most logic, the FIFO the most registers (2,227).
- The top's 112.5 um² of unloaded inverters and 93.1 um² of synthesized buffers never
  reach the layout, so they do not move the spine's routed density.
- A top placement trial on the new lane abstract is still needed to show the spine at
  the higher density.

Not run
-------

- No trial was placed, routed or timed with wires, so every trial saving is
  synthesis area only.
- Full-adder mapping was not built (FAx1 needs an explicit mapping ahead of ABC), and the
  Kogge-Stone and buffering trials were not run for the top.
- Routed utilization on the new core is scaled from today's lane, not measured.
- tests/handoff/run.sh, whose expect function moved to tests/expect.sh, ran in this checkout up
  to its first case that needs a built layout (15 passed, the same before and after the
  move). Its remaining cases were not run here.
