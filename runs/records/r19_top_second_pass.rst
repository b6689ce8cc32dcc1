R19: the top's second pass
==========================

R18 left the top with five kinds of miss: setup at SS (−88.2 ps), slew on station nets,
IR drop with the lanes' power (4.88% and 5.43% against 1.7%), the lanes' scan inputs
in equiv and rtl, and five decoder registers that rtl left unmatched. R19 rebuilt the
top from synthesis with one RTL change and the flow changes below, on the same lane
views (R15).

Causes and changes
------------------

- Setup. 84 of the 97 failing endpoints of R18 started at ``u_eq_gen.chain_step``,
  whose fan-out into the 20-way challenge select, the P+1 subtraction and the issue
  controls took 846 ps of logic against 845 ps available, before any clock skew. The
  chain factor is now built in two register stages, and the chain's end has a register
  of its own (commit 477cc2c, after freeze, with that report as its reason). A step
  still issues four cycles after the one before it; the eq_gen latency of the unit
  bench went from 46 to 47 cycles and ``bench_cycles_per_krow`` stayed 1999.
- The tree stage now repairs setup with 50 ps in reserve, since R17's tree ended at
  +4.9 ps on placement estimates and read −73.7 ps at global route before any change.
- Slew. Extracted, the long station nets of R18 read up to a third more slew than on the
  global-route estimates. The repair at global route now keeps 30% slew and 15%
  capacitance margin and runs again after the hold buffers.
- IR drop. Sign-off takes about 0.4 ohm a square on M7 to M9, so the R18 mesh (one pair
  of 1.6 um straps every 25 um) was far too thin. The grid analysis also draws each
  lane's current at the middle of each of its supply pins, so the 0.288 um M6 pins
  dropped about 8 mV on the way to the nearest M7 strap, 5 to 6 um away. The new grid
  has M8 and M9 straps of 1.9 um, 1.0 um apart; M7 pairs every 5.4 um, placed so that a
  strap of each net passes within 0.9 um of every lane's middle; M5 pairs every 2.7 um
  in the spine; denser V6 to V8 arrays; and feed points on every strap of a bump's net
  under its pad. An own estimate with OpenROAD's grid analysis on the R18 placement, at
  sign-off's sheet resistances and 0.63 V, gave:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD worst
       - VSS worst
     * - R18
       - 36.1 mV
       - n/a
     * - mesh of 1.6 um straps every 5.6 um, M7 pairs every 5.4 um
       - 12.6 mV
       - n/a
     * - as built (R19)
       - 8.9 mV
       - 9.8 mV

  The estimate read 8% less than sign-off on the R18 grid (31.4 mV at sign-off's
  current against 34.1 mV).
- Scan. The top's flops now follow each lane chain instead of leading into it, so the
  lanes' ``scan_in`` pins keep their synthesized nets. tests/chains found the first
  version of this stitch wrong on the placed netlist: a lane pin's net kept the port's
  name, ``write_verilog`` joined the two, and eight chains read 1,218 or 1,219 flops
  against 1,375 or more stitched. Such nets are renamed now.
- Unmatched registers. Yosys recoded four state machines of the top, and ten state
  registers lost their RTL names; rtl left ``u_decoder.next_challenge``, which one of
  them feeds, unmatched. The top is now synthesized with ``-nofsm``.
- Flat hold. Flat timing read hold into the lanes' first registers 7.6 ps worse than the
  top through the lane's view. The hold repair now gives the lane clock pins 18 ps of
  hold uncertainty (8 ps in the SDC). Part of the gap is the view itself: written with
  the SDC's driving cell on the data inputs, the fast view asks 2.2 ps less hold at
  ``in_data[37]`` than one written without it (128.9 against 131.1 ps). The views are
  not rewritten yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Notes
   * - placement (ideal clocks)
     - −6.2 ps
     - +12.9 ps
     - 26 chains: 24 of 157 or 158 top flops after a lane chain, 2 of 1,110
   * - tree
     - +45.9 ps on placement estimates
     - +8.9 ps
     - 919 delay buffers, groups at 684.8 to 727.3 ps
   * - global route
     - −33.3 ps (TNS −237 ps)
     - +19.4 ps SS, +0.7 ps FF; −3.2 ps in shift at FF
     - 0 overflow, no slew or capacitance miss on the estimates
   * - detailed route
     -
     -
     - 17,878 markers after the first pass, 0 after 10 passes in 141 minutes on 8
       threads; 298,735 um of wire, 417,884 vias, 0 antenna violations
   * - final, extracted
     - −6.8 ps (TNS −17.6 ps, 4 endpoints); +185.4 ps TT, +256.6 ps FF
     - +0.1 / +5.5 / +0.5 ps in func; −3.2 / +1.1 / −2.1 ps in shift (SS / TT / FF)
     - 36,799 cells before fill

