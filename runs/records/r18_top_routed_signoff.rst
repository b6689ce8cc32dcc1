R18: the top routed, streamed and signed off once
=================================================

The top of R17 (commit a7d40e2) was routed at its known setup miss. The router went from
10,056 markers after its first pass to 1,910, 1,368 and a few, and ended with none, in
86 minutes on 8 threads; 0 antenna violations, 300,801 um of wire and 399,590 vias.
The route stage renamed 601 nets that shared their names with their buffers. No signal
shape enters a lane deeper than its pins (lane keep-out check, 0 entries). The GDS holds
the six lanes from the lane's own GDS.

.. list-table:: The flow's final timing, extracted parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - −88.2 ps (TNS −3,702 ps)
     - +7.7 ps
   * - func, TT
     - +102.0 ps
     - +13.5 ps
   * - func, FF
     - +173.1 ps
     - +6.9 ps
   * - shift, SS / TT / FF
     - +512.3 / +632.4 / +700.5 ps
     - +8.9 / +12.4 / +6.9 ps

Extraction gained 31 ps on the worst path against global route (−119.4 ps), as expected,
and left the cause untouched (runs/records/r16_top_first_pass.rst).

Sign-off
--------

The first whole ``signoff run`` on signoff/hopen_ufr.toml gave SIGNOFF FAIL with 21
checks passed, among them drc, lvs, routing, gatesim, bench, coverage, mutants, power,
clocks and levels (the lane's PASS of R15 on the same GDS and RTL). Eight failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - What followed
   * - structure
     - ``res_data[31]`` is constant
     - listed under ``[[allow]]``: every result word is below p < 2^31
   * - crossings
     - no ``[[crossing]]`` entries at the top (2,080 crossings)
     - entries for the Gray pointers and the reset handshake, both reset pins and
       the FIFO words; both checks pass in a run of their own
   * - slack
     - setup −88.2 ps at SS (97 endpoints), output setup −25.8 ps on three
       ``scan_out`` ports in func
     - pending
   * - electrical
     - 32 pins over the 0.32 ns slew limit at SS (worst 0.428 ns on station 2's head
       register), 12 at FF
     - pending
   * - ir
     - 4.88% on VDD and 5.43% on VSS against the top's 1.7%, with each lane's own
       power at its pins (DR-13)
     - pending
   * - equiv, rtl
     - the 24 lane ``scan_in`` pins, which the stitch rewires; in rtl also five
       registers ``u_decoder.next_challenge`` reported unmatched
     - pending
   * - record
     - no row for the top yet
     - the second run renews runs/signoff.csv with ``--record``

Own scripts on the final netlists
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - tests/chains (top and six lanes)
     - 24 core chains of 1,374 to 1,376 flops and 2 fabric chains of 1,110, each equal
       to its stitch report; no SRAM enable in shift; PASS
   * - scripts/gating_share.tcl
     - 97.50% of 35,224 flops behind a clock gate (limit 90%)
   * - scripts/layout_targets.tcl
     - SLVT 0 of 35,295 cells, channels 5.184 um, 0 ports off their edge
   * - scripts/power_ratios.py
     - idle 10.46%, two lanes 35.31% of 92.06 mW of cells at full load (doc/power.rst)
   * - scripts/flat_timing.tcl (both netlists, each level's SPEF)
     - func: setup −88.2 / +99.9 / +175.9 ps and hold +1.7 / +5.9 / −0.7 ps at SS /
       TT / FF; shift: setup +512.3 / +632.4 / +700.5 ps and hold +14.1 / +5.9 /
       −0.7 ps; lane enables +210.9 ps at SS. FAIL.

Flat hold at FF misses by 0.7 ps on paths from top registers into the lanes' first
registers: from a row-bus station into a lane's input register
(``u_dist.g_station[2].head_data_stored[37]`` to ``g_lane[2].u_lane/u_ctl.row_data[37]``),
and from the last top flop of a chain into the first flop of the lane chain behind it.
The top's own run, timed with the lane's Liberty view, reads +6.9 ps. The lane's input
registers and scan inputs need a few ps more hold margin at their ports.

The second whole run, with the ``[[allow]]`` and ``[[crossing]]`` entries and the
pending rows, gives SIGNOFF OPEN: 23 checks passed, and equiv, rtl, ir, slack,
electrical and goals open on their pending rows (runs/reports/hopen_ufr_signoff.txt). It
wrote the top's rows of runs/signoff.csv with ``--record``.
