R31: lane registers and multiplexers for release 2.0
====================================================

Release 2.0 needs the lane's synthesized cells to fall by about 14%, from 4,881.5 um²
to about 4,180 um², since the outline is sized from them at 56%. The 4,874 scan flops
were 1,777 um² of that, and neither cell choice nor mapping moves them, so we went
through the lane RTL for register bits beyond what the arithmetic needs, multiplexers
that can share their select logic and duplicated pipeline registers. No pipeline stage
was added or removed (design review DR-28), and no function was cut.

Every change was checked before synthesis on the locked bench and on the lane's unit
tests, and then synthesized with ``make lane-synth``. All figures are from the build
folder of its own (build/checks and build/flow/ufr_lane), starting from a245d37.

- ``signoff run signoff/ufr_lane.toml --only lock,design,bench``: all twelve runs pass,
  and each run's round, row, word and core cycle counts were compared line by line
  with a245d37's (workload 18,529 cycles and ``cycles_per_krow`` 1999, order 27,103
  cycles with the first word 152 to 153 edges after the last row, mixed 26,917 and
  23,297, protocol 33,272). They were identical after every commit below.
- tests/units/run_front.sh, run_back.sh and run_review.sh, and tests/latency/run.sh:
  pass after every commit, with the block latency at 138 cycles (first of a round), 133
  (steady state) and 143 (held), 102 cycles from the last row to ``ring_push`` and a
  block every 96 cycles.

Candidates
----------

