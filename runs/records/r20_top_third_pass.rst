R20: top third pass (clock tree by clusters and leaves, FIFO read index, ECO stage)
===================================================================================

Flow and RTL of commits 42db3c2 (FIFO read index), dc95c95 (lane views without driving
cells), 3a86c66 (clock tree), a84056a and 6611767 (ECO stage); lane R15 layout with
views written again.

Clock tree
----------

We timed the tree stage of R19's placement before its balance step (group arrivals at
SS, placement estimates). The multiplier's gated branch in ``ufr_eq_gen`` reached its
registers 120 ps after any other group and spread them over 88 ps::

    GROUP 686.3 core_clk u_eq_gen.u_multiplier_gate.u_icg 307 500.7 {min 671.6 max 759.2 at 247.1,104.9}
    GROUP 566.3 core_clk {u_eq_gen.g_table\[5\].u_gate.u_icg} 31 487.3 {min 566.1 max 566.6 at 355.8,104.9}

Tracing single registers then showed the second cause. The step that splits long tree
nets inserted a buffer for each half of a long net, after the builder had balanced the
tree, so one leaf net of a group sat one or two levels deeper than its siblings. In
``u_eq_gen.g_challenge[3]`` (31 registers) the registers behind the split sat 65 ps
after the others, and ``chain_factor[20]`` went through two split buffers. The same step
also split the trunk's own nets.

The tree stage now puts a gate of 200 or more registers on its own trunk tap and cuts its
registers into clusters of at most 40, each behind a buffer at its centre and balanced
as a group. A long net with a builder's buffer as driver gets a clone of that buffer
instead of two new ones, so depth stays equal, and the trunks are left alone. Groups are
delayed to a target fixed in the first round (a rounded step could raise the target in
later rounds), and each leaf net of the top's registers is delayed to the 90th
percentile of the leaf means.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - R19
     - R20
   * - Spread over the top's core registers, tree stage, placement estimate
     - 99.6 ps (R19's tree on R20's placement)
     - 40.7 ps
   * - Spread at global route
     - 101.3 ps (same)
     - 43.9 ps
   * - Spread on the final top, flow extraction, late / midway arrivals
     - 120.8 / 115.2 ps (sign-off's figure)
     - 51.9 / 48.5 ps
   * - Mean arrival at the top's registers, tree stage
     - 704.7 ps
     - 645.3 ps
   * - Lane clock pins, tree stage
     - 349.4 to 356.4 ps
     - 287.4 to 295.3 ps
   * - Delay buffers
     - 919
     - 626 (209 of them at leaves)

FIFO read path
--------------

R19's worst setup path ran from ``u_fifo.read_gray[4]`` through the Gray-to-binary decode
into the select of the 129-bit read mux. The FIFO keeps a 4-bit read index register
beside the Gray pointer (42db3c2); the unit tests and the top's bench, mutants (26 of 30,
18 of 20) and coverage passed on the changed RTL.

Global and detailed route
-------------------------

Global route: setup +9.0 ps at SS (R19 −33.3 ps), hold +14.8 ps at SS and +8.9 ps at FF,
0 overflow. Detailed route: markers after each pass 15,842, 2,803, 1,917, 74, 9, 9, 3, 3,
0 (R19 17,878 after the first), 144 minutes on 8 threads, 289,444 um of wire and 394,446
vias.

ECO stage
---------

The extracted routed top read −0.3 ps of setup at SS on one path into
``u_eq_gen.u_mul.operand_a[22]``, hold +2.2 ps at FF and +20.4 ps at SS::

    ECO before, extracted 5_route: setup -0.3 ps at SS, hold 2.2 ps at FF and 20.4 ps at SS
    ECO repair: 1 instances changed (1 Vt swaps in place, 0 to place, 0 removed)
    ECO extracted 5_2_eco: setup 12.5 ps at SS, hold 2.2 ps at FF and 20.4 ps at SS

The first sign-off run of that database failed parasitics: "4 of 35160 loaded nets have
no or partial parasitics (unrouted or open?)", the four nets of the swapped AOI21x1.
repair_timing's swap had removed their wires, and a plain database swap (same pin
shapes in both flavours) keeps them. The stage now lists the swaps and makes them again
on 5_route.odb (eco_apply.tcl), and fails on any signal net without wires; on the first
database it stops with those four nets. That run was stopped and not recorded.

