R41: the lane with shorter delay strings and the scan enable repair
===================================================================

R40's lane failed sign-off on port skew (48.8 ps at SS against 45.45 ps) and on the
slew of 45 SE pins (344 ps against 320 ps). R41 rebuilt it from R40's placement at
10bc5f0, in a worktree's own build folder, with both fixes:

- 2465d3f (RV-17): after the resize to BUFx4, each delay string loses stages until its
  end arrives within half a stage of its arrival before the resize. The clock-tree
  stage reported 62 buffers resized and 5 taken out of strings. At the tree stage the
  latest port register, ``u_ctl.clear``, read 11.5 ps after the mean, against 37 ps
  without the change.
- 10bc5f0 (RV-18): after the final hold repair, the scan enable tree is repaired for
  slew with scan enable and test mode free.

.. list-table:: Lane, R40 against R41
   :header-rows: 1

   * - Figure
     - R40
     - R41
   * - Setup / hold at the tree stage (ps)
     - +10.4 / +10.0
     - +6.2 / +10.1
   * - Setup / hold at global route (ps)
     - +2.8 / +10.1
     - +0.3 / +10.1, no electrical violator
   * - Hold buffers
     - 712
     - 678
   * - Tree delay buffers
     - 42
     - 41
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Final setup at SS, hold at SS and FF (ps)
     - +33.0, +24.2, +6.6
     - +28.6, +22.8, +6.3
   * - Clock latency at SS, min / mean / max (ps); skew
     - 324.7 / 351.1 / 399.9; 75.2
     - 322.8 / 349.3 / 373.7; 50.9
   * - Port register offset at SS (flow's report)
     - 47.9 ps
     - 23.8 ps
   * - Utilization, SLVT share (scripts/layout_targets.tcl)
     - 59.83%, 3.42% of 24,786 cells
     - 59.79%, 3.43% of 24,753 cells (PASS)
   * - Clock gating share (scripts/gating_share.tcl)
     - 100%
     - 100% of 4,313 flops (PASS)
   * - Scan chains (tests/chains/run.sh)
     - PASS, longest 1,081
     - PASS: 4 chains, longest 1,081, 0 SRAM enables in shift

Sign-off
--------

``signoff run signoff/ufr_lane.toml -j 3`` with its own output folder gave SIGNOFF FAIL
with 27 checks passed. The one failed check is record: power 19.21 mW against the
recorded 19.618 mW, which only a recording run renews. clocks (10 of 10) and electrical
(13 of 13) pass, setup is +28.6 ps at SS and hold +6.3 ps at FF. The lock check was
not applicable in the worktree.

DRC on more windows: ``signoff run signoff/ufr_lane.toml --only drc --seed N`` passed for
seeds 11, 12, 13 and 14, each on 36 of the die's 96 windows, with its own output
folder. Seeds 11 and 14 had found R38's V1.S.2 marker on R36's lane.

The release build (R42) builds this lane again from an empty folder.