Register bits are counted in the synthesized netlist of a245d37, at 0.3645 um² each.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Registers (bits)
     - Flop saving (um²)
     - Cycle risk
     - Specification
     - Outcome
   * - Accumulator entries to 51 bits: a point's sum is below 2^20 · p < 2^51, since
       every term is canonical
     - ``u_acc.g_entry`` 888 to 808, drain register 56 to 51
     - 31.0
     - none
     - plan (number representation), interface (``acc_data`` bits 55 to 51 tied to 0),
       allow entry
     - taken, 34b6cb2
   * - Carry word's constant low bit
     - already removed by synthesis (888 = 8 × 111)
     - 0
     -
     -
     - nothing to take
   * - One scale table: column C takes plain twiddles on the first multiplication of
       each value's path, so all coefficients but c_0 carry R^−1 and share (g^k/8)·R
     - ``u_eval.g_scale`` 434 to 217, build state 3 to 2
     - 79.5
     - table built in 31 cycles instead of 32, long before the first scaling
     - plan (number representation, transform, scale table), model
     - taken, 2a1e709
   * - Result register of the butterfly: results go from the product register to the
       working registers and the ring, ``ring_push`` keeps its cycle through one flop
     - ``u_bfly.ext_wdata`` 62, write controls 19, 1 added
     - 29.2
     - none, ``ring_push`` unchanged
     - plan (butterfly unit)
     - taken, c23b94e
   * - Operand read multiplexers over the 24 working registers: a pair's positions
       differ in one bit, so each operand comes from a 4:1 multiplexer over one parity
       class and a swap
     - read positions 6 to 5
     - 0.4, and two 24:1 multiplexers of 31 bits become 12:1
     - none
     - none
     - taken, e1faa5c
   * - Lane input register of ``in_data``: the staging is the input register, its free
       slot loads the port while ``in_ready`` is high
     - ``u_ctl.row_data`` 93
     - 33.9
     - none
     - plan (staging)
     - taken, c6ddfb3
   * - Input register of ``in_weight``: the weight queue is the input register
     - ``u_ctl.weight`` 31
     - 11.3
     - none
     - plan (weight queue)
     - taken, 8d06c62
   * - Write-back multiplexers of the working registers, by parity class as on the read
       side
     - none (744 bits of 2:1 multiplexer become a 62-bit swap)
     - 0
     - none
     - none
     - taken, 4ccad5c
   * - Operation tag through the butterfly's multiplier: products leave in issue order,
       so a second program counter names them
     - 32 tag bits to an 8-bit counter
     - 8.7
     - none
     - none
     - taken, 1c8d15a
   * - g and g·R in one register: only the first two products of the build read g
     - ``u_ctl.coset`` and ``u_eval.coset_mont`` 62 to 31
     - 11.3
     - none
     - plan (scale table)
     - taken, b0a97c1
   * - Weight queue and lane capacity from 16 blocks to 8 or 12 (``MAX_HELD``)
     - ``u_eval.g_weight`` 496 to 248 or 372
     - 90.4 or 45.2
     - the mixed run (seed 10) takes 27,065 cycles at 8 and 27,077 at 12 against
       26,917, and the workload window opens at row 1,780 or 2,404 instead of 3,028
     - plan and interface (16 blocks)
     - rejected
   * - A shorter queue with 16 blocks held
     - none
     - 0
     - every held block can have its weight queued, and ``in_weight`` has no ready
     -
     - rejected
   * - Weights in the spare words of the ring (120 to 127) or the buffer slots
     - up to 496
     - up to 181
     - up to six weights, two cycles apart, can arrive while the ring's write port is
       busy for a block's twelve writes, and a late weight's start would come later
     - plan and interface
     - rejected
   * - Staging of fewer than 8 rows
     - ``u_in.staged`` 744
     - none
     - a row slot is free only once the column C word that reads it is written, and
       writes can wait 12 cycles behind butterfly reads, so all eight rows are live
     -
     - rejected
   * - Write data register ``port_wdata`` against ``bypass_word``: take the SRAM's data
       from the staging in the port cycle
     - 62, 4 added
     - 21.1
     - none
     - none
     - rejected: ``ufr_lane_in`` alone grew from 505.6 to 515.1 um², since the 12:1
       write multiplexer then drives the SRAM data pins and maps for their load
   * - ``op_first``/``op_second`` against the multiplier's operand register: operands
       go from the read multiplexers into the multiplier, ``ring_push`` delayed by one
       more flop
     - 70, 1 added
     - 25.5
     - none
     - none
     - rejected: the lane grew from 4,546.2 to 4,584.5 um², since the modular
       subtraction joins the read path (770 ps to the operand register, 83 ps of
       slack at the ideal clock) and the mapping pays for it
   * - The evaluator's C register to its high half: each C word is read in the cycle
       of its low point's subtraction
     - ``u_eval.c_word`` 62 to 31
     - 11.3
     - none
     - none
     - rejected: the lane fell by only 8.0 um², and the ring's read data then enter
       the subtraction into the multiplier (718 ps against 577 ps, 133 ps of slack at
       the ideal clock)
   * - The evaluator multiplier's tag as two counters, one for the build and one for
       the block's sixteen products, which leave in a fixed order
     - 20 tag bits to 7 counter bits
     - 4.7
     - none
     - none
     - rejected: the lane grew from 4,484.5 to 4,506.3 um², since the build's entry
       number and the point now share one select ahead of the C subtraction
   * - Accumulators with a binary upper part
     - about 160
     - about 58
     - none
     - breaks "carry-save until the final reduction" of the requirements
     - rejected
   * - State that nothing reads
     - none: every flop's output in the netlist of a245d37 has a load besides its own
       scan input
     - 0
     -
     -
     - nothing to take

The two parity changes rest on one fact of the transform: the positions of a butterfly
pair differ in exactly one bit, so one of them has even and the other odd parity (0 3
5 6 against 1 2 4 7). A scaling step has one position, and only its first operand and
one result are used.

Synthesis
---------

``make lane-synth`` after each commit (reports/synth_stat.txt and synth_cells.txt in
build/flow/ufr_lane). Cells count the three macros, as synth_cells.txt does. The area
is the standard cells and clock gates without the macros.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - Flops
     - Area (um²)
     - Change (um²)
   * - a245d37
     - release 1.1 RTL
     - 38,014
     - 4,874
     - 4,881.5
     -
   * - 34b6cb2
     - accumulators 51 bits
     - 37,958
     - 4,789
     - 4,856.7
     - −24.8
   * - 2a1e709
     - one scale table
     - 37,032
     - 4,571
     - 4,712.7
     - −144.0
   * - c23b94e
     - no result register
     - 37,039
     - 4,491
     - 4,709.0
     - −3.7
   * - e1faa5c
     - parity read
     - 35,887
     - 4,490
     - 4,599.3
     - −109.7
   * - c6ddfb3
     - no row input register
     - 35,675
     - 4,397
     - 4,565.8
     - −33.5
   * - 8d06c62
     - no weight input register
     - 35,608
     - 4,366
     - 4,546.2
     - −19.6
   * - 4ccad5c
     - parity write-back
     - 35,371
     - 4,366
     - 4,528.5
     - −17.7
   * - 1c8d15a
     - products named by a counter
     - 35,028
     - 4,342
     - 4,494.1
     - −34.4
   * - b0a97c1
     - one coset register
     - 35,018
     - 4,311
     - 4,484.5
     - −9.6

