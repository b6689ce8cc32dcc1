R15: lane sign-off with stitched chains
=======================================

The lane of commit e85aff3 went from synthesis to GDS with its four chains stitched and
the two-pass hold repair of R14, and then through a whole ``signoff run`` on
signoff/ufr_lane.toml. Its verdict is SIGNOFF PASS, with 27 checks passed (the list is
in runs/reports/ufr_lane_signoff.txt).

Two checks failed on the first run over this layout and were fixed in the
configuration, not in the design:

- structure failed on the two pending rows of the unstitched chains, which no longer
  had anything to cover. The rows were removed.
- equiv compared the synthesized netlist, whose SI pins still sat on their own QN, with
  the stitched layout, and with ``stage = "synthesis"`` it did so with the scan enable
  free. The chains are stitched after placement, so ``[[inserted]]`` now says
  ``stage = "layout"``, and equiv compares with ``scan_en`` and ``test_mode`` at 0.

The record check then failed on the wire length (196,590 um against the recorded
177,070 um of R12), and the passing run renewed runs/signoff.csv with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (chains not stitched)
     - R15
   * - Setup slack, SS
     - +26.1 ps
     - +22.5 ps
   * - Hold slack, FF (func and shift)
     - +4.5 ps
     - +8.6 ps
   * - Placed cells
     - 40,054
     - 37,964
   * - Utilization (cells and SRAMs over the core)
     - 59.31%
     - 58.55%
   * - Wire length
     - 177,070 um
     - 196,590 um
   * - Clock skew, clock-pin slew (TT), port registers
     - 43.5 ps, 34.2 ps, 28.6 ps
     - 42.3 ps, 32.1 ps, 27.2 ps
   * - Static IR drop
     - 0.52%
     - 0.59% (4.1 mV)
   * - Power, workload
     - 24.4 mW
     - 24.4 mW, of which 11.8 mW in the SRAMs (estimate)
   * - DRC, router markers
     - 0, 0
     - 0, 0

The detailed route went from 9,771 markers to 11 in four iterations and ended clean,
in 75 minutes on 8 threads on a machine shared with other runs. The flow's own report after routing
shows shift-mode hold misses of up to −281 ps on input ports. They come from the
report, which frees ``test_mode`` after reading the shift SDC and so counts the port
delays from the clock edge; register-to-register hold in shift is +8.6 ps there, and
signoff, which times the gates with their test pin held, reads +8.6 ps at FF.
