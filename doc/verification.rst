Hopen-UFR verification
======================

The design is checked against the specification (plan.rst and interface.rst) by a
self-checking top-level testbench, by unit tests of the harder units, by a block latency
test and a shift-mode test that look inside the lanes, and by the Python reference
model. The testbench was written from the specification, not from the RTL. The figures
below are from commit b0b43ad unless a line says otherwise.

Reference model
---------------

model/ufr_model.py computes each round two ways, along the hardware's path (Montgomery
products, the size-8 transforms, coset scaling, carry-save accumulators per lane and the
top's reduction) and by direct Lagrange interpolation on the 8-point group and
evaluation on the coset. It also models the decoder's protocol rules beat by beat.
``python3 tests/model/test_model.py`` runs 44 tests in about 3 s (at 4ffabdf), among them
the top's final reduction against x mod p and its quotient at every step of a/15 below
2^24. model/gen_cases.py
writes the vectors in tests/cases/, and a test regenerates them into a scratch folder
and compares.

Testbench runs
--------------

tb/ufr_tb.sv holds its own reference (weights by direct product, coset values by
Lagrange interpolation, the protocol rules) and checks every result word, ``res_last``,
the valid/ready rules, ``err_protocol`` at defined points and the reset windows. A
watchdog ends a run that stops making progress. signoff runs it under Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time
   * - ``workload``
     - All lanes at the full input rate, random data, several rounds, one of at least
       1,024 blocks. Prints ``FIGURE cycles_per_krow`` over a window of 5,868 rows that
       starts at the first stall after the lanes' backlog has filled.
     - 2.0 s
   * - ``idle``
     - A configured round with no rows for 4,000 cycles, then its rows, with a pause
       of 2,500 cycles in the middle of that 160-block round (DR-10)
     - 0.9 s
   * - ``two_lane``
     - Two lanes in the mask at the full rate
     - 0.4 s
   * - ``resets`` (two seeds)
     - Each reset alone in mid-traffic and both together, at the minimum length, swept
       over the phase of a transfer between the clocks, with a beat offered in the
       first cycle after each reset. Resets with lanes masked, then a round on all
       lanes (DR-3). A fabric reset while a finished round's words are held by
       ``res_ready`` (DR-12) and while a round still receives rows
     - 2.4 s and 2.1 s
   * - ``protocol``
     - Zero mask, a mask that names only lanes at or above ``LANES``, N = 0,
       N above 2^20, rows with no configuration, early and missing TLAST in a packet and
       in a round, a configuration beat mid-round (DR-5), unknown headers, the flag
       rule (DR-14), an abort with lanes holding partial blocks, weights and sums
       followed by rounds that disable and re-enable a lane (DR-11), and a 64-block
       round aborted at 16 consecutive rows by two kinds of beat (DR-16)
     - 3.7 s
   * - ``backpressure``
     - ``res_ready`` random and held low for long stretches
     - 0.9 s
   * - ``edges``
     - 0, p − 1, p and 2^31 − 1 in rows, challenges and g, g = 0, N = 1, N not a power
       of two, mask changes between rounds
     - 1.3 s
   * - ``cases``
     - The model's round vectors in tests/cases/rounds, beat by beat, against the
       bench's own reference
     - 0.3 s
   * - ``mixed`` (two seeds)
     - Random rounds, masks, stalls and stream pauses
     - 2.1 s and 2.3 s
   * - ``order``
     - The order and cycle of every result word under stalls, held words and resets
       at each word position (Result order below)
     - 1.3 s at a245d37

The 12 runs take about 12 s together at a245d37 (24 s for the first 11 at b0b43ad).
Every bench input changes 50 ps after its clock edge, since Verilator lets a flop behind
a kit clock gate take a value that the bench sets at the same edge.

Other tests
-----------

