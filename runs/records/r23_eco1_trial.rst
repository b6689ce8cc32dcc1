R23: release 1.1 ECO on the routed release 1.0 top (trial of the ECO stages)
============================================================================

The ECO stages of flow/hopen_ufr/eco1.mk ran on the main build, whose release 1.0 top
database (build/flow/hopen_ufr/6_final.odb) is byte-identical to R22's. The stages
write into build/flow/hopen_ufr_eco1 and read the start database only, so the release
1.0 databases stayed as they were and every stage stamp of both levels still matches.
OpenROAD ran at 4 threads throughout, the flow's fixed count.

Patch
-----

The patched RTL was synthesized by the top's own synthesis script (33,327 cells, 226
more than release 1.0's synthesis, almost all from ABC mapping the unchanged logic a
little differently). flow/hopen_ufr/eco_cones.py then compared every register input of
the two netlists over 4,096 random patterns::

    ECO cones: matched 6098 state elements, 0 of them by the name before '$'
    ECO cones: compared 7132 pins over 4096 random patterns (seed 1): 10 changed
    ECO cones: patch simulated on the old netlist: all 10 roots give the new netlist's functions
    ECO cones: cone of 55 cells over 20 leaves, 12 of them nets of the layout

The ten changed pins are the D inputs of ``u_reduce.held[0..3]``,
``u_reduce.read_index[0..2]``, ``res_valid`` and ``res_last``, and the enable of
``u_reduce.u_result_gate``, exactly the registers that the RTL patch touches. A run with
65,536 patterns and another seed found the same ten.

A first version copied each cone down to registers and ports (72 cells over 13
leaves). Its cone took the core reset term from two flops at the west end of the spine,
so new cells were placed between there and the result port, and the placed patch read
−192.1 ps of setup at SS, with −37.2 ps of hold at FF on ``res_ready`` (whose release
path runs through three hold buffers). The cones are now cut at nets that the routed
top still carries with the same function (the reset term, the flops' inverted outputs,
``load``), and each such leaf is taken from the copy of its buffer tree nearest the
changed registers. That left 55 cells, all beside the result port.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis of the patched RTL
     - 1.5 min
     - 33,327 cells
   * - Changed cones
     - 8 to 12 s
     - 10 pins, 55 cells, 37 cells of the old cones left without loads
   * - 7_1_patch: patch, placement, repair
     - 3.6 min, 2.4 GB
     - setup −50.6 ps at SS as placed, then one upsize and one hold buffer: setup
       +16.5 ps at SS, hold +3.1 ps at FF and +14.7 ps at SS; 80 nets to route
   * - 7_2_route, round 1
     - 8.2 min
     - 129 nets routed, 1 router marker (a short between held ``_11231_`` and new
       ``eco1_n4`` on M2)
   * - 7_2_route, round 2
     - 5.2 min, 4.6 GB
     - 130 nets routed, 0 router markers
   * - 7_3: extraction, Vt swaps, wires
     - 4.7 min
     - setup +16.5 ps at SS, hold +3.1 ps at FF and +14.7 ps at SS as extracted; 0
       swaps; every signal net has wires
   * - 6_final, GDS, picture
     - 0.6 min
     -

The whole ECO took about 24 minutes. Its setup and hold equal the release's to 0.1 ps,
since the worst paths of the top lie elsewhere and the patch's paths (from
``res_ready`` to ``u_reduce.held[3]``, 61 ps in release 1.0) come out above them.

Held-wire route (RV-9)
----------------------

The route of flow/hopen_ufr/eco1_held_route.tcl holds every other net as a special net
while the router runs, and puts its wires and guides back afterwards. A separate study
on copies of the release database (two trial patches of 30 and 40 cells) found three
reasons why the earlier trial's router had not seen the held wires:

- The router's checker does not report corner spacing against special wires of shape
  NONE, which is how the earlier trial wrote them. On 12 missed corner pairs, fresh
  checks reported 12 with both nets ordinary, 0 with the held net special and shape
  NONE, and 11 with shape STRIPE. Held wires are now written as STRIPE.
- Two fixed shapes are never checked against each other, and a held wire is as fixed as
  a cell's pin. A held net with M1, V1 or M2 metal within 0.032 um (the end-of-line and
  corner spacing) of a pin or obstruction of a cell on the route nets is released and
  routed again. That was the earlier trial's short with a resized cell's new pin.
- Access points are made once per cell pattern, without regard to the wires around a
  cell. A pin whose every VIA12 position lies under held wires has the held nets on its
  least blocked position released.

A held net that a router marker names in the end (here ``_11231_``) is routed again in
a second round from the same start, three rounds at most. In this run 49 held nets were
released before the route and one by the first round's marker. Sign-off's own checks on
the ECO database::

    PASS  frozen       7 of 7 items passed, 64 s
            note: placement: frozen.except allows 37 changes
    PASS  routing      6 of 6 items passed, 154 s
    figures: cells_added=56 cells_removed=37 cells_resized=1 cells_moved=0 nets_rerouted=160

On the study's trial patches sign-off's routing and DRC checks passed, and a per-net
comparison of the raw wire data showed no changed wire outside the routed and released
nets. The [frozen] bounds of signoff/hopen_ufr_eco1.toml are this run's figures.

Router markers of a fresh session (RV-8)
-----------------------------------------

A default ``drt::check_drc`` on the release 1.0 top reports 549 markers (the 680 of
the R21 record were counted on R20's database). All 549, and the 141 that sign-off's
two tilings (17 and 21 gcells) report, lie within 32 nm (median 2 nm) of a line 4.00 um
from a tile edge of the grid that reported them; against a grid that did not report
them the same test catches 0 to 6%. None of them appears in more than one tiling.
Sign-off's routing check, which keeps only what every tiling reports, finds none, and
its DRC of the same layout is clean. They are the router's tile-seam markers that
sign-off leaves out by design, and the project needs no check of its own for them.

Not checked here
----------------

- The route's results at another thread count. The stage runs at 4 threads, a fixed
  count, and the trial used the same.
- The pin-access test is the project's own model of the router's access. It also
  releases nets on existing cells whose routes were fine, so it releases more held nets
  than needed; those count in ``nets_rerouted``.
