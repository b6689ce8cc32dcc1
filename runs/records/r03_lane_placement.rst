R03: lane placement
===================

The lane was placed from the synthesized netlist with scan flops (SDFHx1) and the RTL's
clock gates in, on the floorplan in doc/plan.rst, with timing-driven global placement,
port buffering, repair_design and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (no taps)
     - 37,528
   * - Taps and end caps
     - 1,315
   * - Utilization (cells, taps and macros over the core)
     - 56.41%
   * - Core
     - 132.408 × 88.290 um
   * - WNS at SS, ideal clocks
     - +12.1 ps (butterfly multiplier, stage 1)
   * - TNS
     - 0
   * - SLVT share
     - 0%
   * - Scan chains (planned)
     - 4, at most 1,197 flops
   * - Run time (synthesis to checks)
     - 212 s

The floorplan and scan check and the CI checks (unconstrained endpoints, SDC names that
match nothing, macro legality, supply pins) passed. Each check was seen to fail once on
a damaged copy of the database: a pin moved to the west edge, the ring SRAM moved 10 nm
onto a buffer SRAM, and an SDC with a mistyped port name. A repeated placement gave the
same result.

The clock gates' enables were read after this run. The buffer SRAMs' gates had the
longest enable logic (18 cells from the butterfly's stage decode, 682 ps arrival),
which R04 showed to fail once the tree was built.
