R08: the project's own checks on the placed databases
=====================================================

The own scripts in scripts/ and tests/fourstate were first run on the placed databases
of R06 and R07 (RTL of b0b43ad). They will be run again on the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Figure
     - Verdict
   * - Clock-gating share, lane
     - lane 3_place
     - 4,874 of 4,874 flops behind a gate, 100%
     - pass
   * - Clock-gating share, whole unit
     - top 3_place and six lanes
     - 34,342 of 34,882 flops, 98.45%
     - pass (at least 90%)
   * - SLVT share
     - lane and top 3_place
     - 0% at each level
     - pass (at most 28%)
   * - Lane utilization
     - lane 3_place
     - 56.54%
     - pass
   * - Pin sides
     - lane and top 3_place
     - no port off its edge
     - pass
   * - Channels between lanes
     - top 3_place
     - widest 5.184 um of the four channels
     - pass (at most 10 um)
   * - Four-state simulation, RTL
     - RTL
     - 0 unknown samples of the control outputs after reset
     - pass
   * - Four-state simulation, netlists
     - both 3_place netlists
     - 15,210 unknown samples, ``s_axis_tready`` never rose
     - fail
   * - Flat timing, no parasitics, ideal clocks
     - both 3_place netlists
     - hold −2.8 ps at TT and −16.3 ps at FF in ``func``, −0.5 ps at FF in ``shift``
     - fail, expected before the clock tree and hold repair

The netlist four-state run found a real fault: the state register of ``ufr_core_reset``
had no reset. The RTL recovered through the case default on an unknown state, but the
netlist kept the state unknown, and with it ``logic_rst_n``, ``err_protocol``,
``res_valid`` and ``s_axis_tready``. Commit 7f2ed7f restarts the sequence whenever the
synchronized pin is low with no acknowledge outstanding. The RTL four-state test and
every bench run pass on it. The netlist run takes 12 minutes and was not repeated
yet.

Each script was seen to fail on a damaged copy: every flop's clock moved onto the clock
port (gating share 0%), a third of the LVT cells swapped to SLVT, a port moved to the
north edge, half of the logic removed (utilization 48.78%), a lane moved 12 um
(17.184 um channel), a missing SPEF for flat timing, and the ``err_protocol`` reset
removed from the decoder for the four-state test.

The power ratio script produced no figures. A gate-level Verilator build of the whole
unit took over 14 minutes without finishing its C++ compilation, so it was stopped.
