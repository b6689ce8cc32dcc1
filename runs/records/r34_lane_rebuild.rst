R34: the release 2.0 lane rebuilt with the chain heads' hold margin
===================================================================

R33's lane missed hold on one scan-in port path. We rebuilt it from the floorplan at
889b880, which gives the four scan chain heads 28 ps of hold uncertainty in the repair,
and ran the lane's sign-off on the result (main build folder, sign-off at 4120b8e with
``-j 6``). The RTL, cell list and mapping are R33's.

Result
------

The chain heads now pass. Sign-off failed on slew at FF instead, and on the pending row
that the fixed path no longer needed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 3 pins over; worst _31893_/B 0.3214 ns (at most 0.32),
          _32406_/B 0.3212 ns (at most 0.32)
    FAIL  slack        33 of 34 items passed
          fail pending/hold/*: nothing fails under the pending row
          ufr_lane:slack:hold/*: remove the row
    SIGNOFF FAIL ufr_lane (not signed off): 26 passed; failed: slack, electrical;
    open: record

The three pins over the limit sit on one net, ``net1528``. A BUFx6f repair buffer
(``place1528``) drives 51 loads of the butterfly's operand select there. The same pins
read 315.2 ps at SS. R29 met the same fault on a 98-load select net of its own netlist
(341 ps), where the global route's estimate had read 254 ps. The incremental global
route after the repairs lengthens such a net after the slew repair has read it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R33
     - R34
   * - Setup at SS (sign-off)
     - +28.6 ps
     - +29.0 ps
   * - Hold at FF, worst endpoint (sign-off)
     - −2.1 ps (``scan_in[2]`` chain head)
     - +7.3 ps
   * - Hold at SS, worst endpoint (sign-off)
     - −4.6 ps (``scan_in[2]`` chain head)
     - passes
   * - Worst slew at FF
     - under the limit
     - 321.4 ps (limit 320)
   * - Hold buffers
     - 941
     - 1,010
   * - Cell area at sign-off
     - 3,456.5 um²
     - 3,456.9 um²
   * - Power, bench ``workload`` (estimate: SRAM power assumed)
     - 19.75 mW
     - 19.75 mW

Fix
---

- The global route stage repairs slew once more on its final route, with a 30% margin
  (flow/common/global_route.tcl and ``slew_margin_pct`` in flow/ufr_lane/route.tcl,
  b981d92, taken from R29's trial).
- The first build with it read −23.6 ps of hold at FF at global route, on
  ``u_in.u_sram1`` write data. The new slew buffers had sped those nets by 50 ps. Hold
  is now repaired again after that slew repair (ee9c40c), and the global route then
  read +10.1 ps of hold at FF and +10.1 ps of setup at SS.
- signoff/pending lost its two lane rows.

Not checked
-----------

R34 was not routed again with those fixes. The release build (R36) routes them.
