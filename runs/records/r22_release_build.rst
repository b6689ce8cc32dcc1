R22: release build (make signoff from a clean checkout)
=======================================================

``make signoff`` from a fresh clone of commit 7b81179, with an empty build folder and an
empty HOME, on this machine with no other flow run beside it. The clone's flow,
constraints, RTL and sign-off configurations are those of the release; the commits
after 7b81179 change the hand-off scripts, their tests and the documents only, and no
stage of ``make signoff`` reads them.

Build
-----

The lane's build step passed after 6,165 s. Its 5_route.odb, 6_final.odb, 6_final.v and
its three Liberty views are byte-identical to the R15 layout of the main build; its SPEF
differs in the date line and its GDS in structure timestamps. The top's floorplan,
placement and tree databases are byte-identical to R21's, and so is its global route
guide. Its 5_1_grt.odb differs from R21's by one element in one list (49,298,868 against
49,298,888 bytes) with the same log, reports and guide. Detailed route then gave the
same markers after each pass as R21 (15,620, 2,691, 1,977, 101, 4, 3, 3, 0) in 150
minutes on 8 threads, and a 5_route.odb byte-identical to R21's.

The ECO stage made the same two Vt swaps as R21, and the ECO and final databases, the
final netlist and DEF and all 46 of the top's stage reports are byte-identical to R21's.
The final SPEF differs in its date line and the GDS in 832 bytes of structure
timestamps. The build step (lane, then the top beside the lane's sign-off) ended at
17,552 s.

Sign-off
--------

Every step passed. The sign-off command gave SIGNOFF PASS for ``ufr_lane`` with 29
checks (started at 6,165 s beside the top's build) and for ``hopen_ufr`` with 30 checks
(started at 17,552 s beside the own scripts), record included at both levels, so
runs/signoff.csv holds this run's figures::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hopen_ufr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off figures equal R15's and R21's: lane setup +22.5 ps at SS and hold +8.6 ps
at FF; top setup +16.5 ps at SS and hold +3.1 ps at FF, 155.15 mW, 35,128 cells,
5,143.5 um² of cells, 289,440 um of wire, 1,999 cycles per 1,000 rows.

.. list-table::
   :header-rows: 1

   * - Step
     - R22 figure
   * - tests/fourstate on the RTL and on both netlists
     - 0 unknown samples in 6,990
   * - scripts/gating_share.tcl
     - 100% in the lane, 97.51% over the unit
   * - scripts/layout_targets.tcl
     - SLVT 0 of 37,964 in the lane and 2 of 35,128 at the top; lane utilization 58.55%;
       channels 5.184 um; 0 ports off their edge
   * - scripts/power_ratios.py
     - idle 10.43%, two lanes 35.31%; 91.93 mW of cells at full load, 151.9 mW with
       60 mW of SRAM (estimate)
   * - tests/shift, tests/chains
     - PASS in 3 start states; lane chains 1,218 to 1,219, top 1,375 to 1,377 (core) and
       1,110 (fabric), 0 SRAM enables in shift
   * - scripts/flat_timing.tcl
     - func setup +16.5 / +150.5 / +213.1 ps and hold +11.6 / +11.5 / +3.1 ps at SS /
       TT / FF; shift setup +537.9 / +653.7 / +715.2 ps; ``lane_en`` +193.1 ps at SS;
       spread over the top's core registers 47.3 ps at SS (50.6 ps late); PASS in all
       six sessions

Release bars
------------

``signoff run --release`` on the same build, each level into a folder of its own
(build/release/): the lane gave SIGNOFF PASS with 29 checks and nothing open.
The top gave SIGNOFF PASS with 30 checks, nothing open::

    SIGNOFF PASS hopen_ufr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff HANDOFF_RUN=R22``, run on the same build after the clone was moved to
commit 70d9808 (hand-off scripts and documents only), rebuilt nothing, and every
source, LEF, netlist and Liberty check passed at both levels in 663 s.
tests/handoff/run.sh on its views: 32 of 32.

Whole run: ``signoff took 21004 s``, ``all steps passed``.
