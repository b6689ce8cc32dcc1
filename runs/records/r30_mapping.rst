R30: lane synthesis mapping for release 2.0
===========================================

Release 2.0 needs the lane's synthesized cell area down from 4,881.5 um² (LEF area of
release 1.1's netlist, from which flow/ufr_lane/floorplan.tcl sizes the outline at 56%)
to about 4,180 um², with the same pipeline stages and with setup met at SS after
placement, the clock tree and global route. This record covers the synthesis mapping
alone: the RTL is release 1.1's. Each change was built from synthesis to global route in
a build folder of its own (build/flow/ufr_lane, 4 threads), on top of the one
before, and compared with release 1.1's lane build (R27).

Where the area was
------------------

Synthesizing each unit alone with release 1.1's script gave 953.6 um² for one
``ufr_mont_mul`` (103.2 um² of it flops), so the two multipliers held about 1,700 of the
lane's 3,048 um² of logic. Three things stood out in the netlist.

- Inverters. Of the 6,936 inverters, 4,728 sat on a flop's QN. 1,521 of them drove a
  register output net that nothing read: the flow kept every register's Q net so that
  the flops could be named after it, and ABC then had to produce each kept net although
  the logic read QN.
- Carry trees. Every add had a Kogge-Stone tree, but only the accumulators' drain add
  was near the period (+20 ps after the tree). ``product_high`` had +225 ps, ``factor``
  +343 ps, ``y`` +126 ps and the butterfly registers +340 ps.
- Three-input sums and majorities. The multipliers' carry-save trees and 3:2 rows
  became two XOR2x2 and a MAJx2 (0.452 um²), or AO21, AOI21 and OAI21 cells for the
  majorities, where one FAx1 takes 0.204 um².

ABC's buffers were 1,770 cells (130 um²). Placement removed 1,818 buffers and inverters
from release 1.1's netlist before its first report, so repair re-does that work.

Changes
-------

Register output nets (commit 70662fe). The keep on the Q nets is dropped once the flops
carry their names, so the 1,521 inverters go and ABC folds about 2,000 more into the
logic. The lane's flop names are unchanged. The top loses 36 flops that nothing reads
(bits 63 and 95 of the stream data in the input register, the FIFO entries and the read
register), and its synthesized area falls from 4,607.5 to 4,353.4 um².

Carry trees (commit b7761ae). A setup names the sources whose adds keep Kogge-Stone
trees (``prefix_adder_sources``), and the others take the stock Brent-Kung trees. The
lane names rtl/lane/ufr_acc.sv. The top names none and keeps Kogge-Stone everywhere, and
its netlist is unchanged. Brent-Kung for the drain add as well would have saved another
20 um².

Full adders (commit e24692f). flow/common/synth.tcl maps everything but the adds to
gates, runs ``extract_fa`` on the sources that the setup names
(``full_adder_sources``, here rtl/common/ufr_mont_mul.sv) and maps each ``$fa`` to FAx1
with flow/common/full_adders.v, before the adds are mapped. Extracting after the adds'
mapping turned the last prefix step of each carry into a full adder, which makes a
ripple chain. FAx1 inverts both outputs and is self-dual, so an adder either takes
inverted inputs and gives the true outputs, or takes its inputs as they are and inverts
after the cell. Adders at even heights above the last level of a tree take the second
form, and the two inverters between neighbouring levels cancel. That cut the inverters
between adders from 1,294 to 78.

In LVT the tree stage then missed at placement, 80 to 94 ps per FAx1 sum at SS against
about 50 ps for an XOR2x2::

    wns_ps -24.6
    tns_ps -88.3
    Startpoint: u_eval.u_mul.operand_b[23]$_DFF_P_
    Endpoint: u_eval.u_mul.tree_sum[40]$_DFF_P_
         1    2.2   84.1   81.3  522.3 v _45194_/SN (FAx1_ASAP7_75t_L)
         1    1.9   75.8   94.2  616.5 v _45131_/SN (FAx1_ASAP7_75t_L)
         1    1.9   74.1   85.6  702.1 v _45094_/SN (FAx1_ASAP7_75t_L)

