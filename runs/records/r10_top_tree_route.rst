R10: top clock tree and global route
====================================

The top (RTL of commit 9cbc5e8, 6 lanes) went from placement through its clock tree
and global route against lane views written from a copy of the lane's clock-tree
database (R90 lane floorplan, R09). Detailed routing was started and stopped at
iteration 1 (8,384 markers at 40%), so there is no routed top yet. Figures are from
estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Floorplan
     - 419.04 × 209.52 um, lane 134.784 × 90.45 um, channels 5.184 um, spine 24.03 um
   * - Placement, SS WNS with ideal top clocks
     - −67.6 ps (``u_eq_gen.table_level[1]`` to the multiplier's clock gate), 33,822 cells
   * - Clock tree
     - core groups 638 to 693 ps at SS, lane registers 652.7 ps against top registers
       653.4 ps, fab registers 322 to 335 ps, 810 delay buffers
   * - After the tree and repair
     - setup −40.4 ps (TNS −1,045 ps) at SS, hold +10.0 ps at FF
   * - ``lane_en`` to the root gates (lane view)
     - setup +182 to +241 ps, hold +243 to +267 ps
   * - Global route
     - overflow 0 on every layer (M2 34.9%, M4 35.0%, M6 29.1%, M7 0.03%), 325,015 um
   * - After repair at global route
     - setup −19.4 ps (one clock-gating check at ``u_eq_gen.u_multiplier_gate``), hold
       +9.8 ps at FF and +7.6 ps at FF in ``shift``
   * - Cells
     - 38,175, 5,253 um² (60.9% of the spine rows)
   * - Clock at TT
     - core 439 to 470 ps (skew 31 ps), fab 222 to 231 ps (skew 9 ps), register clock
       pins at most 43.8 ps slew

The tree builder alone, on the 415 × 24 um spine, gave 100 to 166 ps of skew, leaf slews
up to 208 ps and WNS −175 ps. The top now builds three trunks from the pins (lanes, core
registers, fab registers) with a tap every 46 um, lets the tree builder work only below
the taps and the clock gates, delays every group to the latest one in BUFx2 steps, and
matches the core trunk to the lane pin plus the lane's mean latency (342 ps at SS).
Setup is repaired, then hold with ``scan_en`` and ``test_mode`` free, then setup again,
since hold buffers on shared drivers had pushed setup from about −25 to −220 ps.

Open after this run:

- One setup miss of −19.4 ps from ``u_eq_gen.table_level[1]`` to a clock-gate enable.
  The gate's clock arrives early, so this enable wants a register stage of its own or a
  shorter decode.
- One internal clock-tree pin at 80.5 ps slew at SS (65.4 ps at FF), likely over the
  60 ps typical limit, since the slew step looks only at register clock pins.
- The worst port register sits 41.6 ps from the mean at SS (``u_core_reset.u_pin_sync``),
  more than signoff's 30 ps.
- Not run: detailed routing to the end, DRC, antennas, extracted timing, IR drop, GDS.

The lane abstract now blocks the whole lane outline on M1 to M6, open only at the pins,
and a keep-out script (``flow/hopen_ufr/lane_keepout.tcl``) fails when a top wire on M1
to M6 lies inside a lane, as seen on a probe database with an M4 wire drawn into lane 0.
