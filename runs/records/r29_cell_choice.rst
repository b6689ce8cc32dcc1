R29: cell choice for the lane
=============================

The cell list kept out every fractional-drive cell, as the platform's own list does
to ease congestion. In this library that takes away the smallest NAND2, NOR2, AOI21,
OAI21, AOI22, XOR2 and XNOR2 cells (NAND2xp5 0.058 um² against NAND2x1 0.087 um²,
AOI21xp5 0.073 um² against AOI21x1 0.117 um²) and every OAI211, OAI221, AOI222,
OAI222, MAJI and HA cell, which exist only in fractional drives. The lane's outline is
sized from its synthesized cells at 56%, so the list sets the lane's area.

We built the lane from synthesis to global route three times in a build folder of its own
(build/flow/ufr_lane, with copies of each run beside it), and routed the last one in
detail:

- Base: commit a245d37, the release 1.1 scripts. Every stage report equals release
  1.1's. The release folder's per-corner reports at global route predate its last
  global route, so the base figures below come from this build.
- Trial: a245d37 with every fractional-drive logic cell allowed, INVxp33 and INVxp67
  aside. Not committed.
- 65ca3dd: the committed list, with the nine cells below kept out as well.

Cause and fix
-------------

In the trial, ABC's downsizing took the xp33 cells wherever an xp5 cell of the same
area exists (3,810 AOI21xp33, 3,667 NAND2xp33 and 3,429 OAI21xp33). At 1.44 fF
NAND2xp33 takes 34.6 ps against NAND2xp5's 22.0 ps at the slow corner, for the same
0.058 um². The netlist came out slow, with 35.6 ps of setup missed at placement and
22.3 ps at global route, where repair took 982 s. The worst path was the accumulator
drain (``u_acc.drain_active`` to ``acc_data[55]``).

The committed list allows the fractional-drive logic cells and names each group that
stays out, with its reason: flops without a scan twin and the scan flops themselves,
the clock gates, latches, the HB delay cells (freed by hold repair alone, as before)
and nine cells that have the area of a stronger cell of the same function (INVxp33
and INVxp67 against INVx1, NAND2xp33, AOI21xp33, OAI21xp33, AOI22xp33 and OAI22xp33
against their xp5 cells, NAND2xp67 and NOR2xp67 against their x1 cells). The library
has no BUFx1p cell. NAND2x1p5 and NOR2x1p5 are allowed.

With that list the lane's LEF cell area falls by 14.5%, its core by 10.7% and its
die by 10.5% (12,191.2 to 10,907.6 um²), and setup is met at every stage up to
global route and after extraction. Most of the gain is in XOR2x2 going
to XNOR2xp5 (451 to 42 um² of XOR2), AO21x1 and OA21x2 going to AOI21xp5 and
OAI21xp5 with inverters (616 to 22 um²), and AND2x2 going to NAND2 and NOR2 (172 to
23 um²). The flops (1,780 um²) do not move.

Figures
-------

Timing is from the stage's own reports (func, 5% OCV, estimated wires up to global
route). The extracted figures after the route come from ``make`` of the 6_final
reports on 65ca3dd and from release 1.1's final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (a245d37)
     - Trial
     - 65ca3dd
   * - Synthesized cells
     - 38,014
     - 39,031
     - 39,560
   * - Buffers and inverters among them
     - 8,706
     - 9,931
     - 10,124
   * - Fractional-drive cells among them
     - 0
     - 23,471
     - 23,825
   * - Cell area at synthesis, Liberty, without SRAMs (um²)
     - 4,858.9
     - 4,132.2
     - 4,149.6
   * - LEF cell area at the floorplan (um²)
     - 4,881.5
     - 4,154.8
     - 4,172.2
   * - Core (um)
     - 132.624 × 88.290
     - 125.064 × 83.430
     - 125.280 × 83.430
   * - Core and die area (um²)
     - 11,709.4 and 12,191.2
     - 10,434.1 and 10,889.1
     - 10,452.1 and 10,907.6
   * - Utilization at floorplan, placement, tree, global route
     - 56.46, 56.13, 58.48, 58.55%
     - 56.37, 56.80, 60.11, 60.46%
     - 56.44, 56.37, 59.03, 59.28%
   * - Cells at global route (no taps)
     - 37,964
     - 40,678
     - 39,771
   * - Placement WNS and TNS at SS, ideal clocks (ps)
     - +39.3, 0
     - −35.6, −651.7
     - +1.6, 0
   * - Tree, setup WNS and TNS at SS (ps)
     - +19.5, 0
     - −4.1, −12.6
     - +8.6, 0
   * - Tree, setup at FF, hold at SS and FF (ps)
     - +374.7, +29.3, +10.0
     - +267.0, +24.9, +10.0
     - +328.4, +28.3, +10.1
   * - Global route, setup WNS and TNS at SS (ps)
     - +4.1, 0
     - −22.3, −125.1
     - +2.7, 0
   * - Global route, setup at FF, hold at SS and FF (ps)
     - +359.9, +25.2, +10.1
     - +272.8, +21.9, +10.0
     - +311.4, +20.8, +10.2
   * - Extracted after the route, setup at SS and hold at FF (ps)
     - +22.5, +8.6 (release 1.1)
     - not routed
     - +22.4, +8.5
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Global-route usage on M2, M3, M4
     - 37.61, 27.89, 12.46%
     - 41.81, 30.52, 15.40%
     - 40.71, 30.39, 15.87%
   * - Global-route wire length (um)
     - 256,366
     - 252,980
     - 249,952
   * - Pins without an access point
     - 0 of 131,623 (release 1.1)
     - 0 of 138,067
     - 0 of 136,665
   * - Router markers after each pass
     - 12,828, 1,634, 1,209, 18, 3, 2, 2, 0 (release 1.1)
     - not routed
     - 16,332, 2,828, 2,212, 47, 5, 5, 0
   * - Routed wire length (um)
     - 196,588 (release 1.1)
     - not routed
     - 193,418
   * - Synthesis to global route, sum of stages (s)
     - 832
     - 1,552
     - 586
   * - Detailed route, elapsed and CPU
     - 68 min, 7.7 h (release 1.1)
     - not routed
     - 114 min, 7.3 h

