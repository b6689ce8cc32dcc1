R35: hold buffers of the release 2.0 lane by cause
==================================================

R34, the release 2.0 lane rebuilt with the chain heads' hold margin of 889b880, holds
1,010 hold buffers (102.5 um²) in its 6_final.odb. Release 1.1's lane held 617
(62.9 um², R28). We counted both by the pin that each buffer chain finally feeds, read
the worst hold paths through the buffers at FF on R34's routed database with its SPEF,
and tried the fixes on a copy of the database. The release 1.1 lane is the database of
R22's build (7b81179), which is byte-identical to the lane of R27's release 1.1 build
(ee7f950).

Counting
--------

scripts/hold_buffers.tcl reads the database named by ``HOLD_DB``. It follows each
buffer named ``hold`` (the rule of R28) forward through further buffers and inverters,
and on through logic gates, to the register, SRAM, clock gate and port pins that it
feeds. It walks backward from the chain to its driver. A flop's D pin is counted by port
group when the chain's driver is a lane input port, and a SI pin is a chain head when
the driver is a ``scan_in`` port. A buffer that feeds a pin directly is classed by that
pin alone, because the direct path is the shorter one. The script fails when the
database has no hold buffers, when ``HOLD_DB`` or its file is missing, or when the
classes do not add up to the number of hold buffers. On R34's 3_place.odb it printed
``no hold buffers in .../3_place.odb`` and FAIL. The script's classes agree with timing.
For each of the 999 buffers of R34 that have a func path, the worst FF hold path through
it ends on a pin of the class that the script gave (on one of them, for a buffer of
several classes). The 11 buffers on SE pins are timed in shift only. The same session
reproduced the flow's own FF hold figure of +7.3 ps.

.. list-table:: Hold buffers by what they feed, count and area in um²
   :header-rows: 1

   * - Class
     - R34
     - Release 1.1
   * - Buffer SRAMs, write data (``wd_in``)
     - 344 / 34.67
     - 70 / 7.14
   * - Buffer SRAMs, address and enables
     - 95 / 9.70
     - 39 / 3.98
   * - Extension SRAM, every pin
     - 69 / 7.04
     - 85 / 8.68
   * - D from ``in_data``, ``in_valid``
     - 190 / 19.39
     - 190 / 19.39
   * - D from ``in_weight``, ``in_weight_valid``
     - 64 / 6.53
     - 64 / 6.53
   * - D from ``cfg_coset``, ``rst_n``, ``acc_drain``
     - 66 / 6.74
     - 67 / 6.84
   * - Other D, register paths
     - 101 / 10.31
     - 40 / 4.08
   * - SI inside a chain
     - 65 / 6.63
     - 50 / 5.10
   * - SI at a chain head
     - 5 / 0.51
     - 1 / 0.10
   * - SE of flops and clock gates (shift)
     - 11 / 0.95
     - 11 / 1.03
   * - Total
     - 1,010 / 102.47
     - 617 / 62.88

By driver, 613 of R34's buffers hang on flop outputs (271 in release 1.1), 320 on lane
input ports (321), 61 on logic gates (13) and 16 on the scan and test ports (12). The
port paths are the same in both releases, so the rise of 393 is not the staging
registers of R31, as R33 supposed. It is the buffer SRAMs (330 more) and the register
paths (61 more), and the other classes add 2 between them.

Causes
------

Figures are from OpenSTA at FF in func on 6_final.odb with 6_final.spef, the flow's SDC
and the clock port driver (min paths, 5% OCV, 8 ps uncertainty).

- Buffer SRAM ``u_in.u_sram1``, 415 buffers on its pins and on the write data nets that
  it shares with ``u_sram0``. The tree builder's latency balancing put 18 delay buffers
  (``delaybuf_19`` to ``delaybuf_36``, BUFx12) on the branch of ``u_in.u_gate``'s tree
  that holds only this SRAM's clock gate and one dummy load. The SRAM's clock pin then
  arrives 342 ps after the register mean at SS, where release 1.1's arrived 8 ps after
  it (4_cts.log)::

      SRAM clock u_in.u_sram0.u_macro/clk arrives at 404.6 ps, registers at 394.1 ps
      SRAM clock u_in.u_sram1.u_macro/clk arrives at 736.6 ps, registers at 394.1 ps

  At FF the write data register ``u_in.port_wdata[11]`` is clocked at 178.4 ps and
  launches at 208.7 ps, while the SRAM's clock arrives at 431.9 ps. The fakeram view
  asks for 50.0 ps of hold, so the path needs about 230 ps. It takes six HB4xp67 (251 ps)
  and ends at +19.7 ps. For the 62 write data pins on such chains, the capture clock is
  251 to 254 ps later than the launch, and the paths are 209 ps short without the
  buffers (median). The SRAM gate loop in flow/common/cts.tcl delays early SRAM clocks
  and only prints a late one.
