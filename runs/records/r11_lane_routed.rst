R11: lane routed with its SRAMs turned to face the logic
========================================================

The lane (RTL of commit 9cbc5e8, flow of commit 578d5e7 with the MY and R0 SRAM
floorplan) went from synthesis to a filled, routed database and GDS in one run of
``make lane-place lane-final lane-final-image lane-handoff``. Timing is from the flow's
own extraction (6_final.spef) at each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placement, SS WNS / TNS, ideal clocks
     - +46.5 / 0 ps, 37,654 cells, 56.67%
   * - Detailed route
     - 0 violations after 5 iterations (11,177, 1,474, 960, 18, 1, 0), 0 antenna
       violations, about 30 minutes on 8 threads
   * - ``func`` setup WNS at SS / TT / FF
     - +26.1 / +253.6 / +370.9 ps, TNS 0
   * - ``func`` hold WNS at SS / TT / FF
     - +35.9 / +22.4 / +4.5 ps
   * - Register clock latency at SS
     - 302.9 to 346.4 ps, mean 317.8 ps, skew 43.5 ps (36.0 ps at TT)
   * - Port registers from the mean at SS / TT / FF
     - 28.6 / 24.0 / 21.7 ps (``u_ctl.row_valid``)
   * - Largest clock-pin slew at SS / TT
     - 44.1 / 34.2 ps
   * - ``lane_en`` to the root gate at SS / TT / FF
     - +250.1 / +365.3 / +429.8 ps
   * - SLVT share
     - 0%

The shift-mode figures of the flow's report (hold −253 ps at SS on port paths) are not
used: OpenSTA passes no clock through a gate whose test enable is held at 1, so the
report counts those port delays from the clock edge. signoff times shift mode itself.

The utilization of 97.6% in the final report counts fill and decap cells.

Not run yet at this commit: signoff's own extraction and checks (started on this
database), scan stitching (each flop's SI is still its own QN), and the lane's ECO
stage beyond its empty pass.