The shift-mode hold at the stage reports is negative in all three runs (−297.0 ps at
SS in the base) on the ``scan_in`` port paths. Register-to-register hold is positive
in all of them.

Congestion was read from the global router's heat map on each run's 5_1_grt.odb (a
fresh global route in the session, same placement). Over the gcells outside the SRAMs
and their halos, the base has a mean of 34.2%, 99% of gcells under 70.4% and a maximum
of 96.3%. 65ca3dd has 36.7%, 68.6% and 88.2%. Both maps have their hottest gcells over
the SRAMs.

Markers and pin access
----------------------

The router's pin access step found an access point on every standard-cell pin, in the
route of 65ca3dd and with the trial's netlist, which holds every fractional-drive cell
(``pin_access`` alone on its 5_1_grt.odb)::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 136665

The trial's netlist gave 0 of 138,067. The route's last pass and its summary read::

    [INFO DRT-0199]   Number of violations = 0.
    ROUTE violations 0

The route of 65ca3dd ran ``make lane-route`` with the router's marker report written
after every pass instead of every fifth, through a wrapper that changes only
``-drc_report_iter_step``. The base was routed the same way for its first two passes
(``-droute_end_iter 1``), to compare. Passes are numbered from 0, as in the router's
log, which writes no report for pass 0. Each marker was given to the cells under its
box that have a pin on one of its nets, else to all cells under it. Fractional-drive
cells are 59.1% of the cells of 65ca3dd.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - On fractional-drive cells
     - On M1 and M2
     - Of these on fractional-drive cells
   * - 1 (base)
     - 1,634
     - none in the netlist
     - 939
     - none in the netlist
   * - 1
     - 2,828
     - 69.3%
     - 1,932
     - 86.6%
   * - 2
     - 2,212
     - 72.4%
     - 1,555
     - 87.3%
   * - 3
     - 47
     - 68.1%
     - 31
     - 83.9%
   * - 5
     - 5
     - 80%
     - 4
     - 75%
   * - 6
     - 0
     -
     - 0
     -

In the early passes the fractional-drive cells draw more than their share of markers.
On M1 and M2 in pass 1, per 1,000 cells, OAI21xp5 has 112 against OAI21x1's 2.9 in the
base, OAI22xp5 182 against OAI22x1's 90, and AOI21xp5 18 against AOI21x1's 1.3. The
complex cells that exist only in fractional drives (A2O1A1Ixp33 528, OAI221xp5 531,
AOI221xp5 435, OAI211xp5 297, O2A1O1Ixp33 296) stand with the base's complex cells
AO221x1 (661) and AO32x1 (401). NAND2xp5 (9.2), NOR2xp33 (2.6), XNOR2xp5 (5.9) and
MAJIxp5 (1.6) are near the base's simple cells.

The router cleared every marker in pass 6, where the base needed pass 7, and in less
CPU time. Pass 5 left five markers, three of them at one spot between AOI21xp5
``_49311_`` and the flop beside it::

    violation type: Lef58EolKeepOut
        srcs: net:_15558_ inst:u_eval.g_weight\[0\].entry\[16\]$_DFF_P_
        bbox = (19.9670, 16.3440) - (19.9960, 16.3620) on Layer M2

No cell type fails pin access, so none is kept out for it.

Not checked
-----------

- Sign-off was not run on 65ca3dd. The extracted figures are the flow's own reports,
  and the lane's GDS, views and power were not built.
- The top's flow and the release 1.1 ECO's stages read the same list. Neither was run,
  and both rebuild from it.
- The trial was not routed in detail. Its pin access was checked alone.
- The base's detailed route was run for two passes only. Its later passes and run
  times are release 1.1's, on 8 threads with the machine's cores free, and the route of
  65ca3dd ran its 8 threads on 4 cores beside other work.
- Figures with the SRAMs rest on their typical-only models and are estimates.
