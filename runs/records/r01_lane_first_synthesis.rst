R01 and R02: first lane synthesis and the evaluator's multiplier count
======================================================================

The first synthesis of the whole lane (R01) gave 50,220 cells and 5,045 flops against
the plan's 27,000 cells. Synthesizing each unit alone with the same script showed where
the cells were.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (R01)
   * - ``ufr_mont_mul`` (one instance)
     - 8,881
   * - ``ufr_eval`` (two multipliers)
     - 24,343
   * - ``ufr_bfly`` (one multiplier)
     - 18,031
   * - ``ufr_acc``
     - 5,189
   * - ``ufr_lane_in``
     - 4,373
   * - ``ufr_lane_ctl``
     - 397

The three Montgomery multipliers were over half of the lane. The evaluator needs 16
products a block (eight A·B and eight weightings) every 96 cycles, and its twelve ring
reads a block set its pace, so we moved both products and the scale-table build onto one
multiplier. The products issue in phases 2 to 5 and 10 to 13 of a block and the
weightings four cycles after each, so the two never meet. The lane latency from its
port grew by two cycles (121 to 123) and the block rate stayed at 96 cycles. The
multiplier's partial products then moved to radix-4 Booth rows (16 rows and a constant
instead of 31 rows, six carry-save levels instead of eight).

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R02
   * - Lane cells at synthesis
     - 50,220
     - 37,951
   * - Flops
     - 5,045
     - 4,785
   * - Standard-cell area (um²)
     - 6,164
     - 4,855

Mapping. ABC's area mapper gave 20-cell carry chains in the multiplier's 63-bit and
38-bit adders, and the placed lane missed 909 ps by 64 ps. The flow therefore maps for
delay with a 650 ps logic target and Kogge-Stone carry trees, at about 20% more cells.
The multiplier alone then placed with stage slacks of +56, +254 and +108 ps at SS.

Even at 38,000 cells the lane is 40% over its estimate, which decides the lane count
(records/r02_sizing.rst).
