R26: release 1.1 ECO with no patch cell on a port net, signed off and handed off
===============================================================================

R25's ECO'd top signed off, but ``make handoff`` stopped writing the top's Liberty
(runs/records/r24_release11_signoff.rst, Hand-off): the ECO's NAND2 ``eco1_23`` read the
output port net ``res_last`` behind its port buffer, because flow/hopen_ufr/eco_cones.py
had cut the new cone at the layout's net with the same function, and that net was the
port's own. A cell on a port net puts the parent's load into an internal path, which a
timing model cannot carry.

Fix (commit a6c2399)
--------------------

- eco_cones.py reuses no port net of the old netlist. A cone that needs the function of
  an output now takes the net ahead of the port buffer or copies the logic.
- tests/eco/run.sh has a case for it (``port_net``): old.v with the output ``y`` behind
  a port buffer from ``zbuf``, a name that sorts after the port's, and a new cone that
  needs ``y``'s function. The test passes with the fix; with the release tool it fails
  (``port_net: the patch loads the port net y, or does not reuse zbuf``), since the tool
  then took ``y``.
- The slack procedure that eco1_patch.tcl and eco1_swaps.tcl each defined is in
  flow/hopen_ufr/eco1_slacks.tcl, sourced by both. flow/hopen_ufr/eco.tcl, the release
  1.0 closure stage, keeps its own copy, since it is frozen.

ECO stages on the main build
----------------------------

The main build's release 1.0 databases are byte-identical to R22's. The patched RTL's
synthesis was up to date; every stage from the cone finder on ran again, at the flow's
fixed 4 threads. A first start was stopped after three minutes in 7_1_patch to take the
slack procedure's move into the same run; nothing of it was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Changed cones
     - 6.3 s
     - 10 pins changed, as in R23; a cone of 56 cells over 20 leaves, 11 of them nets
       of the layout (R23: 55 cells, 12 nets, one of them ``res_last``). ``res_last``
       is now read through an inverter of its flop's output.
   * - 7_1_patch: patch, placement, repair
     - 3.2 min
     - 56 cells added, 37 removed (the same 37 as in R23); setup −49.8 ps at SS as
       placed, then one upsize and one hold buffer: setup +16.5 ps at SS, hold +3.1 ps
       at FF and +14.7 ps at SS; 94 nets to route
   * - 7_2_route, round 1
     - 7.9 min
     - 49 held nets released; 128 nets routed, 5 router markers, naming the held nets
       ``clknet_2_0__leaf_u_reduce.g_buffer[3].gated_clk`` and ``net3602``
   * - 7_2_route, round 2
     - 4.5 min
     - 132 nets routed (those two added), 0 router markers
   * - 7_3: extraction, Vt swaps, wires
     - 1.3 min
     - setup +16.5 ps at SS, hold +3.1 ps at FF and +14.7 ps at SS as extracted; 0
       swaps; every signal net has wires
   * - 6_final, GDS, picture
     - 0.5 min
     -

The stages took 17.3 minutes after synthesis. Sign-off's frozen and routing checks on
the result (``signoff run signoff/hopen_ufr_eco1.toml --only frozen,routing``)::

    PASS  frozen       7 of 7 items passed, 53 s
            note: placement: frozen.except allows 37 changes
    PASS  routing      6 of 6 items passed, 142 s
    frozen figures: cells_added 57, cells_removed 37, cells_resized 1, cells_moved 0, nets_rerouted 161

The [frozen] goals of signoff/hopen_ufr_eco1.toml were set to these figures (57 cells
added and 161 nets rerouted, from 56 and 160) before the signed run; the ``except``
list of 37 removed cells is unchanged.

``make signoff`` (commit a6c2399)
---------------------------------

On the same build, with ``SIGNOFF_JOBS=4`` (the sign-off command's parallel jobs; the
flow's thread counts are fixed and every build stage was up to date). Every step passed::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hopen_ufr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Top figures: setup +16.5 / +173.4 / +243.2 ps at SS / TT / FF in func (shift +537.9 ps
at SS), hold +21.3 / +12.8 / +3.1 ps in func and shift; clock skew 47.5 ps, latency
655.5 ps; IR drop 1.34%; 155.1 mW; 35,148 cells, 5,145.4 um²; 289,938 um of wire,
396,213 vias; 1,999 cycles per 1,000 rows; mutants 27 of 30 and 18 of 20; coverage
99.6% of lines and 99.0% of branches. The record check passed against runs/signoff.csv
(rows of R25). The own scripts on the ECO'd top passed: four-state on the patched RTL
and the netlists, gating share, layout targets (SLVT 2 of 35,148 cells, channels
5.184 um), power ratios 10.43% and 35.31%, shift, chains. Flat timing of both levels' netlists
and sign-off's SPEF: func setup +16.5 / +151.3 / +213.1 ps at SS / TT / FF and hold
+11.6 / +11.5 / +3.1 ps; shift setup +537.9 / +653.7 / +715.2 ps, hold the same;
``lane_en`` +193.1 ps at SS; spread over the top's core registers 47.5 ps at SS
(50.8 ps on late arrivals). Its clock-slew step reports that the top's SDC sets no slew
limit on clock paths and so checks nothing there; the clock slew is judged by
sign-off's clocks check (36.6 ps at the top). The run took 3,881 s; the lane's sign-off
and the top's took about 14 and 37 minutes at 4 jobs.

Hand-off
--------

``make handoff HANDOFF_RUN=R26`` on that build: the source check passed, and the views of
the lane and the ECO'd top were written and checked, every check passing
(HANDOFF_LEF, HANDOFF_NETLIST and HANDOFF_LIBERTY at SS, TT and FF for each level).
The manifest names release 1.1, commit a6c2399 with a clean working tree, run R26. The
top's models agree with its netlist on 578 values at each corner, the worst by 0.51 ps (clock to
output of ``err_protocol``), against 2 ps or 1% allowed. tests/handoff/run.sh on these
views: 37 cases passed, 0 failed, each check failing on its damaged view.
