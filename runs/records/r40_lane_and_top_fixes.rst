R40: lane and top with the R38 fixes
====================================

R38 left four items open: one V1.S.2 marker inside a lane, the lane's routed utilization
(60.36%), the idle power ratio (18.19%) and flat timing at SS (−4.1 ps of setup and
−1.8 ps of hold at the lane boundary). R40 built both levels with a fix for each, in a
build folder of the main checkout, to see them at sign-off before a release build.

Causes and fixes
----------------

- DRC marker (RV-14). The marker of R38 is a router VIA12 on the CLK pin of
  ``u_in.u_sram0.u_gate.u_icg`` (ICGx8DC), 18 nm diagonally from the pin's own V1 in
  the cell. The technology LEF asks 18 nm between V1 cuts, and the deck's V1.S.2 asks
  23 nm corner to corner, so the router's result is clean to the router. Seeds 11 and
  14 of the lane's DRC found the same marker on R36's lane, at (19.33, 75.23); seeds 12
  and 13 passed. flow/common/cut_keepout.tcl puts an obstruction on V1, 5 nm larger
  than each V1 shape of the ICG cells, for the time of every detailed route (e91321e).
- Utilization. R39's three trials go in together: the port subtrees' delay buffers are
  taken out (ca49ffe), the chains are stitched by clock net (a0b61c4), and the lane's
  tree is built without dummy loads (e35169c).
- Idle power (RV-16). R38's idle run, read by instance: each lane drew 0.99 mW, of
  which 0.26 mW were the 46 BUFx12 delay buffers of its tree's latency strings; the top
  drew 4.76 mW, 1.74 mW of it in flops (the FIFO entries 0.50 mW, whose D pins toggled
  behind an always-loaded input register; the reduction columns 0.44 mW; the stream
  input 0.24 mW; the equality weights 0.19 mW). The delay strings use BUFx4 (b31f303),
  the stream input loads only with ``s_axis_tvalid`` (f84faea), the reduction columns
  sit behind a gate on their lane's ``acc_valid`` (ef44d98), and the weight registers
  behind the multiplier's gate (d0edd09). The locked bench (1,999 cycles per 1,000
  rows), the unit tests and ``signoff run signoff/hopen_ufr.toml --only
  lock,design,bench,mutants,coverage`` passed on the changed RTL (coverage 99.63% of
  lines and 99.05% of branches, mutants 27 of 30 and 17 of 20).
- Flat timing (RV-15). In R38 the lane's SS view gave the arc to ``acc_data[21]`` as
  421 ps, and flat timing of both netlists 405 ps without derates; flat timing read
  15.7 ps less hold into ``u_reduce`` and at least 14.4 ps less setup from
  ``scan_in[11]`` than the top did. The top's repairs now keep 28 ps of hold
  uncertainty on the registers behind lane outputs and 47 ps of setup uncertainty on
  the lanes' clock pins (efd655a). The registers behind lane outputs are found by a
  walk through buffers and inverters (be5ce73): the first top clock-tree stage stopped
  on ``all_fanout``, which the flow's timer does not have.

Lane
----

The lane was built from synthesis at the flow of efd655a (its stamps were renewed by
hand once, when open.tcl changed during the build). It routed with 0 markers.

.. list-table:: Lane, R36 against R40
   :header-rows: 1

   * - Figure
     - R36
     - R40
   * - Hold buffers
     - 696
     - 712
   * - Tree delay buffers, dummy loads
     - 46 BUFx12, 357
     - 42 BUFx4, 0
   * - Utilization at global route, routed
     - 60.36%, 60.36%
     - 59.83%, 59.83% (scripts/layout_targets.tcl: PASS, SLVT 3.42% of 24,786 cells)
   * - Setup at global route (ps)
     - +9.9
     - +2.8
   * - Final setup at SS, hold at SS and FF (ps)
     - +30.1, not recorded, +8.6
     - +33.0, +24.2, +6.6
   * - Clock latency at SS, min / mean / max (ps)
     - not recorded
     - 324.7 / 351.1 / 399.9
   * - Clock gating share, longest chain
     - 100%, 1,079
     - 100%, 1,081 (4 chains)

Its sign-off (``signoff run signoff/ufr_lane.toml``) failed with 26 checks passed:

