R32: top trials on the release 2.0 lane abstract
================================================

The release 2.0 lane is 115.344 × 77.490 um against 134.784 × 90.450 um in release 1.1.
With the top floorplan's rules the unit shrinks with it, and so does the spine, since
the die is 2:1. These trials placed and routed the top globally on the abstract and
timing views of the release 2.0 lane after its clock tree (lane views of 4_cts, the lane
netlist of commit 433fb46 with the synthesis levers, which has the same outline as the
lane of c062386), before the lane's outline was fixed. They ran in a build folder of their own at
4 threads, with the top's multiplier on FAx1 as in the lane, and stopped at global route.
No top was routed in detail.

Trials
------

Only the channel target changed between the trials (``channel_target_um`` in
flow/hopen_ufr/setup.tcl, 5 um in release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R27)
     - 5 um
     - 6 um
     - 8 um
   * - Channel (um)
     - 5.184
     - 5.184
     - 6.048
     - 8.208
   * - Die (um)
     - 419.040 × 209.520
     - 360.720 × 179.280
     - 362.448 × 181.440
     - 366.768 × 183.600
   * - Die area (um²)
     - 87,797.3
     - 64,669.9
     - 65,763.2
     - 67,338.6
   * - Spine rows (um²)
     - 77 (8,622)
     - 61 (5,870)
     - 69 (6,672)
     - 77 (7,535)
   * - Top cells and taps at the floorplan
     - 53.7%
     - 63.7%
     - 56.0%
     - 49.6%
   * - Spine filled after placement
     - 54.5%
     - 66.2%
     -
     -
   * - Spine filled after the clock tree
     - 59.5%
     - 73.1%
     -
     - 58.5%
   * - Setup after the clock tree (ps)
     - +21.0
     - +31.9
     - −11.3
     - −44.6
   * - Rerouting rounds to clear overflow at global route
     - 2
     - 26
     - 26
     - 3
   * - M2 / M4 usage at global route
     - 37.9% / 36.2%
     - 45.1% / 45.6%
     - 43.8% / 42.1%
     - 34.4% / 33.5%

The spine figures count the top's standard cells over its rows (an openroad session on
each database). The usage figures are the global router's own lines, for instance at
6 um::

    M2              308744        135200           43.79%             0 /  0 /  0
    M4              303774        127983           42.13%             0 /  0 /  0

Diagnosis
---------

At 5 and 6 um every trial cleared its overflow only after 26 rounds of rerouting, and
at 6 um the timing on the routed estimate after the first global route read −1,005.8 ps.
Its worst path ran from ``u_dist.weight_south[1]`` through a BUFx2 repair buffer that
drove 101 fF into an AOI311xp33 (1,241.6 ps for that stage). The stage's repair then
inserted 598 buffers in 187 nets and began its setup pass at −1,948 ps over 258
endpoints, and had not ended its first pass after 20 minutes, when the trial was
stopped. At 8 um the spine has release 1.1's 77 rows again, the router needed three
rounds, and M2 and M4 are below release 1.1's usage. The unit grows by 2.4% against the
5 um outline, and stays 23.3% below release 1.1.

The 8 um trial missed setup by up to 44.6 ps after the clock tree, on the weight
generator's multiplier tree (``u_eq_gen.u_mul.operand_b[27]`` to ``tree_sum[40]``).
The top's multiplier spreads along the spine, so its FAx1 tree is slower than the
lane's. The top's synthesis keeps the XOR and majority cells since commit 2902bac (its
area does not set the outline).

Fix
---

- flow/hopen_ufr/setup.tcl sets an 8 um channel target, read by the floorplan.
- The top's multiplier keeps release 1.1's mapping.

Not checked
-----------

- No trial was routed in detail, and the 8 um trial's global route stage was not taken
  to its end of repair in this record. The top's timing, hold and electrical limits
  are judged on the build of the top from the routed lane.
- The trials ran on lane views of the clock tree stage, whose latency is not the routed
  lane's.
