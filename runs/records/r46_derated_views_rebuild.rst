R46: rebuild with the decoder mend, the shift SDCs and derated timing views
============================================================================

R46 is ``make signoff SIGNOFF_ARGS=--record`` from a clone of 0ea50c5 at the path of
R44's clone, on a copy of R44's build folder, so that make redid only the stages whose
inputs changed. It carries three mends: a fabric reset during a configuration packet
sets ``err_protocol`` (8820719), the shift SDCs time ``test_mode`` as data (1eae7a4),
and the timing models carry the block's OCV in their check and clock tree arcs
(932bf65, with 53 ps of setup and 13 ps of hold uncertainty on the lane clock pins in
the top's repairs, against 80 and 18).

Derates in the models
---------------------

On R44's routed lane at SS, ``write_timing_model`` wrote the same Liberty file with and
without ``set_timing_derate`` (compared byte for byte), so the views carried no OCV.
Each input is now timed from the clock edge, derated and plain, and the difference is
added to its setup and hold values. On R44's lane:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup values raised by
     - Hold values raised by
     - Clock tree path, min and max (rise)
   * - SS
     - 2.2 to 82.9 ps, median 26.3 (``scan_en`` the largest)
     - 2.3 to 31.9 ps, median 25.2
     - 278.8 and 339.9 ps plain, 264.9 and 356.9 ps derated
   * - FF
     - 1.4 to 60.6 ps, median 15.0
     - 1.4 to 17.7 ps, median 14.7 (``scan_in``: 12.2 to 15.3)
     - 173.0 and 203.1 ps plain, 164.4 and 213.3 ps derated

The hand-off views script run by hand on R44's lane at SS wrote the same clock tree
arcs, and the hand-off check under the SDC's derates passed (570 values, setup 0.00 ps,
clock to output 0.01 ps at the late derate, tree 0.00 ps). The same check failed on
the model with its check arcs as ``write_timing_model`` wrote them (every setup value
20 to 83 ps low), which tests/handoff/run.sh now expects.

R44's routed top timed through the derated views
-----------------------------------------------

``signoff run signoff/hopen_ufr.toml --only parasitics,slack,corners,clocks`` on R44's
top with R46's lane views and the mended shift SDC passed all four checks, with the
worst figures unchanged (setup +18.9 ps at SS, hold +0.021 ps at FF, both inside the
top). The lane-boundary paths moved as the derates say:

.. list-table::
   :header-rows: 1

   * - Path class (func)
     - R44, plain views
     - R44 layout, derated views
   * - SS setup into a lane (``scan_in[7]`` to ``g_lane[1]``)
     - +143.4 ps
     - +117.1 ps
   * - FF hold into a lane (``scan_in[10]`` to ``g_lane[2]``)
     - +12.8 ps
     - +0.3 ps
   * - SS setup from a lane (``g_lane[4]/in_ready``)
     - +71.7 ps
     - +71.7 ps

Flat timing read the FF hold path at −0.9 ps in R44, so the derated view now stands
within 1.2 ps of flat timing there, against 13.7 ps before.

Shift SDCs
----------

The lane's sign-off passed with the mended shift SDC (below). Its shift figures equal
R44's (hold +6.3 ps at FF), and sign-off's shift tables hold 8,626 ``SI`` endpoints in
both runs: sign-off already timed the chain links behind the clock gates with the case
on ``test_mode``. The committed SDC mattered to plain OpenSTA, which the flow's reports
and the hand-off's users run. tests/constraints/run.sh shows it on the placed lane:
with the case on ``test_mode``, 4,313 of 4,313 chain links are untimed for hold.

Results
-------

- The lane's layout stages were current (the lane group took 416 s). Its views were
  written again with the derates, and ``SIGNOFF PASS ufr_lane``, 28 checks, setup
  +28.6 ps at SS and hold +6.3 ps at FF, as R44.
- The top was synthesized again with the mended decoder. Placement ended at −184.2 ps
  (R44: −128.0 ps), the clock tree stage at −82.0 ps after repair (R44: +46.8 ps) and
  global route at −111.3 ps, so detailed route stopped at its guard::

      Error: detail_route.tcl, 24 setup slack at global route is -111.29264221371533 ps, below -30 ps

- Every failing endpoint is in the weight generator's multiplier, from
  ``u_eq_gen.u_mul.operand_*`` to ``u_eq_gen.u_mul.tree_*`` (15 endpoints at global
  route, worst ``tree_sum[26]``). The synthesized path reads the same in R44 and R46
  (686.8 ps of arrival, +158.3 ps with ideal wires), but placement put the
  multiplier's SLVT adders at x = 178 to 202 um against its tree registers at 185 to
  238 um (R44: adders at 197 to 231 um), which left two adder outputs driving 7.2 and
  5.8 fF. FAx1 has no larger drive, and the repairs stopped at −83.7 ps.
- The rest of the run read R44's top, which the copied build folder still held:
  sign-off's ``equiv`` and ``rtl`` failed against the mended RTL, the chain check
  found the stitch report of R46's placement, and flat timing failed. None of these
  figures is kept.

Placement trials
----------------

Each trial placed R46's floorplan again with the same settings.

- With R44's plain lane views, placement read −257.7 ps on the same multiplier
  paths, so the derated views did not cause the loss; the decoder's small change to
  the netlist moved the placement.
- With an inclusive region around the multiplier's registers and SLVT adders (731
  cells, 198 um² at 50%), placement read −190.5 ps on other multiplier endpoints: the
  partial-product logic outside the region stayed spread.
- With the region around the whole input cone of the multiplier's tree registers
  (2,426 cells, 267.8 um² at 70%, a box 16.7 um wide across the spine), placement read
  −65.6 ps and the clock tree stage −19.1 ps after repair (R46: −82.0 ps). Global
  route then took 2 min 37 s against 23 s, dropped the non-default rule of 104 clock
  nets to relieve congestion, and read −1,399.2 ps on ``u_eq_gen.u_mul.tree_sum[48]``
  and −248.7 ps from ``u_dist.g_station[1]`` into lanes 1 and 4; its leaf window then
  stopped on GRT-0183 (heap underflow on a delay buffer's clock net) and EST-0104. At
  85% the region did not fit (GPL-0301, 117.7%).
- The same cone at 50% (a box 23.3 um wide) read −99.2 ps at placement (TNS
  −4,748 ps) and −49.6 ps after the clock tree's repair. Global route again took
  almost 3 minutes, dropped clock non-default rules, and read −4,118.7 ps with the top's
  registers clocked from 629.9 to 1,217.0 ps, so a clock net was detoured. The trial
  was stopped there.

A region packs the multiplier's cone into a short stretch of the spine that the
clock tree and the row bus also cross, and global routing then detours clock nets
around it. None of the three regions is a fix. The next attempt has to keep the
multiplier compact without a hard region, and should be judged at global route.

Each region was made after a first global placement, centred on the members'
centroid, and removed after detailed placement, since ``optimize_mirroring`` stops on
a database with a group (a vector range error).

Not run
-------

Detailed route, sign-off and the project's scripts on a top with the three mends,
``signoff run --release``, ``make handoff`` and the hand-off tests.
