R24 and R25: make signoff of release 1.1 on the main build
==========================================================

Both runs are ``make signoff`` on the main build, whose lane and release 1.0 top stages
were up to date (byte-identical to R22's) and whose ECO stages are R23's. The ECO stages
were found up to date too, so each build step only checked its stamps and wrote the 1.0
top's GDS, reports and picture again from unchanged databases. Each run signed off the
lane and the ECO'd top and ran every project script on the ECO'd top.

R24 (commit 8db1d7c)
--------------------

The lane passed (SIGNOFF PASS, 29 checks, in about 11 minutes). The ECO'd top passed 30
checks and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hopen_ufr_eco1: run once with --record, and commit it
    SIGNOFF FAIL hopen_ufr_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Both four-state runs failed on the word order, since the four-state bench still expected
release 1.0's::

    ERROR result word 1 is 111b07f6, last 0
    ERROR result word 3 is 17331c21, last 0

Chains, shift, gating share (97.51%), layout targets and power ratios (10.43% and
35.31%) passed. The run was stopped in its flat timing step, after the func session at
SS had passed (setup +16.5 ps, hold +11.6 ps, ``lane_en`` +193.1 ps, spread 47.4 ps).

Fixes: ``signoff run signoff/hopen_ufr_eco1.toml --record`` wrote the configuration's
rows into runs/signoff.csv (``SIGNOFF PASS hopen_ufr_eco1: 30 passed``, the record check not
applicable while it records), and the testbench patch now carries the
four-state bench's release 1.1 order (commit 22df7a5). The patched four-state check
passes on the patched RTL and on the ECO'd netlist and fails on the release 1.0
netlist (``ERROR result word 1 (point 4) is 3893a3b2``).

R25 (commit 22df7a5)
--------------------

Every step passed, in 2,740 s::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hopen_ufr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check kept ports, pins, pin order, outline, clock tree and placement (37
removed cells listed), and its goals held the trial's figures (56 added, 37 removed, 1
resized, 0 moved, 160 nets rerouted). The own scripts on the ECO'd top: chains 1,375 to
1,377 flops (core) and 1,110 (fabric) with 0 SRAM enables in shift; four-state 0 unknown
samples in 6,990 on the patched RTL and on the netlists; gating 97.51%; SLVT 2 of 35,147
cells; channels 5.184 um; power ratios 10.43% and 35.31%; shift PASS in three start
states; flat timing passes in func and shift at SS, TT and FF (setup at least
+16.5 ps, hold at least +3.1 ps at FF, ``lane_en`` +193.1 ps, spread 47.4 ps at SS).
The verdict lines are in runs/reports/hopen_ufr_eco1_signoff.txt.

``signoff run --release`` on the same build, each level into a folder of its own::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hopen_ufr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

A clean run of ``.ci/run`` at commit 0ca7ad8 passed 15 of 15 steps in 646 s.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (R21, R22)
     - Release 1.1 (R25)
   * - Setup at SS / TT / FF, func
     - +16.5 / +186.7 / +243.2 ps
     - +16.5 / +173.9 / +243.1 ps
   * - Hold at SS / TT / FF
     - +21.3 / +12.8 / +3.1 ps
     - +21.3 / +12.8 / +3.1 ps
   * - Clock skew, latency at the reference register
     - 47.3 ps, 655.5 ps
     - 47.4 ps, 655.5 ps
   * - IR drop, power
     - 1.34%, 155.1 mW
     - 1.34%, 155.1 mW
   * - Cells, cell area
     - 35,128, 5,143.5 um²
     - 35,147, 5,145.3 um²
   * - Wire, vias
     - 289,437 um, 395,453
     - 289,967 um, 396,230
   * - Bench cycles per 1,000 rows
     - 1,999
     - 1,999
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.6% / 99.0%
     - 27 of 30, 18 of 20; 99.6% / 99.0%
   * - Verdict
     - PASS, 30 checks
     - PASS, 31 checks (frozen added)

Hand-off
--------

``make handoff HANDOFF_RUN=R25`` passed its source check and wrote the lane's views, then
stopped on the top's Liberty at every corner::

    Error: views.tcl, 345 can't use non-numeric string as operand of "-"

The net of the output port ``res_last`` reports ``Total capacitance: 2.867340-3.150530``,
a rise and fall range, because the ECO's NAND2 ``eco1_23`` reads that port net. The cone
finder had cut the new cone at the layout's net with the same function as one of its
inputs, and that net is the port's own net behind its output buffer. Sign-off's checks
pass on it, but the internal path through that gate depends on the parent's load. The
fix is to reuse no port net; on a copy, the tool then gives 56 cells with an inverter of
the ``res_last`` flop's output in its place. It is not in this build.

