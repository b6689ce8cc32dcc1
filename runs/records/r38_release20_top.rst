R38: the release 2.0 top at 9.936 um channels
=============================================

R37 found the top's overflow on the rows under the lanes' pins, and its best trial used
channels at the 10 um limit, Brent-Kung carry trees and FAx1 cells in the weight
generator's multiplier. 5cc5d7b takes all three. The pitch is rounded up to the
0.432 um grid, so a 9.9 um target gives channels of 9.936 um (a 10 um target gives
10.368 um, over the limit, and so did R37's trials). The die is 370.224 × 185.760 um
(68,772.8 um²), with a spine of 26.19 um and 85 rows. The bump feed points were
generated again for it (``make top-sources``).

We built the top twice on the same lane. An early build ran the top's stages by hand
on R36's lane views, and ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone
of 5cc5d7b with an empty build folder. That run rebuilt the lane byte for byte as R36
had it (6_final.v, 6_final.def, the LEF and the three timing views), and gave SIGNOFF
PASS for ``ufr_lane`` with 28 checks again. Its top reports up to global route and its
5_route.odb are byte-identical to the early build's.

Global and detailed route
-------------------------

The global route cleared its overflow in 2 rounds, against 24 rounds with overflow
left in R36. The tree stage took 10 minutes and the global route stage 15, against 33
and 54 in R36.

.. list-table:: Top stages at SS in func, estimated wires up to global route
   :header-rows: 1

   * - Figure
     - R36 (8 um)
     - R38 (9.936 um)
   * - Synthesized cells
     - 29,080
     - 23,816
   * - Spine rows and their fill by the top's cells and taps at the floorplan
     - 77, 49.6%
     - 85, 42.1%
   * - Placement WNS (ps)
     - not recorded
     - −33.5
   * - Tree WNS, hold WNS (ps)
     - not recorded
     - +18.7, −3.1
   * - Global route rounds, overflow
     - 24, overflow left
     - 2, none
   * - Global route WNS after repair (ps)
     - −521.4
     - −20.9 (hold +10.0)
   * - Standard cells at global route, no taps
     - not recorded
     - 27,368

The worst paths at global route are the weight generator's multiplier, from
``operand_b`` through the FAx1 tree to ``tree_sum`` and ``tree_carry``, whose launch
clock arrives 22 ps after the capture clock. The detailed route ran on 8 threads and
left 14,232, 2,685, 2,308, 91, 9, 9 and 0 markers after its passes, in 134 minutes,
with 240,912 um of wire and no antenna violation.

ECO stage
---------

On the extracted route the top read −6.3 ps at SS on two multiplier endpoints, and
+6.9 ps of hold at FF. The ECO stage then stopped in the buffering move of
``repair_timing``, in both builds::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_eq_gen.u_mul.operand_b\[1\]$_DFF_P_/QN' and net 'u_eq_gen.u_mul.tree\[7466\]'
    at grid (189525, 92055): found route to 1 pins, expected 3

The move rebuilds a net's tree from the incremental global route of the routed
database, where this net's route did not reach all its pins. 414d2c6 repairs by Vt
swaps, sizing and pin swaps only. In the early build that gave +11.4 ps on the
estimate, with 40 cells swapped to SLVT and pins swapped on 8, of which 2 cells needed
placing and 10 nets routing again.

The ECO route then kept spacing markers between clock nets and the VDD and VSS rails on
M1 and M2 (1,647, 1,355 and 1,343 after three passes, each about 15 minutes). The nets
are the tree's root and delay nets, which the builder gives a double-spacing rule. The
main route had left none, and release 1.0's records report the same kind of markers
(about 680) when a new router session checked its routed top. ed8c360 takes the rule off
those nets before the ECO route, so that their wires are checked at the library's
spacing, which sign-off's DRC uses.

The release run
---------------

The release run at 5cc5d7b stopped at the ECO stage (RSZ-0074), as the early build had.
At 19:17 the machine's disk filled with old build folders of this project and the run's
``make`` process ended with its own scripts half done. After the folders were removed,
the clone was moved to ed8c360 and ``make signoff SIGNOFF_ARGS=--record`` ran again in the
same build folder. Before the top's sign-off started, the clone was moved once more, to
072d734, which only takes the top's row out of signoff/pending. It kept every stage whose inputs' content was unchanged (the lane
and the top up to 5_route.odb) and ran the top's ECO stage and everything after it, and
the lane's sign-off, again. The lane passed again with 28 checks. The ECO stage took
the spacing rule off 398 nets, repaired setup to +11.4 ps on the estimate and routed
10 nets again, with 0 router markers and no antenna violation.

This is not the one-commit run from an empty build folder that RV-12 asks for, so RV-12
stays open.

Sign-off and own scripts
------------------------

The resumed run gave SIGNOFF PASS for ``ufr_lane`` (28 checks) and SIGNOFF FAIL for
``hopen_ufr``, with 27 checks passed and two failed::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what =
            "unread_input": s_axis_tdata[63], s_axis_tdata[95]
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
            instances ...' at (21.49, 4.42) in hopen_ufr; stock blocks have none
            note: the deck ran on 145 of the die's 722 windows

The interface ignores bits 31, 63 and 95 of a row. Release 2.0's synthesis removes the
input register and FIFO bits that hold 63 and 95, since nothing reads them, where
release 1.1's netlist kept them. 36b275e lists both inputs under [[allow]], and a
second ``signoff run signoff/hopen_ufr.toml --record`` on the same build then passed
structure, with 28 checks passed and drc failed on the same marker. runs/signoff.csv
holds that run's top figures and the lane's figures of the resumed run.

The DRC marker lies inside ``g_lane[3]``, in the lane's own layout beside an
ICGx8DC. The lane's sign-off ran the deck on other windows of the lane and passed, so
the fault is the lane's and needs a repair of the lane's route there.

.. list-table:: The routed top at sign-off, against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (R26)
     - R38
   * - Die area (um²)
     - 87,797.3
     - 68,772.8
   * - Setup at SS, TT, FF (ps)
     - +16.5, +173.4, +243.2
     - +10.3, +179.4, +260.8
   * - Hold at SS, TT, FF (ps)
     - +21.3, +12.8, +3.1
     - +13.9, +12.7, +6.9
   * - Clock skew over the top's registers, latency (ps)
     - 47.5, 655.5
     - 32.7, 615.6
   * - Static IR drop
     - 1.34%
     - 1.36% (limit 1.7%)
   * - Sign-off power (mW, SRAM part an estimate)
     - 155.1
     - 125.2
   * - Wire length (um)
     - not recorded
     - 239,832

The own scripts passed four-state on the RTL and on both netlists, the unit's gating
share (97.34% of 31,790 flops), the top's layout targets (SLVT 1.65%, widest channel
9.936 um, no port off its edge), the shift simulation and the chains (26 in the top, at
most 1,235 flops, no SRAM enable in shift). Three failed:

- Layout targets, on the lane's routed utilization of 60.36%, as in R36.
- Power ratios. At the workload the cells draw 58.67 mW (7.77 to 7.93 mW a lane,
  11.57 mW the top), and 118.67 mW with the SRAM estimates. Idle draws 10.67 mW
  (0.99 mW a lane, 4.76 mW the top), 18.19% against the limit of 15%, and two lanes
  36.66%. In release 1.1 idle was 9.59 mW of 91.93 mW. Clock trees (6.83 mW) and flops
  (3.15 mW) make up 93% of idle, so the smaller full load leaves the idle floor larger
  in proportion, and each lane's idle rose from 0.72 to 0.99 mW. The lane's tree runs
  up to its unit gates in idle, and R39 found 357 dummy loads on it.
- Flat timing, at SS only. Setup is −4.1 ps in func from ``scan_in[11]`` (270 ps of
  input delay) through the top's wire buffers and two of the lane's hold buffers to the
  chain head of ``g_lane[2]``, and hold is −1.8 ps from the lanes' ``acc_data`` to
  ``u_reduce``'s column registers, which are clocked 84 ps after the lanes. TT and FF
  pass, with hold +0.9 and +2.2 ps. The top's own sign-off, which times the lane by its
  views, reads +13.9 ps of hold at SS.

Not run
-------

``signoff run --release`` and ``make handoff`` were not run, since the top is not
signed off.
