Sizing: the lane count
======================

``LANES`` is set to the value whose predicted placed total lies nearest 235,000 cells.
We took the lane's placed count from R03 and the top's from R05, and counted the top's
own cells at each lane count from its synthesis at 8 and at 6 lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lanes (37,528 each, R03)
     - Top's own cells
     - Predicted total
     - Distance from 235,000
   * - 6
     - 225,168
     - 33,043 (placed, R05)
     - 258,211
     - +23,211
   * - 7
     - 262,696
     - about 34,000 (estimate)
     - about 296,700
     - +61,700
   * - 8
     - 300,224
     - about 35,100 (synthesis at 8 lanes)
     - about 335,300
     - +100,300

The rule gives ``LANES = 6``, with rows of 3 and 3 and 18 SRAMs. At 6 lanes a row takes
2 cycles, which the requirements accept. The locked throughput goal of 1,500 cycles per
1,000 rows assumes 8 lanes, so it is listed in signoff/pending with the measured 1,999.

The lane is 38,000 cells against its estimate of 27,000. Two multipliers (about 8,400
cells each in this flow), the 24 working registers with their operand muxes, the
8-row staging and the carry-save accumulators make up most of it. With lanes of
27,000 cells, 8 lanes would have given about 251,000.
