R12: first full sign-off run of the lane
========================================

``signoff run signoff/ufr_lane.toml -j 6 --record`` on the routed lane of R11 (RTL of
commit 9cbc5e8 for the lane, flow of commit 578d5e7) took about 11 minutes. Its verdict
is SIGNOFF OPEN: 26 checks passed, and the one that failed, structure, is in
signoff/pending. runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +26.1 ps at SS, +253.6 ps at TT, +369.3 ps at FF in ``func``; hold +35.9,
       +19.5 and +4.5 ps; ``shift`` setup +6.52 ns at SS, hold +6.5 ps at FF
   * - clocks
     - latency 355 ps at SS, skew 43.5 ps, clock-pin slew 34.2 ps at TT, port registers
       28.6 ps from the mean
   * - power (workload, TT)
     - 24.4 mW, of which 11.8 mW are the SRAM estimates (3.5 mW for each buffer SRAM and
       3.0 mW for the ring SRAM at full rate), clock 2.2 mW, leakage 0.43 mW
   * - ir
     - 0.52% (3.64 mV) static drop, limit 0.7%
   * - drc, lvs, routing
     - 0 violations, every pin and port on its net
   * - mutants
     - 93.3% over all modules, 95% in control logic
   * - coverage
     - 100% of the lane's lines and branches
   * - gatesim, equiv, rtl
     - passed on the synthesized and final netlists
   * - structure
     - failed, open: ``scan_in[3:0]`` unread and ``scan_out[3:0]`` constant, since the
       chains are not stitched yet; ``in_weight[31]`` is listed as an allowed unread
       input with its reason
   * - record
     - written by this run

Cells: 38,011 at synthesis, 40,054 placed with the clock tree and hold buffers, 5,216 um²
of cell area in a 12,191 um² die (134.784 × 90.450 um).

The project's own scripts on the same database: every one of the 4,874 flops is behind
a clock gate (100%), SLVT 0 of 40,054 cells, utilization 59.31% (56.67% at placement;
the clock tree and hold buffers add the rest, inside the 55.5 to 60% that the script
accepts), and no port off the south edge.

The power figure rests on the SRAM estimates, so it is an estimate.
