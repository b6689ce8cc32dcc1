R09: lane clock tree, global route and the SRAM pin-access stop
===============================================================

The lane went from placement through the clock tree and global route (RTL as in
commit 9cbc5e8 for the lane, flow of commit aa38301), then stopped at detailed routing.
Figures are from estimated wires, one mode and corner per session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (R04)
     - After the tree (R09)
     - After global route (R09)
   * - Setup WNS / TNS at SS (ps)
     - −164 / −480
     - +22.0 / 0
     - +10.3 / 0
   * - Hold at SS / FF (ps)
     - −102 / n/a
     - +33.6 / +9.8
     - +36.9 / +10.8
   * - Register clock latency at SS (ps)
     - 464 to 614
     - 290 to 342, skew 51.5
     - 292 to 347, skew 55.0
   * - Port registers from the mean at SS / FF (ps)
     - 123
     - 25.3 / 21.3
     - 24.9 / 21.6
   * - Largest clock-pin slew at SS (ps)
     -
     - 51.7
     - 56.2
   * - ``lane_en`` to the root gate at SS / FF (ps)
     - −24
     - +235.4 / +422.9
     - +227.7 / +419.1
   * - Cells, utilization
     -
     - 39,813, 59.07%
     - 39,828, 59.08%
   * - Overflow
     -
     -
     - 0 (241,738 um)

What changed from R04:

- The wrappers' clock gates are swapped in the layout for a stronger LVT gate, and the
  four SRAM gates for the eight-fold one, which took the insertion from 480 to 600 ps
  down to about 320 ps at SS and gave ``lane_en`` its margin back.
- The SRAM clock pins are taken off before the tree and joined to the register tree
  after it, so the SRAMs arrive at 330 to 340 ps against a register mean of 340 ps.
- Buffers are added ahead of the SRAM gates and of the early port registers until they
  sit near the register mean.
- Setup is repaired with the functional case analysis on and hold with ``scan_en`` and
  ``test_mode`` free, at a 10 ps hold margin. At 20 ps the repair would add about 3,900
  buffers, since each scan flop's loop from QN to its own SI has only 10 to 20 ps.
- The SDC is read after the parasitics, because ``at_mean_arrival`` picks its reference
  register at read time. Read before them, FF hold looked like −1.0 ps instead of
  +10.8 ps.

Detailed routing stopped with DRT-0073: the router finds no access point for pin 0 of
the rotated SRAMs (``u_in.u_sram0.u_macro/rd_out[0]``, ``u_ext.u_macro/rdata_out[0]``).
In the kit's SRAM abstracts pin 0 lies in the macro corner 24 nm from the macro's own M4
supply rail. In R90 its only exits are a via beside that rail or an M4 stub against
M4's direction. Six offsets of the macros and the pin-access options did not help. In
R0, MY and R180 the same pins are reached at once. The floorplan therefore moves to
SRAMs in MY and R0 with their pin edges on a vertical side facing the logic. A trial of
that floorplan passed pin access, global route with 0 overflow, setup +8.6 ps and hold
+10.9 ps, and its detailed route was still running at the commit of this record (pass
1 at 3,511 markers).

Not checked yet: DRC, antennas, extracted timing, scan stitching (each flop's SI is
still tied to its own QN). The shift-mode hold on port paths reads −247 ps at SS in the
flow's report, but OpenSTA passes no clock through a gate whose test enable is held at
1 there, so only the register-to-register shift figures (+36.9 ps SS, +11.5 ps FF) are
meaningful.
