R33: the release 2.0 lane to GDS
================================

The lane was built from synthesis to GDS in the main build folder with the release 2.0
RTL (c062386: the RTL changes of R31 and the review fixes RV2-1 to RV2-7), the cell
list of R29 and the mapping of R30, at the flow's pinned thread counts (4, and 8 for
the detailed route), and then signed off. Three builds were needed; each fault below
stopped or failed one of them.

Faults and fixes
----------------

- Filler placement stopped the first route::

      [ERROR DPL-0050] No fillers found for SLVTN.

  The multipliers' tree adders are SLVT cells (R30), and the placer fills a gap only
  with cells of its neighbours' implant. The fill and gap lists now hold decaps and
  fillers of both flavours (flow/common/fill.tcl, c29869d).
- The first routed lane stopped sign-off's netlist reader in rtl, structure, crossings,
  equiv, power and ir, and its parasitics check found 11 nets without parasitics::

      ERROR: Cannot add cell `\sram_clock_delay2417' because a signal with the same
      name was already created

  The SRAM clock delay buffers and their nets took the same stem, and each takes a
  running number of its own, so a buffer and a net could share a name. Nets now take
  stems of their own in every insert_buffer of the flow (1a9fad5).
- Sign-off read −2.6 ps of hold at SS from ``scan_in[2]`` to its chain head
  ``u_in.port_addr[0][12]``, where the flow's own report of the same layout read
  +3.2 ps. Sign-off adds the clock port's driving cell (constraints/
  ufr_lane.clock_port.sdc), which the flow did not read. The lane's repairs and reports
  now read it too (flow/common/signoff_sdc.tcl, 9c65c6a).
- The third build, with the driver read at every repair, still missed on that path
  after the detailed route, in the flow's report and at sign-off alike::

      fail hold/func/SS: -0.004607 ns (at least 0), scan_in[2] to
      u_in.port_addr[0][12]$_DFF_P_/SI; 1 of 8926 endpoints miss

  The chain head's clock arrives 49 ps after the reference register that the port's
  input delay counts from, and the path has no launch register, so its hold moves
  with the tree's detailed wires: the 10 ps shift margin of the global route stage was
  not enough. The hold repair now gives the four chain heads 20 ps more hold
  uncertainty than the clock's (chain_head_hold_uncertainty_ps, 889b880). The build
  with that fix was started from the floorplan and had not ended when this record was
  written.

Third build against release 1.1
-------------------------------

Areas from scripts/area_record.py on the synthesized netlist and on 6_final.odb. Timing
from the flow's reports at 6_final (extracted), which read the sign-off's clock port
driver from this build on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R15, R27)
     - Release 2.0, third build
   * - Synthesized cells (LEF area)
     - 38,011 (4,881.5 um²)
     - 23,330 (3,100.2 um²)
   * - Scan flops
     - 4,874 (1,776.6 um²)
     - 4,313 (1,572.1 um²)
   * - Combinational cells at synthesis (XOR, adders, complex, simple, inverters)
     - 2,951.9 um², and 130.4 um² of ABC's buffers
     - 1,415.8 um², and 91.8 um² of buffers
   * - Core, die
     - 132.624 × 88.290 um, 134.784 × 90.450 um (12,191.2 um²)
     - 113.184 × 75.330 um, 115.344 × 77.490 um (8,938.0 um²)
   * - Utilization at floorplan, global route
     - 56.46%, 58.55%
     - 56.55%, 60.65%
   * - Routed cells without taps, fill and decap
     - 5,126.3 um²
     - 3,456.5 um²
   * - Clock-tree buffers
     - 1,103 (209.6 um²)
     - 1,010 (191.8 um²)
   * - Hold buffers
     - 617 (62.9 um²)
     - 1,006 (102.1 um²)
   * - SLVT share of synthesized cells
     - 0%
     - 3.6%
   * - Setup at SS, func
     - +22.5 ps
     - +28.6 ps
   * - Hold, func, register to register at FF
     - +8.6 ps
     - +8.4 ps
   * - Hold, port paths
     - met
     - −4.6 ps at SS, −2.1 ps at FF (one chain head)
   * - Clock skew at SS, port register offset
     - 42.3 ps, 27.2 ps
     - 56.0 ps, 28.9 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0 (seven passes, 46.8 minutes at 8 threads)

Sign-off of the third build
---------------------------

``signoff run signoff/ufr_lane.toml -j 8`` on the third build gave SIGNOFF FAIL with 27
checks passing and two failing::

    FAIL  slack        27 of 33 items passed, 75 s
    FAIL  record       14 of 21 items passed, 0 s
    SIGNOFF FAIL ufr_lane (not signed off): 27 passed; failed: slack, record

- slack: the one chain head above, in both modes at every corner (−4.6 ps at SS, −1.6
  ps at TT, −2.1 ps at FF). Setup is +28.6 ps at SS.
- record: runs/signoff.csv holds release 1.1's figures, so the release 2.0 figures
  differ by more than 2% (die 8,938 against 12,191 um², power 19.75 against
  24.40 mW, 23,330 against 38,011 synthesized cells). The release run renews the file.
- Every other check passed, DRC, LVS, routing, equivalence, gate-level simulation,
  power and IR among them: 19.75 mW at the bench's full load (11.82 mW of it the SRAM
  estimates, 0.42 mW leakage), against 24.40 mW in release 1.1, and a static drop of
  0.58% against the lane's 0.7%.

Both rows stand in signoff/pending.

Not checked
-----------

- The build with the chain head fix had not ended, so its hold is not known here.
- The lane's power and IR drop in this record rest on the bench's activity and the
  SRAM estimates of 3.5 and 3.0 mW, which are typical only.
- The hold buffers have not been counted by cause. Their rise (389 more than release
  1.1) follows from ``in_data`` and ``in_weight`` going straight into 1,240 staging and
  queue flops (R31), which was not measured.