The adders in the logic cones of the registers that the setup names
(``fast_adder_registers``, the trees' ``tree_sum`` and ``tree_carry``) therefore take
FAx1 in SLVT: 848 cells, 3.0% of the lane. The 64 adders of the 3:2 rows in stages 2 and
3 stay LVT. Two flops that release 1.1 merged with a twin stay apart
(``u_bfly.ring_base[1]``, ``u_eval.base[1]``), since their logic is now mapped to gates
before the merge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R27)
     - 70662fe
     - b7761ae
     - e24692f
   * - Synthesized cells
     - 38,014
     - 34,648
     - 32,951
     - 26,593
   * - Synthesized area, Yosys (um²)
     - 6,510.1
     - 6,378.0
     - 6,236.0
     - 5,618.4
   * - LEF area of the cells (um²)
     - 4,881.5
     - 4,749.4
     - 4,607.5
     - 3,989.9
   * - Core (um)
     - 132.624 × 88.290
     - 131.328 × 87.480
     - 129.816 × 86.670
     - 123.336 × 82.350
   * - Core area (um²)
     - 11,709.4
     - 11,488.6
     - 11,251.2
     - 10,156.7
   * - Utilization, floorplan / global route
     - 56.46% / 58.55%
     - 56.39% / 59.14%
     - 56.32% / 58.98%
     - 56.26% / 59.69%
   * - WNS / TNS at placement (ps)
     - +39.3 / 0
     - +26.4 / 0
     - +30.5 / 0
     - +23.0 / 0
   * - WNS / TNS after the tree, SS (ps)
     - +22.0 / 0
     - +14.9 / 0
     - +12.2 / 0
     - +13.1 / 0
   * - WNS / TNS at global route, SS (ps)
     - +10.3 / 0
     - +10.5 / 0
     - +6.9 / 0
     - +11.6 / 0
   * - Hold at global route, FF (ps)
     - +10.8
     - +10.0
     - +10.2
     - +10.2
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - SLVT cells
     - 0
     - 0
     - 0
     - 848 (3.0%)

A second build of e24692f from synthesis gave the same netlist and the same figures.
The LEF area is 18.3% below release 1.1's, and the die (125.496 × 84.510 um,
10,605.7 um²) 13.0% below its 12,191.2 um². At global route the lane has 28,407 cells
over 4,338 um² without taps, against 37,964 cells over 5,126 um². The worst paths at
global route are the input staging's SRAM address (``u_bfly.stage[0]`` to
``u_in.port_addr[0][14]``, +11.6 ps), the eval multiplier's tree (+13.3 ps) and the
drain add (+16.0 ps).

.. list-table::
   :header-rows: 1

   * - Cells by class
     - Release 1.1 (cells, um²)
     - e24692f (cells, um²)
   * - Flops
     - 4,874, 1,776.6
     - 4,876, 1,777.3
   * - Clock gates
     - 86, 22.6
     - 86, 22.6
   * - Inverters and buffers
     - 8,706, 434.3
     - 4,440, 245.4
   * - Full adders
     - 0, 0
     - 912, 186.2
   * - XOR, XNOR
     - 3,293, 528.1
     - 2,287, 366.8
   * - Majority
     - 485, 63.6
     - 90, 11.8
   * - AO, OA, AOI, OAI
     - 12,167, 1,286.5
     - 7,740, 829.9
   * - AND, OR, NAND, NOR
     - 8,398, 769.8
     - 6,157, 549.8
   * - Ties
     - 2, 0.1
     - 2, 0.1

Tried and not taken
-------------------