Sign-off
--------

``signoff run signoff/hopen_ufr.toml --record`` on the ECO's database: SIGNOFF OPEN, 28
checks pass and electrical is open (below); runs/signoff.csv is renewed from it and
runs/reports/hopen_ufr_signoff.txt holds its lines. The lane's whole run, repeated on
the R15 layout with the changed RTL and views, gave SIGNOFF PASS with 29 checks
(runs/reports/ufr_lane_signoff.txt).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R19
     - R20
   * - Setup at SS / TT / FF
     - −6.8 / +185.4 / +256.6 ps
     - +12.5 / +187.2 / +243.3 ps
   * - Hold at SS / TT / FF
     - +0.1 / +5.5 / +0.5 ps
     - +20.4 / +12.1 / +2.2 ps
   * - Clock skew (``clock_skew_ns``)
     - 115.2 ps
     - 48.5 ps
   * - Clock latency at the reference register, SS
     - 730.2 ps
     - 655.9 ps
   * - Port skew
     - 21.8 ps
     - 17.9 ps
   * - IR drop VDD / VSS
     - 1.23% / 1.34%
     - 1.23% / 1.34%
   * - Power, bench ``workload``
     - 156.1 mW
     - 155.1 mW
   * - Cells, cell area
     - 36,799, 5,253 um²
     - 35,124, 5,142 um²
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.6% / 99.0%
     - 26 of 30, 18 of 20; 99.6% / 99.0%
   * - Verdict
     - OPEN (slack, goals)
     - OPEN (electrical)

Clock-gate test enable slew
---------------------------

Sign-off's electrical check finds nine clock-gate SE pins over the 320 ps slew limit at
every corner and mode, on one 36-load branch of ``test_mode`` driven by the BUFx24
``load_slew5556`` over 209 um of the spine::

    fail slew/func/SS: 9 pins over; worst u_dist.g_station[2].u_weight_gate.u_icg/SE 0.4314 ns (at most 0.32)

The global route stage's own report (reports/5_1_grt_electrical.txt) already had two of
them over (333.5 and 324.4 ps) after its repair, and the route stage checks setup and
overflow only, so routing started anyway. The row stands in signoff/pending.

On the global route database, in a separate session, ``repair_design`` with the
stage's margins found 5 slew violations and left both pins as they were (the func SDC
holds ``test_mode`` at 0). With the test controls free it buffered the net down to 9
loads and the two pins got worse (347.9 and 329.2 ps). With ``-max_wire_length 80``
added it cleared every slew violation, with 515 buffers on 473 long wires, which is
too many to take unseen. With ``-max_wire_length 150`` (the resizer warns below 151 um)
and the test controls free it found 4 long wires, inserted 4 buffers and left no slew
violation at global route. That repair, and an entry check on the electrical report
before detailed routing, are the next changes to the global route stage; they need a
new route and were not run in the flow.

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
     - PASS
   * - scripts/gating_share.tcl
     - 100% in the lane, 97.51% over the unit
   * - scripts/layout_targets.tcl
     - SLVT 1 of 35,124 cells at the top (the ECO's swap), 0 in the lane; channels
       5.184 um; 0 ports off their edge
   * - scripts/power_ratios.py
     - idle 10.43%, two lanes 35.31% of 91.93 mW of cells; about 152 mW with 60 mW of
       SRAM (estimate)
   * - scripts/flat_timing.tcl
     - func setup +12.5 / +151.2 / +213.2 ps and hold +7.1 / +8.8 / +2.2 ps at SS /
       TT / FF; shift setup +537.4 / +653.5 / +715.0 ps and hold +7.1 / +8.8 /
       +2.2 ps; ``lane_en`` +185.5 ps at SS; spread over the top's core registers
       48.5 / 44.6 / 42.9 ps (51.9 ps at SS on late arrivals); port budgets from the
       top's own reference (655.9 ps at SS); PASS in all six sessions

Not run: ``make signoff`` from a clean checkout on this flow, and the hand-off views of
this layout.
