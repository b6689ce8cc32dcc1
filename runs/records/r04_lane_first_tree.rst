R04: first lane clock tree
==========================

A stock clock_tree_synthesis run (BUFx12, BUFx8 and BUFx4 in LVT, clock wires estimated
on M5) on R03, with no tuning and no timing repair afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Flop clock latency
     - 464 to 614 ps
   * - Skew
     - 150 ps (251 ps with the SRAM clocks)
   * - Setup WNS / TNS at SS
     - −164 / −480 ps
   * - Hold WNS at SS
     - −102 ps

Three causes, none of them an RTL stage that is too long for its cycle:

- Clock-gating setup into the buffer SRAMs' gates, −164 ps. The enable came from the
  butterfly's stage register through 18 cells, and the gate, which drives only the
  macro, is clocked about 450 ps before the launching flop. The RTL now registers the
  SRAM request in ``ufr_lane_in`` (commit b0b43ad), so the enable is a flop and one
  gate (115 ps arrival instead of 684 ps).
- ``lane_en`` to the root gate, −24 ps. The stock tree's 597 ps insertion is far above
  the 250 ps that the 200 ps budget leaves room for. The tree must be shallower.
- Input-register hold, −117 ps. ``u_ctl.row_data`` is clocked 123 ps after the mean
  arrival that the port budgets count from. The tree must balance the port registers to
  the mean.

This tree is not built on. The next lane tree follows the clock-tree rules in doc/plan.rst.