- FAx1 for the accumulators' 3:2 add as well (rtl/lane/ufr_acc.sv among the full adder
  sources, 31 more adders): 5,581.1 um² at synthesis and 3,952.6 um² of LEF area, with
  the accumulate step at +166.7 ps after the tree (release 1.1: +179.1 ps). Setup was
  +56.2 ps at placement and +9.8 ps at global route, but -5.2 ps after the tree, on the
  input port path from ``rst_n`` to ``u_ctl.coset[23]``, on which the tree stage's
  hold repair had put three HB4xp67 (77 to 87 ps each). The setup repair at global
  route recovered it. The path has no adder, but the stage missed, so the setting was
  left out.
- HAxp5 and MAJIxp5 allowed, with ``extract_fa -ha`` mapping the half adders to HAxp5:
  5,705.3 um² at synthesis against 5,618.4, since each half adder needs inverters on
  both outputs (HAxp5 is not self-dual) and 1,127 more inverters came in. ABC chose no
  MAJIxp5. This variant was not placed.
- ABC without ``buffer`` and ``upsize``: 126 um² less LEF area (3,863.8 um²), but the
  placement ended with the same buffers (3,776 against 3,818), so the outline shrank
  around them. Utilization was 57.72% at placement, against 58.0% allowed by the
  floorplan check, and 61.29% at global route, with setup +15.5, +11.0 and +5.9 ps.
- ABC's ``map`` without ``-B 0.9`` (5,390.6 um²) and ``&nf`` (5,404.8 um²). Both
  spend the drain add's and stage 3's margin. Timed on the synthesized netlist with
  ideal wires, ``acc_data`` fell from +178 to +74 and +115 ps and ``u_bfly.u_mul.y``
  from +236 to +72 and +48 ps, where the drain add has about 160 ps less after the
  tree. ``&nf -D 500`` gave the same netlist as ``-D 650``, since ABC relaxes every
  required time to its longest path once the target can't be met (``Cannot meet the
  target required times (650.00)``).

Checks
------

- Equivalence of e24692f's synthesized netlist with release 1.1's, register by
  register. Both were flattened onto the kit's Liberty functions, with each flop, clock
  gate and SRAM cut into inputs and outputs by instance name, and the two extra flops
  tied to their twins with the equality of their D inputs as outputs. ABC (``iprove``)
  found 124 flop inputs that differ, all where the RTL is X: the butterfly's operand
  muxes at column 3 and the staging's word mux at words 12 to 15, which the column and
  word counters never reach from reset. With those states masked the miter is
  unsatisfiable (3.6 s). A copy with one XOR2x2 replaced by an XNOR2x2 was found
  satisfiable. The trial with the accumulators' adders gave the same result (8.0 s).
  The yosys and ABC scripts for this lie in the build folder and are not part of the
  flow.
- ``signoff run signoff/ufr_lane.toml --only gatesim`` on the synthesized netlist: all
  12 runs passed from three random starts and from all ones, on e24692f's netlist and
  on the trial's. The final netlist's half failed, since there is no routed database.
- ``make lane-check lane-ci-checks`` and ``signoff run ... --early
  build/flow/ufr_lane/3_place.odb``: every check passed (utilization 56.30%, 4 chains,
  longest 1,219 flops, no unconstrained endpoint).
- The top's synthesis with release 1.1's lane views runs with the new script and gives
  4,353.4 um², the figure of 70662fe.
- Leakage at TT from OpenROAD on the global-route database: 39.1 uW of standard cells
  against 42.5 uW for release 1.1, SLVT adders included.

Not checked
-----------

- No detailed route was run. FAx1's pin access, the routed timing and the extracted
  hold at FF are not known.
- Power from the bench's activity and the idle and two-lane ratios were not measured.
  The leakage above is an estimate.
- The insertion delay at SS rose from 322.3 to 351.7 ps (mean at the registers, global
  route), which the top's tree balance must follow.
- Shift-mode hold in the flow's reports is negative on the port paths, which count
  from the clock edge there: -219.4 ps at FF after the tree and -174.1 ps at global
  route (release 1.1: -167.2 and -169.8 ps). Register paths have +10 ps.
