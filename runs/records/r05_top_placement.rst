R05: top placement at 6 lanes
=============================

The top was synthesized with the lanes as black boxes (their placement-stage views,
clocked ideally) and placed on a 2:1 outline with three columns of two lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 419.040 × 209.520 um
   * - Channels between lanes
     - 5.40 um
   * - Spine
     - 24.03 um, 77 rows
   * - Cells at synthesis
     - 32,350 (5,623 flops, 85 clock gates)
   * - Cells placed (no taps)
     - 33,043
   * - WNS / TNS at SS, ideal clocks
     - −43.3 / −95.5 ps (5 endpoints)
   * - Hold at SS
     - +13.2 ps
   * - SLVT share
     - 0%

All five failing endpoints were in ``ufr_eq_gen``. The worst ran from the table level
register through six levels of decode and a select buffered to a fanout of 60 into the
multiplier's operand mux. A run at a placement density of 0.75 instead of 0.60 gave
−48.3 ps, so the miss is logic depth, not spreading. The operand selects are now
decoded from a one-hot tag and the table level (commit b0b43ad), which takes about
230 ps out of that path at synthesis. The placement has not been repeated on that RTL
yet.

At 8 lanes the same flow gave a 571.1 × 285.1 um outline, a spine of 95.6 um and
WNS +6.3 ps.