The router took longer than in R18 (86 minutes), mostly spacing and short markers on
M2 to M4 in the spine, where the M5 straps now stand twice as close and their stacked
vias take more of the lower layers.

The multiplier's gated tree (307 registers behind one gate) is the latest group of the
core clock, so every other group is delayed by 6 to 19 delay buffers to meet it, and the
lanes' trunk with them: the core registers sit at 730 ps of insertion against 660 ps in
R18. The worst paths of R19 lie inside the multiplier and the FIFO's read side, and the
clock skew over all core registers is 115.2 ps at SS. A tap of its own for the large
gate, with no gate tree above it, is the next change to the tree.

Sign-off
--------

The first whole ``signoff run`` on the top gave SIGNOFF FAIL with 26 checks passed:
equiv, rtl, electrical, ir (1.23% on VDD, 1.34% on VSS), drc, lvs, routing, clocks,
power (156.1 mW) and the rest. It failed on three counts. slack found no shift hold
miss under two pending rows taken from the flow's own shift reports, which free the
clock gates' test enable and read −3.2 and −2.1 ps; signoff's shift mode meets hold, so
the rows went. levels found the lane's PASS of R15 older than the changed
``ufr_eq_gen.sv``, since the lane's run lists every RTL file; the lane's whole run was
repeated on the same layout and gave SIGNOFF PASS with 28 checks. record found the new
cell area and setup slack, and the next run renewed runs/signoff.csv with ``--record``.
A second top run, started while the lane's run had emptied its folder, failed levels
again ("no run of its own has judged this GDS"); the third, after it, is the one in
runs/reports/hopen_ufr_signoff.txt.

Setup at SS stays in signoff/pending: −6.8 ps on four register paths, from
``u_fifo.read_gray[4]`` to ``u_fifo.read_data[4]``, inside the eq_gen multiplier's tree
stage and in reduction column 1.

A repair round on the extracted top was tried in a copy of the build (repair_timing on
the routed top, the touched nets' wires destroyed, incremental global and detailed
route). It found −6.8 ps of setup and no hold miss, changed 109 nets, and its detailed
route still had about 800 markers after three passes, 80 minutes in, when it was
stopped. It is not part of the flow.

Own scripts on the final netlists
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - tests/chains (top and six lanes)
     - 24 core chains of 1,375 to 1,377 flops and 2 fabric chains of 1,110, each equal
       to its stitch report; no SRAM enable in shift; PASS
   * - tests/fourstate on both netlists
     - 0 unknown samples in 6,990; PASS
   * - scripts/gating_share.tcl
     - 97.52% of 35,247 flops behind a clock gate (limit 90%)
   * - scripts/layout_targets.tcl
     - SLVT 0 of 36,799 cells, channels 5.184 um, 0 of 166 ports off their edge
   * - scripts/power_ratios.py
     - idle 11.25%, two lanes 35.87% of 93.14 mW of cells at full load (doc/power.rst)
   * - scripts/flat_timing.tcl (both netlists, each level's SPEF)
     - func: setup −6.8 / +161.3 / +237.7 ps and hold +2.3 / −1.7 / −8.5 ps at SS /
       TT / FF; shift: setup +548.9 / +657.1 / +718.1 ps and hold −3.9 / +0.5 /
       +1.3 ps; lane enables +159.1 ps at SS. FAIL.

Every reported flat hold miss (the five worst paths of each group) is at an input
port: ``res_ready`` into ``u_reduce`` and ``scan_in[24]`` into the first flop of chain
24. The flat session picks the port
budgets' reference register by the mean arrival over the lanes' registers too, and at FF
that register's clock comes 8.9 ps earlier than the top's own reference (396.1 against
405.0 ps). None of the reported paths enters a lane; in R18 the lanes' first registers
failed flat hold by 0.7 ps.

make signoff
------------

``make signoff`` ran once from a clean checkout of commit a807688 (the flow of R18) with
an empty build folder, beside the runs above: 16,805 s. The lane came out with the same
netlist and timing as R15 and SIGNOFF PASS, the top with SIGNOFF OPEN and every figure
that R18 recorded (record 22 of 22), and all own scripts passed except the flat timing,
as for R18.
