R37: the release 2.0 top's congestion
=====================================

The top was built on the routed lane twice: on R34's lane in the main build folder, and
on R36's in the release build. Both global routes needed 24 rounds of rerouting,
against one in release 1.1 and three in the 8 um trial of R32, and both left the
weight generator's multiplier about 500 ps short::

    wns_ps -521.4        (5_1_grt_timing.txt, R34's lane)
    u_eq_gen.u_mul.tree_sum[27] to product_high[27]: place10407 (BUFx3) drives
    64.1 fF to a NOR2xp33 100 um away, 632.5 ps for that stage

Cause
-----

We routed the placed and clock-tree databases once without rerouting rounds
(``global_route -congestion_iterations 0``) and read the congestion reports. Release
2.0's tree database had 3,450 overflowing gcell edges (6,225 tracks, 5,141 on M4)
against 1,155 (2,622) in release 1.1. Most lie on the lanes' pin rows, where the
routes to the lane pins leave the spine. They are the station data nets to
``in_data`` and ``cfg_coset`` (2,627 entries) and the repair buffer nets on them. The
spine has release 1.1's 77 rows over a die 52 um narrower, with as many cells: 18,009
logic cells and 12,538 buffers after the tree, against 18,281 and 10,401. The lane's
pins sit 0.414 um apart against 0.49 um. Since 2902bac the top's multiplier has no
FAx1 cells, and the top's adds are all Kogge-Stone trees.

Trials
------

Each trial placed the top from its floorplan with the flow's own placement steps and
routed it once without rerouting rounds, on R34's lane views. The table gives the
overflowing edges and the slack at SS on the placement and on that route. The base is
R34's own placed database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Logic cells
     - Overflowing edges
     - Placement WNS (ps)
     - Route WNS / TNS (ps)
   * - 8 um, base
     - 18,009
     - 3,231
     - −212.6
     - −297.3 / −21,237
   * - 8 um, routability-driven placement
     - 18,009
     - 3,491
     - −209.1
     - −297.2 / −24,221
   * - 8 um, Brent-Kung trees
     - 17,158
     - 3,461
     - −153.1
     - −202.2 / −14,853
   * - 8 um, FAx1 in the multiplier
     - 15,579
     - 2,504
     - −121.6
     - −175.2 / −4,254
   * - 8 um, both
     - 13,656
     - 2,471
     - −196.5
     - −278.5 / −10,362
   * - 10 um channels (unit 371.088 × 185.760 um, spine 26.19 um)
     - 18,009
     - 2,556
     - −145.0
     - −220.7 / −11,395
   * - 10 um, FAx1
     - 15,579
     - 1,760
     - −134.5
     - −224.5 / −6,004
   * - 10 um, Brent-Kung and FAx1
     - 13,656
     - 1,927
     - −53.8
     - −108.4 / −2,745

The "both" trial at 8 um first stopped in scan stitching, on a strip that ended in two
synchronizer first stages. The swap that keeps such a stage off a chain's end moved
one of them to the head. The stitching now moves the last other flop to the end
(2c82de8).

Next
----

The 10 um unit with Brent-Kung trees and FAx1 in the top's multiplier comes closest.
It is 68,933 um², still 21.5% below release 1.1, within the 10 um channel limit. None
of the trials was taken through the clock tree, the rerouting rounds, the repairs or a
detailed route, and the power sources were not made for the 10 um die.