.. list-table::
   :header-rows: 1

   * - Test
     - Command
     - Result
   * - Block latency (DR-1, DR-9)
     - ``sh tests/latency/run.sh``
     - 138 cycles for the first block of a 2^20-block round, 133 in steady state
       (limit 144), and the steps 7 to 9 cycles to the farthest lane port, 103 to
       ring_push and 21 to the last term (RTL of c8cac04). A first block whose packet
       waited for the previous round's drain takes 143 cycles, printed and not judged,
       since the limit is without contention
   * - ``ufr_eq_gen`` over all 2^20 blocks (DR-2)
     - ``sh tests/units/run_eq_gen.sh``
     - every weight matches, worst 47 cycles from block dealt to weight, one block
       every 12 cycles. The multiplier's clock gate is open in every cycle that issues
       to it (its enable is a superset of the issue built from registers), open in
       7,807,461 of 12,597,977 cycles (RTL of 42d86e2)
   * - Scan shift through every chain (DR-6)
     - ``sh tests/chains/run.sh lane``, ``sh tests/chains/run.sh top``
     - every chain of the final netlists, lengths equal to the stitch reports and at
       most 2,000, no pattern bit wrong, no SRAM enabled in shift
   * - Scan chains in the placed lane
     - ``make lane-check``
     - each chain followed from ``scan_in[c]`` through buffers to ``scan_out[c]``: 4
       chains of 1,218 and 1,219 flops, all 4,874 flops on a chain, none ending on a
       synchronizer's first stage
   * - SRAM enables in shift (DR-6)
     - ``sh tests/shift/run.sh``
     - no enable rises in 3,000 shift cycles from three random start states
   * - Lane front units
     - ``sh tests/units/run_front.sh``
     - multiplier over 151,542 products, 81 blocks against the model's ring words, 12
       of them with rows 4 to 7 arriving during the last stage of the block before
       (RV2-5). Buffer SRAM writes, reads plus handed-over words, and ring writes must
       each come to 12 a block, so an enable on an idle cycle fails
   * - Lane back units and the whole lane
     - ``sh tests/units/run_back.sh``
     - accumulators over 40,000 terms, evaluator over 85 blocks, lane over 64 blocks
       with exact drained sums. A last round drives random ``in_data`` and
       ``in_weight`` in every cycle without a transfer, with rows back to back and six
       weights in consecutive cycles, then random gaps (RV2-3). Each SRAM port's
       accesses come to 12 a block in three of the rounds, and no unit or SRAM clock
       runs in 30 idle cycles after each of them
   * - Top units
     - ``sh tests/units/run_top.sh``
     - decoder, stream input and FIFO with resets, reduction, row bus at 6, 7 and 8
       lanes
   * - Review cases and mutant states
     - ``sh tests/units/run_review.sh``
     - FIFO pointers under each reset with skewed synchronizers over all 544 pairs of
       write pointer and occupancy (DR-15); a lane 16 blocks ahead of its weights at
       6, 7 and 8 lanes (survivor 0); 1 to 10 complete blocks waiting in the ring
       (survivor 28)

Each of these tests was seen to fail on a bad input, a fault planted in a scratch copy
of the RTL or a corrupted expected value, and none of the bad inputs is in the
repository. The clock-gate check failed on a copy whose gate enable left out the weight
term, and the chain check on the routed lane of R12, whose chains were not stitched.

Scan chains
-----------

tests/chains/run.sh shifts through every chain of the lane netlist, or of the top netlist
with six copies of the lane netlist, with ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns. The resets and functional inputs take random values, since the shift
mode leaves them free. Zeros flush each chain, a one then marks it, and the first
change at ``scan_out`` gives its length. A random pattern at least 64 bits longer than
the chain must come out delayed by that length and inverted when the length is odd,
because each SDFH flop feeds the next from QN. The length must be at most 2,000 and equal
the stitch summary. At the top that is the top's segment plus the lane chain it enters.

The same run checks DR-6 at the SRAM pins. The SRAM models are wrapped so that every
edge with an enable high is logged, and the run fails if one falls in the shift, or if an
SRAM showed no access in the traffic that runs right up to the shift.

Verilator builds the bench, with the kit's combinational models and edge-triggered
models of the scan flop and clock gate. With the kit's flop models at zero delay the
top's chains came out short. The top builds the lane once for all six instances, which
takes about 3 minutes instead of over half an hour.

On the routed lane of R15 the four chains have 1,218, 1,219, 1,218 and 1,219 flops, all
equal to the stitch report, with no bit wrong and no SRAM enable in shift (1 min 49 s).
On the top after global route with that lane, the 24 core chains have 1,374 to 1,376
flops and the two fabric chains 1,110. We showed each failure on copies of the lane
netlist: a chain that skips one flop, a chain broken by an SI tied to its own QN, an
SRAM enable moved onto a scan flop, and a wrong length in the summary.

Mutants
-------