- clocks: port skew at SS 48.8 ps against 45.45 ps, ``u_ctl.clear`` at 399.9 ps
  against a mean of 351.1 ps, 37 of 1,335 port registers over. The BUFx4 strings are
  slower at SS than the BUFx12 strings that the tree builder balanced, so the longest
  strings, ten stages ahead of the port registers' gate, came late (RV-17).
- electrical: 45 SE pins over the slew limit at SS, worst ``acc_data[20]`` at 344 ps
  against 320 ps, behind one hold buffer on ``scan_en`` (``hold3125``, BUFx2, 44
  loads). The flow's repairs hold scan enable by case analysis, so its slew repair did
  not see that net (RV-18).
- record: power 19.216 mW against the recorded 19.618 mW, which a recording run renews.

DRC passed on the default windows and on seeds 11 and 14, and no ICGx8DC holds a router
VIA12 inside its outline. RV-17 and RV-18 are fixed in 2465d3f and 10bc5f0, and the lane
was built again in R41.

Top
---

The top was built from synthesis at 10bc5f0 on R40's lane views.

.. list-table:: Top, R38 against R40
   :header-rows: 1

   * - Figure
     - R38
     - R40
   * - Synthesized cells
     - 23,816
     - 24,060
   * - Tree stage setup / hold (ps)
     - +18.7 / −3.1
     - +37.4 / +10.0
   * - Global route setup / hold after repair (ps)
     - −20.9 / +10.0
     - +4.1 / +8.6
   * - Hold buffers in the routed top
     - not recorded
     - 1,300
   * - Detailed route
     - 0 markers, 134 minutes
     - 0 markers, 92 minutes, 8 threads
   * - Extracted setup at SS, hold at FF and SS (ps)
     - −6.3, +6.9, not recorded (before the ECO stage)
     - +20.8, +6.6, +22.3
   * - ECO stage
     - 40 Vt swaps, 8 pin swaps, 10 nets routed again
     - nothing to repair; 5_route.odb passes unchanged
   * - Idle standard-cell power, share of full load
     - 10.67 mW, 18.19%
     - 7.61 mW, 13.86% (limit 15%)
   * - Full-load standard-cell power (``workload``)
     - 58.67 mW
     - 54.93 mW (each lane 7.36 to 7.53 mW, the top 10.26 mW)
   * - Idle, each lane and the top
     - 0.99 mW, 4.76 mW
     - 0.77 mW, 3.00 mW
   * - Two lanes, share of full load
     - 36.66%
     - 36.21%

The power figures come from ``make signoff-power`` on R40's final netlists, with the
typical Liberty files; SRAM power is not in them.

Top sign-off
------------

``signoff run signoff/hopen_ufr.toml -j 4`` with its own output folder gave SIGNOFF FAIL
with 28 checks passed and two failed:

- levels: the lane's own verdict in build/signoff/ufr_lane/report.json is R40's lane
  sign-off, which failed (above).
- record: power 122 mW against the recorded 125.23 mW, which a recording run renews.

Every other check passed, drc among them (no V1.S.2 marker on the windows that the deck
ran), with setup +20.8 ps at SS and hold +6.6 ps at FF. The top's own figures
(122 mW with SRAM estimates, against 125.2 mW in R38 and 155.1 mW in release 1.1) rest
on the typical-only SRAM models and are estimates.

Flat timing
-----------

scripts/flat_timing.tcl on both levels' sign-off netlists and parasitics (R40's lane
sign-off folder and the top's) passed in every mode and corner:

.. list-table:: Flat timing, R38 against R40 (func)
   :header-rows: 1

   * - Corner
     - R38 setup / hold (ps)
     - R40 setup / hold (ps)
   * - SS
     - −4.1 / −1.8
     - +20.8 / +22.3
   * - TT
     - passed / +0.9
     - +165.5 / +14.1
   * - FF
     - passed / +2.2
     - +239.5 / +6.6

In shift, setup is +515.2 / +636.2 / +703.0 ps and hold +22.3 / +14.1 / +6.6 ps at SS /
TT / FF. The worst flat paths at SS are now the top's own, with the same slack as the
top's sign-off, and the spread over the top's core registers is 41.7 ps at SS.
