R39: trials on the routed lane's utilization
============================================

The release 2.0 lane routes at 60.36% utilization (R36), and the layout target script
accepts at most 60.0%, so the lane holds about 31 um² of cells too many. R35 counted the
hold buffers by cause and left two proposals untried: pulling the late port registers'
gated subtrees toward the register mean in the clock-tree stage, and stitching the scan
chains by clock gate. The port budgets and the hold margins stay as they are, since a
smaller budget moves the hold buffers into the top's spine and a smaller margin takes
the few picoseconds by which flat timing reads worse.

Each trial reran the lane's clock-tree and global-route stages in a scratch folder, at
two threads, from R36's 3_place.odb (or from its 2_floorplan.odb where the stitching
changed), and then ran the stage timing reports, scripts/hold_buffers.tcl and
scripts/layout_targets.tcl on the 5_1_grt.odb. The unchanged flow at two threads gave
R36's 4_cts.odb and 5_1_grt.odb byte for byte, so the trials compare with R36 directly.

Changes
-------

- Port subtrees: after the SRAM gate step, a delay buffer that the builder put on a
  subtree of port registers alone is taken out while those registers arrive more than
  half its delay after the mean, smallest subtree first. It took out ``delaybuf_44``
  (``u_in.g_row[4]`` and ``[5]``, 19.3 ps late at SS) and the buffers ahead of the
  sixteen weight gates.
- Stitching by clock net: nets are sorted by the mean x of their flops, a chain is cut
  at the net end nearest the equal count, and nets under one gate follow each other.
  Links between flops of different gates fell from 144 to 70, and those that take a
  hold buffer from 44 to 13.
- No dummy loads: the tree builder adds dummy loads to balance its branches, and R36's
  lane holds 357 of them (``clkload*``, 41.6 um², 0.49 points of utilization) that
  drive nothing. The third trial builds the tree with ``-dont_use_dummy_load`` as well.

Figures
-------

.. list-table:: Lane at global route, setup at SS and hold at FF in func
   :header-rows: 1

   * - Figure
     - R36
     - Port subtrees
     - Stitching
     - Both
     - Both, no dummy loads
   * - Hold buffers (um²)
     - 696 (70.19)
     - 673 (68.48)
     - 673 (67.93)
     - 645 (65.68)
     - 616 (62.69)
   * - Clock tree cell area (um²)
     - 188.3
     - 187.6
     - 189.4
     - 188.5
     - 146.2
   * - Utilization
     - 60.36%
     - 60.34%
     - 60.36%
     - 60.32%
     - 59.78%
   * - Setup WNS (ps)
     - +9.9
     - +2.9
     - +10.2
     - +10.2
     - +5.5
   * - Hold WNS (ps)
     - +10.0
     - +10.0
     - +10.1
     - +10.0
     - +10.1
   * - Register skew at SS and FF (ps)
     - 52.1, 30.8
     - 42.7, 25.4
     - 52.0, 30.7
     - 42.6, 25.3
     - 41.8, 24.7
   * - Port register offset at SS and FF (ps)
     - 24.8, 16.9
     - 18.3, 13.2
     - 24.7, 16.8
     - 18.4, 13.3
     - 18.1, 12.9

The port subtree step saves few buffers, because only rows 4 and 5 and the weight
gates were late. Each ``in_data`` bit feeds all eight rows, and a row at the mean is
still about 22 ps short at FF (the unshared part of about 200 ps of clock, and the 8 ps
uncertainty). With the 20 ps margin it needs about 42 ps, more than one HB4xp67 gives,
so most port paths keep two buffers. Run ahead of the SRAM gate step, the same step
left four weight gates late and gave 702 hold buffers, so it must follow it. The worst
setup path is ``u_acc.drain_active`` to ``acc_data`` in every trial, with R36's clock
arrivals, and its data side moves by up to 7 ps after repair.

Only the tree without dummy loads brings the lane below 60.0% (59.78%, 19 um² under).
R36's lane read 60.36% both at global route and routed, so detailed routing added no
cells there.

Not checked
-----------

- No trial was routed in detail, extracted or signed off, and no scan shift simulation
  or equivalence ran on them. The figures rest on global-route estimates.
- With the new stitching, 44 slew misses remain at global route, up to 35.6 ps on
  ``acc_data[*]/SE``, where one shift hold buffer (BUFx2) drives 40 to 43 SE loads. R36
  had 41, up to 8.8 ps, which the final repair cleared.
- stitch.tcl is shared with the top. It stitched R36's placed top without an error, but
  the top was not timed or routed with it.
- Sign-off's port skew and clock slew checks were not run on the tree without dummy
  loads.

None of the three changes is in the main line. Each changes the lane's layout, and with
it the views that the top is built on, so they wait for the next build of both levels.
