Hopen-UFR power
===============

The specification sets two power targets against full load, which is the sustained
workload on all lanes. With the unit configured and no rows arriving (idle), the
standard cells may draw at most 15% of their full-load power. With two lanes active
they may draw at most 40%. We take every figure from the testbench's own runs on the
netlists at the typical corner. The SRAM models carry no power, so the SRAMs are
counted with the estimates of the specification and kept out of the ratios.

Results
-------

The figures below come from ``scripts/power_ratios.py`` on the final netlists with
their extracted SPEF: the signed-off lane of R15 and the routed top of R21 (commit
e54868d). The activity comes from the RTL of commit 42db3c2. R20 gave the same figures
to the precision shown. On the routed top of R19 the same runs gave 93.14 mW, 11.25%
and 35.87%, and on R18 92.06 mW, 10.46% and 35.31%.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Standard cells
     - Share of full load
     - Limit
     - SRAM estimate
     - Total estimate
   * - ``workload``
     - 10,672 ns
     - 91.93 mW
     - 100%
     -
     - 60.00 mW
     - 151.93 mW
   * - ``idle``
     - 3,640 ns
     - 9.59 mW
     - 10.43%
     - 15%
     - 0.00 mW
     - 9.59 mW
   * - ``two_lane``
     - 1,660 ns
     - 32.46 mW
     - 35.31%
     - 40%
     - 20.22 mW
     - 52.68 mW

Both ratios pass. Every lane instance has its own activity, so the split between the
lanes and the top is measured as well.

.. list-table::
   :header-rows: 1

   * - Part
     - ``workload``
     - ``idle``
     - ``two_lane``
   * - Lane 0
     - 12.99 mW
     - 0.72 mW
     - 12.80 mW
   * - Lane 1
     - 12.89 mW
     - 0.72 mW
     - 12.74 mW
   * - Lanes 2 to 5, each
     - 12.77 to 12.99 mW
     - 0.72 mW
     - 0.07 to 0.10 mW
   * - Top
     - 14.63 mW
     - 5.27 mW
     - 6.60 mW

In ``two_lane`` the four masked lanes have their root gates closed, and the part that
does not follow the row rate (the top and the masked lanes) is 6.9 mW, 7.5% of full
load. That is inside the budget of about 9% that DR-17 derives for the 40% target. In
``idle`` every lane of the mask keeps its root gate open, so each lane's clock tree runs
up to its closed unit gates. The top draws 0.89 mW less in ``idle`` than in R19, whose
tree stage left 919 delay buffers against 626 in R20 and R21.

Release 2.0
-----------

The same script on release 2.0's netlists from the release build (R42) gives the
figures below. Both ratios pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Share of full load
     - Each lane
     - Top
   * - ``workload``
     - 54.87 mW
     - 100%
     - 7.35 to 7.52 mW
     - 10.23 mW
   * - ``idle``
     - 7.59 mW
     - 13.84% (limit 15%)
     - 0.77 mW
     - 3.00 mW
   * - ``two_lane``
     - 19.87 mW
     - 36.21% (limit 40%)
     - 7.37 and 7.34 mW, 0.05 to 0.14 mW masked
     - 4.82 mW

R38's first release 2.0 netlists gave 10.67 mW in idle, 18.19% of 58.67 mW, against
9.59 mW in release 1.1: full load fell by 36% with the smaller cells while idle rose.
Read by instance, 93% of R38's idle was clock trees and flops, and four causes stood
out (RV-16):

- Each lane's tree carried 46 BUFx12 delay buffers in its latency strings, most of
  them above the unit gates, which run in idle: 0.26 mW of the lane's 0.99 mW. They are
  BUFx4 now (b31f303, with the strings shortened again in 2465d3f).
- The stream input's data registers loaded in every cycle, so the FIFO entries' D pins
  toggled behind them (0.50 mW in the FIFO, 0.24 mW in the stream input). They load
  only with ``s_axis_tvalid`` now (f84faea).
- The reduction columns' north and south data registers were clocked in every cycle
  (0.44 mW). They sit behind a gate on their lane's ``acc_valid`` now (ef44d98).
- The equality generator's chain and table registers were clocked in every cycle
  (0.19 mW). They take the multiplier's gate now (d0edd09).

With them, idle fell to 7.61 mW in R40 and 7.59 mW in R42: 0.77 mW a lane and 3.00 mW
in the top. With the SRAM estimates, full load is 114.87 mW, and sign-off reads
121.9 mW, below release 1.1's 155.1 mW (an estimate, since the SRAM figures are).

Full load
---------

