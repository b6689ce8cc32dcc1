R13: top on the routed lane's views
===================================

The top was rebuilt from synthesis on the lane's hand-off views written from the routed
lane of R11 (LEF blocking the whole lane on M1 to M6, Liberty per corner with the
lane's clock-tree arcs), with the RTL of commit e1d18a4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, SS, ideal clocks
     - WNS +26.4 ps, TNS 0, hold +12.7 ps (−116.9 ps before commit e1d18a4, from the
       low table's start entries)
   * - Clock tree, SS / FF
     - setup +10.6 ps / hold +9.7 ps
   * - Global route
     - setup −19.4 ps at SS on one clock-gating check at ``u_eq_gen.u_multiplier_gate``,
       hold +8.8 ps at FF
   * - Detailed route
     - still running at the commit of this record: 12,768 markers after iteration 0,
       1,705 after iteration 1, about 1,000 during iteration 2, on four threads

The flow's own timing report at the top mixes the two clocks in its skew and port-offset
lines, which is why it reads 347 to 384 ps of skew; each clock's own skew at TT was
31 ps (core) and 9 ps (fab) in R10. Its largest clock-pin slew, 80.5 ps at SS and
65.4 ps at FF, is an internal tree pin of the weight generator's gated clock, which the
slew step does not yet cover.

Open for the top: the clock-gating check above, the internal tree pin's slew, the port
registers of the fabric input (the report's offset mixes clocks and has to be read per
clock), the end of detailed routing, GDS with the lane merged, and the top's sign-off
run.