signoff's mutants check at the top passes both bars on the RTL of 42d86e2 (``signoff run
signoff/hopen_ufr.toml --only lock,design,bench,mutants,coverage``, 699 s at 4 jobs),
with 27 of 30 mutants caught over all modules and survivors 7, 23 and 27 there, and 17 of
20 in control logic, 2 others proved equivalent, with survivors 91, 104 and 110. None of
them changes anything at the ports. In CI at 235ce8d it stood at 27 of 30 and 18 of 20.
Survivor 0 of release 1.0's draw (commit 2777b4c, 26 of 30) is caught in ``edges``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Why the bench does not see it
   * - 7
     - the butterfly unit clock gate's test enable inverted
     - The gate is open in functional mode, which costs power only. The idle check of
       ``ufr_lane_tb`` fails with it
   * - 23
     - ``ufr_eval``'s unit clock enable stuck at 1
     - Power only. The idle check of ``ufr_lane_tb`` fails with it
   * - 27
     - ``ufr_eval``'s ready-block count bit 2 stuck at 0
     - Needs four complete blocks waiting in the ring, which never happens since the
       evaluator is faster than the butterfly. ``ufr_lane_backlog_tb`` fails with it
   * - 91 (control)
     - ``ufr_seq``'s all-lane hold at round start inverted
     - Keeps lanes enabled longer, power only as far as the ports show
   * - 104 (control)
     - ``ufr_eval``'s ring read enable stuck at 1 in every running phase
     - Extra reads whose data nothing uses. The SRAM access count of ``ufr_lane_tb``
       fails with it
   * - 110 (control)
     - ``ufr_lane_in``'s read block pointer stepping at word 11 without a fetch
     - Needs a gap between a block's eleventh and twelfth word fetch, which cannot
       occur. Word 11 needs the same row as word 3, and reads follow the writes in
       address order, taking the word being written from the write data

The lane and backlog tests of the table were each run with the mutant applied by hand
to a copy of the RTL, as were the unit tests that reach survivor 0 of release 1.0 (a
station's weight credit bit inverted, which needs a lane 16 blocks ahead of its
weights, run_review.sh). Between commits c78b595 and 2777b4c the check stood at 25 of 30
over all modules: a count bit of ``ufr_core_reset`` flipped while the sequence
restarted, which the step from REQUEST to RESET always cleared. A mutant that forced the
block count check true survived once, since every oversize count in the bench also
broke the packet in another way. The protocol run now sends counts of 2^20 + 1 and
2^21 + 1 as three-beat packets followed by rows, and catches it.

