R21: top fourth pass (test-control repair at global route, electrical entry check)
==================================================================================

Flow of commit e54868d, RTL of 42db3c2, lane R15 layout and views as in R20. The top was
built again from R20's tree database (4_cts.odb), since only the global route stage and
the route settings changed.

Cause
-----

R20's sign-off failed electrical on nine clock-gate SE pins of one ``test_mode`` branch
(up to 431 ps against 320 ps). The func SDC holds ``scan_en`` and ``test_mode`` at 0, and
every repair of the flow treats a net under case analysis as a constant and leaves it
alone. The global route stage's own report already listed two of the pins, and the route
stage did not read that report.

Fix
---

The global route stage now frees the test controls after its last setup repair and runs
``repair_design -max_wire_length 150`` with its usual margins, then holds the controls at
0 again::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0037] Found 4 long wires.
    [INFO RSZ-0038] Inserted 4 buffers in 7 nets.

Its electrical report (reports/5_1_grt_electrical.txt) came out empty. Detailed route now
refuses to start unless that report exists and lists no violated limit
(``electrical_entry_check`` in flow/hopen_ufr/route.tcl). The check was run on R20's
report, on a missing report and on a report with a line it cannot read, and failed on all
three::

    Error: ... global route leaves 2 electrical violations (u_dist.g_station[2].u_weight_gate.u_icg/SE  320.00  333.53  -13.53 (VIOLATED); ...
    Error: ... electrical report /tmp/none.txt is missing
    Error: ... electrical report /tmp/g.txt: unread line 'garbage line'

Global and detailed route
-------------------------

Global route: setup +7.3 ps at SS (R20 +9.0 ps), hold +15.7 ps at SS and +9.0 ps at FF,
0 overflow, 35,128 cells. The routed balance added 92, 24 and 9 delay buffers in its three
rounds, and 751 delay buffers stand in the final netlist as in R20 (626 of them from the
tree stage). Detailed route: markers after each pass 15,620, 2,691, 1,977, 101, 4, 3, 3, 0,
131 minutes on 8 threads, 289,437 um of wire and 395,453 vias.

ECO stage
---------

::

    ECO before, extracted 5_route: setup -6.0 ps at SS, hold 3.1 ps at FF and 14.7 ps at SS
    ECO repair: 2 instances changed (2 Vt swaps in place, 0 to place, 0 removed)
    ECO apply: 2 Vt swaps made on 5_route.odb
    ECO apply: every signal net has wires
    ECO extracted 5_2_eco: setup 16.5 ps at SS, hold 3.1 ps at FF and 14.7 ps at SS

The two swaps are ``_26385_`` (OR5x1) and ``_38947_`` (AOI21x1), both to SLVT, on the
path from the FIFO's output register into a station's head clock gate.

Sign-off
--------

The first run, ``signoff run signoff/hopen_ufr.toml --record``, passed every check except
electrical, which failed only because the pending row had nothing left under it::

    fail pending/slew/*: nothing fails under the pending row hopen_ufr:electrical:slew/*: remove the row

runs/signoff.csv was renewed from that run. With the row removed, the second run on the
same databases gave SIGNOFF PASS with 30 checks, record included (runs/reports/hopen_ufr_signoff.txt).
The lane's sign-off of R15 on the same RTL stands (SIGNOFF PASS, 29 checks).
``signoff run --release`` on the same builds, each into a folder of its own, gave
SIGNOFF PASS at both levels (lane 29 checks, top 30), nothing open. Worst paths
and clock figures are in runs/reports/hopen_ufr_r21_paths.txt.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R20
     - R21
   * - Setup at SS / TT / FF, func
     - +12.5 / +187.2 / +243.3 ps
     - +16.5 / +186.7 / +243.2 ps
   * - Setup at SS, shift
     - +537.4 ps
     - +537.9 ps
   * - Hold at SS / TT / FF
     - +20.4 / +12.1 / +2.2 ps
     - +21.3 / +12.8 / +3.1 ps
   * - Slew at the clock gates' SE pins
     - up to 431 ps, 9 pins over 320 ps
     - none over
   * - Clock skew (``clock_skew_ns``)
     - 48.5 ps
     - 47.3 ps
   * - Clock latency at the reference register, SS
     - 655.9 ps
     - 655.5 ps
   * - Port skew
     - 17.9 ps
     - 17.8 ps
   * - IR drop, worst rail
     - 1.34%
     - 1.34%
   * - Power, bench ``workload``
     - 155.1 mW
     - 155.1 mW
   * - Cells, cell area
     - 35,124, 5,142 um²
     - 35,128, 5,143 um²
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.6% / 99.0%
     - 26 of 30, 18 of 20; 99.6% / 99.0%
   * - Verdict
     - OPEN (electrical)
     - PASS, 30 checks

Own scripts on the final netlists
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - tests/chains
     - lane 1,218 to 1,219; top 24 core chains of 1,375 to 1,377 and 2 fabric chains of
       1,110; 0 SRAM enables in shift; PASS
   * - tests/fourstate on both netlists
     - 0 unknown samples in 6,990; PASS
   * - tests/shift
     - PASS in all three start states
   * - scripts/gating_share.tcl
     - 100% in the lane, 97.51% over the unit; PASS
   * - scripts/layout_targets.tcl
     - SLVT 2 of 35,128 cells at the top (the ECO's swaps), 0 in the lane; lane
       utilization 58.55%; channels 5.184 um; 0 ports off their edge; PASS
   * - scripts/power_ratios.py
     - idle 10.43%, two lanes 35.31% of 91.93 mW of cells; about 152 mW with 60 mW of
       SRAM (estimate); PASS
   * - scripts/flat_timing.tcl
     - func setup +16.5 / +150.5 / +213.1 ps and hold +11.6 / +11.5 / +3.1 ps at SS /
       TT / FF; shift setup +537.9 / +653.7 / +715.2 ps and hold +11.6 / +11.5 /
       +3.1 ps; ``lane_en`` +193.1 ps at SS; spread over the top's core registers
       47.3 / 43.5 / 41.9 ps (50.6 ps at SS on late arrivals); port budgets from the
       top's own reference (655.5 ps at SS); PASS in all six sessions. The worst hold,
       at FF, is a top path into ``u_eq_gen.chain_value[20]``
   * - make handoff (HANDOFF_RUN=R21)
     - LEF, netlist and Liberty checks pass at both levels; the Liberty views agree
       with each level's own timing within 0.95 ps; 9 minutes. tests/handoff/run.sh:
       20 of 20 damaged views and stale sources caught

Clean rebuild
-------------

``make signoff`` was started from a fresh clone of e54868d with an empty build folder
and an empty HOME, at nice 10 beside this run. Its lane came out identical to the R15
layout in the main build: 5_route.odb, 6_final.odb, 6_final.v, the LEF, the three Liberty
views and all 40 stage reports are byte-identical, the SPEF differs only in its date line
and the GDS only in 516 bytes of structure timestamps. Only the synthesized netlist
differs, by eight ``assign`` aliases of one constant net, and the floorplan database built
from it is identical. Its top's floorplan, placement, tree, global route and detailed
route databases are byte-identical to R21's, with the same markers pass by pass, and so
are its ECO and final databases and its final netlist. Its build step passed after about
4 h 54 min, and the run was stopped in the lane's sign-off step that followed, so it
gives no verdict.

The main build's lane had been built with an older version of the shared flow scripts
(open.tcl, stitch.tcl, synth.tcl, finish.tcl), whose changes since then apply to the top
alone, so ``make handoff`` found its stages stale. The lane's stage stamps and its
synthesized netlist were taken over from the clean rebuild; its databases, views and
sign-off folder were left as they were, being byte-identical to the rebuild's.

ECO reroute path
----------------

The ECO stage's path that places cells and reroutes nets was taken apart on a copy of
R20's routed database, in a separate session, and is not in the flow. A fresh router
session on a routed top treats every net as one to route, since the guides stay in the
database, and redoes pin access, track assignment and a whole pass over the die, which
is a full reroute. Its checker also reports about 680 markers on the unchanged database
(441 end-of-line keep-out, 112 metal spacing, 62 corner spacing); 639 of them lie within
60 nm of the router's 3.99 um tile lines, the metal they name is there, and sign-off's DRC
of the same layout is clean. Holding every untouched wire as a special net let a trial
ECO (6 cells sized up, 2 buffers, 45 nets) route to 0 router markers in 4 minutes, but a
fresh check then found 11 real markers against held wires (one M2 short with a new pin,
ten corner spacings) that the router had not seen. The path therefore stays unproven,
and a repair that needs it fails the stage.