- Port paths, 320 buffers, the same in both releases. Input min delays are 0 at the
  reference register nearest the mean (``u_eval.u_mul.y[18]``, 191.8 ps early at FF).
  The staging and queue registers that take the ports sit on gated subtrees that the
  builder delayed (six delay buffers ahead of ``u_in.g_row[5]``'s gate), so they are
  clocked 30.7 to 48.4 ps later (median 46.7 ps, OCV included). A port buffer and the
  wire give 14.6 ps, and the hold time is about −7 ps, so the paths are 32 ps short at FF.
  The repair adds its 20 ps margin, and an HB4xp67 step is 30 to 45 ps, so most
  registers take two buffers and end at +45.4 ps (median). Example: ``in_data[8]`` to
  ``u_in.staged[473]`` is clocked at 239.3 ps and arrives at 280.9 ps through
  ``hold2677`` and ``hold2678`` (75.4 ps), giving +40.7 ps.
- Register paths, 101 buffers (40 in release 1.1). The capture clock is 23 to 35 ps
  later than the launch (median 27 to 30 ps). Without the buffers the paths have +17 to
  +23 ps of slack (median), which is below the repair's functional margin of 20 ps, so
  the buffers buy margin and not slack.
- Scan links, 65 buffers (50). Each link crosses between units whose clocks differ. For
  example, ``u_in.port_wdata[18]`` (clocked at 179.3 ps) shifts into
  ``u_eval.g_weight[10].entry[1]/SI`` (234.6 ps). The median skew is 29.1 ps (at most
  55.3 ps) and the SI hold is 5.0 ps, leaving +3.9 ps without the buffer (median), below
  the shift margin of 10 ps.
- The chain heads take 5 buffers in R34, against 1 in release 1.1. This follows from the
  28 ps hold uncertainty that 889b880 gives them.

Trials
------

Every trial ran in a scratch session on a copy of R34's 6_final.odb, with the flow's
libraries at SS and FF, clock.tcl and the func SDC. Each hold buffer was taken out by
hand, with its loads moved to its input net. ``remove_buffers`` takes every buffer of the
block whatever list it is given (3,168 here), and so was not used. The parasitics were
then estimated from placement, and the flow's own ``repair_hold`` was run, which covers
both corners, func and then shift. Counts are from scripts/hold_buffers.tcl on the
result. The trial without changes gives 991 buffers against the flow's 1,010, so the
estimate serves as a baseline.

.. list-table:: repair_hold on R34 with a change at each cause, count and area in um²
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Buffer SRAMs
     - Port paths
     - Register paths
   * - No change
     - 991 / 100.59
     - 435
     - 323
     - 99
   * - SRAM delay buffers out (18 BUFx12, 4.2 um²)
     - 662 / 67.48
     - 107
     - 323
     - 99
   * - SRAM delay buffers out, input min delay 25 ps
     - 497 / 50.64
     - 107
     - 156
     - 101
   * - SRAM delay buffers out, functional hold margin 10 ps
     - 483 / 49.21
     - 92
     - 275
     - 12
   * - All three changes
     - 364 / 37.06
     - 92
     - 155
     - 13

Every trial ended with +10.0 ps of hold on the estimates, which is the shift margin on the
scan links. Setup on the same estimates was +43.7 ps after the 25 ps trial and +44.7 ps
after the last two.

Proposed fixes
--------------

- Clock tree (flow/common/cts.tcl): after the build, take out the delay buffers ahead of
  an SRAM gate whose pin arrives more than one step after the register mean, and stop the
  stage when an SRAM clock pin stays more than one step away from the mean on either
  side. This saves about 330 buffers (33 um²) and 18 tree buffers (4.2 um²), and it
  leaves the buffer SRAMs where release 1.1 had them. No RTL or constraint changes.
- Port budgets (constraints/ufr_lane.func.sdc): a minimum input delay of 25 ps on the
  row, weight, configuration and drain inputs, which is what the spine station's own
  clock-to-output gives at FF (SDFHx1 CLK to QN is about 30 ps at FF on the lane's paths).
  The top's flat timing must then show that hold. This saves about 165 buffers (17 um²).
  Another way is to pull the late port registers' subtrees toward the mean, as cts.tcl
  already does for early ones. That keeps the budget but was not tried.
- Repair margin (flow/ufr_lane/clock.tcl): a functional hold margin of 10 ps instead of
  20 ps saves about 180 buffers (18 um²). The 20 ps covers the few ps by which hold
  reads worse in flat timing, so the top's flat hold must be rerun with it.
- Scan order (flow/common/stitch.tcl): stitch each chain by clock gate group, so that a
  link crosses between subtrees only where a group ends. This saves most of the 65 link
  buffers (about 6 um²). It was not tried.

With all three changes the trial holds 364 buffers (37.1 um²), 627 fewer than its
baseline. The SRAM fix is the first to take, because it removes the whole rise over
release 1.1 at the buffer SRAMs without touching a budget.

Not checked
-----------

- The trials were not legalized, routed or extracted, and their setup and hold rest on
  placement estimates. No trial was signed off, and the flat timing of the top was not
  run with the 25 ps budget or the 10 ps margin.
- Why the builder balanced that one SRAM gate's branch was not found. It may come from
  the SRAM clock pins being off the net during the build, which leaves the gate without
  sinks.
- The SRAM figures rest on the typical-only fakeram view (50 ps hold, derated ±10%), so
  they are estimates.
- The script's check of the totals was not seen to fail, because every buffer is counted
  once in each table by construction. Its other failures were seen: a database without
  hold buffers, a missing ``HOLD_DB`` and a missing file.
- The shift mode's hold paths (SE, SI) were not read at SS.

Fix
---

The first proposal was taken (78faaa0). After the tree is built, flow/common/cts.tcl
takes the builder's delay buffers off an SRAM gate's own branch, one at a time, until
the SRAM arrives within one step of the registers' mean. On the release build (R36)
the stage printed::

    SRAM clock u_in.u_sram1.u_macro/clk arrives at 387.3 ps, registers at 394.1 ps

against 736.6 ps before. scripts/hold_buffers.tcl then counted 696 hold buffers
(70.2 um²) at global route and on R36's 6_final.odb, against 1,031 (103.5 um²) at global
route without the fix, with setup at +9.9 ps at SS and hold at +10.0 ps at global route.
The port min delays, the functional hold margin and stitching by clock gate group were
not changed.