At full load the standard cells draw 91.9 mW. Each lane takes about 13 mW, and the top
14.6 mW. The 18 SRAMs add an estimated 60 mW, that is 3.5 mW for each 256x64 buffer
SRAM and 3.0 mW for each 128x64 ring SRAM, or 10 mW a lane. Full load is therefore
about 152 mW (an estimate, since the SRAM figures are), with 23 mW for each lane and its
SRAMs. On the R18 netlists the cells'
92.1 mW split into 17.5 mW of clock trees, 18.9 mW of flops and 55.7 mW of
combinational logic, and clock trees (5.59 mW) and flops (3.23 mW) made up 92% of idle
cell power; that split was not taken again for R19, R20 or R21. The Liberty views of the macros
list 11.2 mW in the R18 run (8.9 mW internal, 2.3 mW leakage), which we do not use.

Method
------

- The runs are ``workload``, ``idle`` and ``two_lane`` of ``tb/ufr_tb.sv``, with the
  plusargs of ``designs/hopen_ufr.json`` and the clock period of the first clock, so the
  stimulus is exactly that of the bench runs that sign-off checks.
- Each run prints its window as ``FIGURE NAME_start_ns`` and ``NAME_end_ns``. The
  ``workload`` window starts at the first stall after the backlog of the lanes has
  filled and ends at the last row of the round. The ``idle`` window covers 4,000 cycles after a packet
  with no rows. The ``two_lane`` window covers rows 320 to 640 of an 80-block round with
  the mask 0x03.
- The RTL runs once more under Verilator in a wrapper that writes SAIF over the window
  and records every lane's ports at each falling clock edge from the start.
- Each lane instance is then replayed at gate level from its own record. The cell
  models come from the typical Liberty files, with no delay. The replay compares the
  outputs of the lane with the record in every cycle of the window (``acc_data`` only while
  ``acc_valid`` is high, ``scan_out`` not at all) and writes SAIF of every lane net.
  Nets that keep an RTL name must toggle as often as in the RTL run, within two toggles
  a net and 1% in total.
- In the top, the flop outputs (found by their register names), clock gate outputs and
  input ports take their activity from the RTL run. OpenSTA propagates it through the
  combinational logic of the top.
- OpenSTA reads both netlists, links the top with the lane netlist under each lane
  instance, reads each level's SPEF, sets the clocks at 909 ps and 1,250 ps and reports
  power with the typical Liberty files. Standard-cell power is the total less the
  macro group.
- Each SRAM counts at its estimate in ``workload``. In the other runs the estimate is
  scaled by the macro's clock edges a cycle against ``workload``. The estimates come
  from ``signoff/ufr_lane.limits.toml``.

What the figures rest on
------------------------

- Activity is zero-delay, so glitches are left out. They add power where data toggle,
  which is mostly in the active lanes' multiplier arrays. They raise full load more than
  idle, and the two-lane figure follows the active lanes, so both ratios would fall.
- The combinational activity of the top is propagated by OpenSTA. On the top nets that keep
  an RTL name, the propagated toggle rate is 1.19 times the RTL's in ``workload`` and
  1.15 times in ``two_lane``. The top holds 14% of full-load power.
- The SRAM figures are estimates from typical-only models and never enter the ratios.
- The activity comes from the RTL of the checkout, so it must match the netlists. The
  replay comparison fails otherwise, and so does a top with more than 1% of its flops
  not named in the RTL run (15 of 5,980 here, from recoded state registers and flops
  that synthesis left unnamed).
- Verilator's SAIF counts one transition for a net that is high at the start of the
  window. That is at most one transition a net over at least 1,824 cycles.
- The bench clock runs at 910 ps in these runs, so activity is taken per cycle and
  analysed at 909 ps.

Running it
----------

``make signoff-power`` runs

.. code-block:: sh

   python3 scripts/power_ratios.py build/flow/hopen_ufr/6_final.v build/flow/ufr_lane/6_final.v

The SPEF of each level is taken from beside its netlist, and a missing one fails the
run unless ``--top-spef none`` or ``--lane-spef none`` is given. The script builds the
RTL model and the gate-level lane model in about 8 minutes on 4 threads, then runs,
replays and analyses the three runs in about 7 minutes more. It prints
``FIGURE power_*`` lines, one ``PASS`` or ``FAIL`` line for each ratio and a final
``PASS`` or ``FAIL``. A missing file, a failing or unfinished run, a truncated or
unreadable SAIF or SPEF, a replay mismatch or an incomplete power report fails it. Its
work files are in ``build/scripts/power/``.
