R36: release 2.0 from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 78faaa0 with an empty
build folder, in one run of 8,316 s. Two earlier starts of the same run were stopped
during the lane's route when a fault was found beside them: b981d92 (hold lost to the
slew repair, R34) and ee9c40c (the SRAM clock of R35).

Lane
----

The lane took 4,032 s to GDS and then passed its sign-off::

    SIGNOFF PASS ufr_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

runs/signoff.csv holds this run's figures. The lane's rows are release 2.0's. The top's
rows hold only its bench figures and its synthesized cells, since its build failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R27)
     - R36
   * - Synthesized cells
     - 38,011
     - 23,330
   * - Die
     - 12,191.2 um²
     - 8,938.0 um² (−26.7%)
   * - Cell area at sign-off
     - 5,126.3 um²
     - 3,425.3 um²
   * - Setup at SS
     - +22.5 ps
     - +30.1 ps
   * - Hold at FF
     - +8.6 ps
     - +8.6 ps
   * - Power, bench ``workload`` (estimate: SRAM power assumed)
     - 24.40 mW
     - 19.62 mW
   * - Hold buffers
     - 617
     - 696
   * - Wire length
     - 196,589 um
     - 130,227 um
   * - Clock skew at SS, port register offset
     - 42.3 ps, 27.2 ps
     - 57.2 ps, 28.9 ps

The project's scripts passed on the lane except one target. Clock gating is 100%,
SLVT 3.37% of 25,134 cells, every port on its edge, chains of 1,078 and 1,079 flops, and
the shift simulation and four-state run on the RTL passed. The layout target script
failed on utilization::

    FAIL lane utilization 60.36% (target 56.0%, accepted 55.5 to 60.0%)

The floorplan holds 56.55% (synthesized cells and SRAMs over the core). The tree, the
repairs and 696 hold buffers add 3.8 points, against 2.4 in release 1.1. It stands in
signoff/pending.

Top
---

The top's global route needed 24 rounds of rerouting and ended with overflow. Before
its repairs it read −480.8 ps at SS, and −521.4 ps after them, on the weight
generator's multiplier::

    Error: detail_route.tcl, 16 global route has overflow

The top's sign-off and the scripts that read its layout then failed for want of
files. R37 has the cause and the trials.

Not checked
-----------

``signoff run --release`` and ``make handoff`` were not run, since the top is not
built.