The lane lost 397.0 um² (8.1%): 563 flops (205.2 um²), 8 clock gates and 189.7 um² of
logic and buffers. The delay mapping moves by some um² on any edit, so small changes
are measured against that spread. A neutral edit of 2a1e709 gave 4,709.0 instead of
4,712.7 um², and c23b94e, which the lane total barely shows, saved 26.0 um² in
``ufr_bfly`` synthesized alone (1,986.3 to 1,960.3 um²). Removing ``result_pair`` from
the butterfly's write enables, which a scaling step makes redundant (the mutant check
proves it equivalent), gave 4,494.2 um² instead of 4,484.5, so it was left in.

The 4,180 um² budget needs another 304.5 um², 6.8% of the lane as it now stands, from
cell choice and mapping. The plan's floorplan derivation (4,881.5 um², 38,014 cells)
and its scan chain lengths (1,218 or 1,219 flops a chain, from 4,874 flops) still give
release 1.1's figures.

Timing at synthesis
-------------------

These are estimates from OpenSTA on the synthesized netlists, with ideal clocks, no
wires, the SS libraries and a 5% late derate. The worst setup slack is in the
butterfly multiplier's carry-save tree in both netlists, +123.0 ps on a245d37 and
+113.3 ps on b0a97c1, with the multiplier's RTL unchanged. The new paths:

.. list-table::
   :header-rows: 1

   * - Path
     - a245d37
     - b0a97c1
   * - Butterfly product to its result (the result register, then the working
       registers and the ring's write data)
     - 610 ps to ``ext_wdata``
     - 671 ps to the working registers, 649 ps to the ring (+183 ps, 50 ps setup)
   * - ``in_data`` to the staging (300 ps outside)
     - 300 ps to ``row_data``
     - 300 ps to the staging (+555 ps)
   * - Weight queue gate enables
     - from ``weight_valid``, a register
     - 586 ps (+236 ps)

Bench, mutants and coverage
---------------------------

``signoff run signoff/ufr_lane.toml --only lock,design,bench,mutants,coverage --out
build/checks/lane_full -j 4`` on b0a97c1, and the same on an export of a245d37
(``git archive``, under build/base_src)::

    b0a97c1  PASS  mutants   28 of 30 caught (2 others proved equivalent), 207 s
                             control 20 of 20 caught (1 other proved equivalent)
             PASS  coverage  lines 100 %, 478 of 478; branches 100 %, 176 of 176
    a245d37  PASS  mutants   28 of 30 caught (2 others proved equivalent), 238 s
                             control 19 of 20 caught (1 other proved equivalent)
             PASS  coverage  lines 100 %, 476 of 476; branches 100 %, 165 of 165

Both survivors of b0a97c1 are a245d37's too (``ufr_eval``'s ring occupancy bit 2
inverted, ``ufr_lane_in``'s read request stuck on), see doc/verification.rst. The lock
check had no lock folder to compare with in this build (N/A). tests/fourstate/run.sh
on the RTL passes (0 unknown samples of 6,990).

Not checked
-----------

- Gate-level simulation, equivalence, scan shift and chains, the four-state test on
  netlists, and every layout and timing check: no flow stage past synthesis was run.
- The top level. Its RTL and bench are unchanged, and the lanes' RTL in it passed the
  same bench, but ``signoff/hopen_ufr.toml`` was not run. ``acc_data[55:51]`` are now
  tied cells in the lane, which the lane's timing views will show as outputs without
  arcs, and the top's constrained check on them is untested.
- Hold on the ports. ``in_data`` and ``in_weight`` now go to flops behind their own
  clock gates instead of flops on the lane clock, whose later clock may need more hold
  buffers on those ports.
- The weight queue depth was tried only at 8 and 12 blocks.