At the lane level (signoff/ufr_lane.toml, mutants drawn from the lane's RTL and caught by
the top's bench) the check passes in 264 s on the RTL of 42d86e2, with 28 of 30 caught
over all modules and 20 of 20 in control logic, as on b0a97c1
(records/r31_rtl_registers.rst). Two mutants survive.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Why the bench does not see it
   * - 3
     - ``ufr_eval``'s ring occupancy bit 2 inverted
     - The ring never holds four blocks, since the evaluator is faster than the
       butterfly. ``ufr_lane_backlog_tb`` fails with it
   * - 9
     - ``ufr_lane_in``'s read request on whenever the next word is in the SRAM
     - Extra buffer SRAM reads whose data nothing uses. The SRAM access counts of
       ``ufr_bfly_tb`` and ``ufr_lane_tb`` fail with it

The same check on a245d37 (release 1.1's RTL) caught 28 of 30 and 19 of 20, with these
two and a condition of the scale-table build sequence inverted, which let
``scale_ready`` rise one product before the last entry was written. The draw on b0a97c1
does not hold that condition, which now ends the build on the seventh entry, and its
mutant would survive for the same reason: even with rows at one a cycle from the
fourth cycle after ``cfg_start``, the butterfly's first scaling operation comes about 46
cycles after ``cfg_start``, 15 cycles after the table is complete.

Coverage
--------

signoff's coverage check on the top's bench gives 99.63% of lines (1,070 of 1,074) and
99.03% of branches (407 of 411) of the RTL on 42d86e2 (limit 90% each), as in CI at
235ce8d, and 100% of both on the lane's RTL (478 lines and 176 branches). The lines
not reached are four of ``ufr_core_reset``'s, and the branches three of
``ufr_core_reset`` and ``ufr_seq`` and the wrap of the final reduction's remainder
(``ufr_reduce``, the addition of p), which the bench's sums did not reach. The
``ufr_reduce`` unit bench reaches it with sums of k·p + p − 1 and with a round's bound.

Result order
------------

The result words leave in bit-reversed point order, at the cycles that interface.rst
gives (Result words). Every run of the bench checks them.

- Every round's expected words follow j = 0, 4, 2, 6, 1, 5, 3, 7, with ``res_last`` on
  the eighth only.
- In every run, each word must be valid exactly at the later of F plus its row of the
  table and the cycle after the previous word leaves, under any ``res_ready`` pattern.
  F is taken as known where the output register was empty in the cycle before the
  first word. Where the previous round's last word hides it, only the bounds are
  checked, and during a core reset the timing is not checked.
- ``order`` takes 12 one-block rounds on lane 0 with the first word 151 to 154 core
  edges after the last row is accepted. That window was measured on the release 1.0
  RTL over 1,200 rounds at random clock phases (151: 41, 152: 302, 153: 773, 154: 84
  rounds), and the bit-reversed read gives the same spread over 400 rounds. It is a
  measured window, not a derived one.
- ``order`` also holds ``res_ready`` low for 1, 2 and 5 cycles from the first cycle of
  each of the eight words, with every word stalled and with random stalls. It holds a
  word at each position k while the next round's rows follow (for k = 7 the next round
  must drain behind the held word and its eight words leave right after it, for k < 7
  the drain must wait for the buffer). It resets the core, and separately the fabric,
  at each of the eight positions, with words flowing and with a word held, and then
  checks an exactly timed next round.
- The unit bench of ``ufr_reduce`` checks the exact cycle of every word against
  F = d + C + 5 at 6, 7 and 8 lanes, stalls of 1 to 3 cycles at each position, a drain
  behind a held word at each position and a reset while each word is held. On the
  release 1.0 RTL all 103 rounds at each lane count had their first word in that cycle.

The bench fails in all 12 runs on the release 1.0 RTL (``round 1 word 1 (point 4):
valid from F+1, expected F+4``) and on an RTL that only rewires the read index
(``round 2 word 1 (point 4): res_data 02676472 ... expected 17be30fb``, the previous
round's value). ``order`` also caught five other faulty ``ufr_reduce`` variants written
for the purpose (a free buffer that ignores ``held``, ``>=`` in the written test, a
load that waits for ``res_ready`` with the register empty, an unreset ``read_index``,
a drain that waits for the held last word).

Misses and open items
---------------------

- Throughput. The workload run gives 1,999 cycles per 1,000 rows at 6 lanes, against the
  specification's limit of 2,000 (2 cycles a row at 6 lanes). Private runs at 7 and 8
  lanes gave 1,710 and 1,499.
- Four-state simulation (tests/fourstate, Icarus). From an all-unknown start no control
  output is unknown after the minimum reset, on the RTL and on the top's synthesized
  netlist with the lane's final netlist (commit 2777b4c, 6,990 samples, 8 result words).
  The netlist run had found two faults first: the core reset sequence's state had no
  reset (fixed in 7f2ed7f), and the fabric side's acknowledge followed the unknown core
  request (fixed in 2777b4c).
- The bench on both levels' synthesized and final netlists passed in signoff's gatesim
  check (R15, R18). The four-state test passes on the top's final netlist with the
  lane's (R18 with R15).
- The scan shift simulation passes on the final netlists of both levels (R15, R18).
- Flat timing (scripts/flat_timing.tcl on both final netlists with each level's SPEF)
  counts the top's port budgets from the register that the top's own sign-off picks,
  the one nearest the mean arrival over the top's own registers. On R19's netlists it
  read that register's arrival equal to the top's sign-off within 0.1 ps at every
  corner, and hold +0.1 / +5.5 / +0.5 ps at SS / TT / FF in func. Counted from the mean
  over the lanes' registers as well, the same run had read −8.5 ps at FF on
  ``res_ready``. The script also fails where the core clock's arrivals at the top's
  own registers spread by more than 50 ps at SS, and tests/flat/run.sh shows each of
  its checks failing once on a small case.
  On the signed-off netlists of R15 and R21 it passes in func and shift at SS, TT and
  FF, with setup at least +16.5 ps and hold at least +3.1 ps (at FF, on a top path
  into ``u_eq_gen``), ``lane_en`` +193.1 ps at SS, and the top's registers spread over
  47.3 ps at SS.
