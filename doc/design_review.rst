Hopen-UFR design review
=======================

The plan was reviewed before any design work from the requirements and the plan
alone. The review worked concrete cases through it and reported only faults it could
show. A second reading of the plan later added DR-10 to DR-14, and a review of the
changed plan (one evaluator multiplier, eight-row staging, block admission, the abort
through ``cfg_start`` and six lanes), again from the requirements and the plan alone,
added DR-15 to DR-19. Each
row gives the failing case, its severity, the fix and the test or run that covers it.
The status column says whether that test or run exists and passes at the commit named
in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - In a round of 2^20 blocks, block 0's weight needs 20 chained products. With the
       weight on the row bus, block 0 reached the accumulators 158 to 238 cycles after
       its last row.
     - The weight goes to its lane on its own valid into a weight queue and is needed
       only when the evaluator starts the block. The challenge chain runs as the
       challenges arrive, highest index first.
     - Latency test (``tests/latency``), first block of a round configured for 2^20
       blocks and of a 32-block round.
   * - DR-2
     - high
     - With 300 ps multiplier stages, L = 6 to 7, a weight by chained prefix products
       costs 12 to 14 cycles against 12 available.
     - Three multiplier stages of about 650 ps (L = 4). A 16-entry low table times a
       high product computed ahead, so a weight is one product.
     - ``ufr_eq_gen`` unit test over all 2^20 blocks (``tests/units``), and the
       workload run's throughput figure.
   * - DR-3
     - high
     - A lane whose root gate is closed during the core reset never sees it, and adds
       stale state to its first round.
     - The spine station holds ``lane_en`` high during the core reset and eight cycles
       after it, within the minimum reset length.
     - Bench run ``resets``: reset with lanes masked from a random start, then a round
       on all lanes.
   * - DR-4
     - high
     - The stream port accepted beats for up to three fabric cycles after a core reset
       started, and lost them.
     - ``s_axis_tready`` is gated by the fabric side's synchronized reset. The core
       reset crosses as a request and acknowledge, and the core logic is reset only
       after the fabric side has dropped ``s_axis_tready``.
     - Bench run ``resets``: each reset alone at each phase of a transfer, with a beat
       in the first cycle after the reset ends.
   * - DR-5
     - high
     - A round missing its TLAST held the next packet forever. At 6 lanes a mask of
       0xC0 passed the zero check and named no lane.
     - A configuration beat before the round's last row aborts the round. The mask is
       cut to ``LANES`` bits before it is checked and counted.
     - Bench run ``protocol``, both cases, each followed by a valid round.
   * - DR-6
     - medium
     - One lane scan chain would exceed 2,000 flops, and shift enabled the SRAMs on
       about half the cycles.
     - Four lane chains. The SRAM wrappers hold the enables low while ``scan_en`` is
       high.
     - Shift test (``tests/shift``), and the CI floorplan and scan check, which follows
       every chain of the placed lane (4 chains of 1,218 and 1,219 flops). The scan
       shift simulation through every chain is in tests/chains.
   * - DR-7
     - medium
     - The sizing rule could pick 7 lanes, which the floorplan did not define, and a
       count from synthesis misses the hold buffers.
     - Rows of 4 and 4, 4 and 3, or 3 and 3. ``LANES`` is set from the synthesis count
       and the growth at the first lane placement.
     - The sizing record in runs/.
   * - DR-8
     - medium
     - With only the lanes gated, 87% of flops are behind a gate at 6 lanes.
     - FIFO entries, configuration, challenge, weight-table and station registers are
       behind ``ufr_clock_gate``.
     - scripts/gating_share.tcl: 98.45% on the placed databases at 6 lanes (R08),
       100% in the routed lane of R15 and 97.50% over the unit on the final top of
       R18.
   * - DR-9
     - medium
     - The latency table left out two row bus stations and the single-port write of 12
       words, 137 cycles against 128.
     - The table is corrected and each step is held to it.
     - Latency test, block in steady state with its lane idle.
   * - DR-10
     - high
     - At the full stream rate a lane's backlog grows by one block every 1,056 cycles.
       Each waiting block needs its weight stored, but the weight queue was small and
       had no backpressure, so a weight was lost after about 6,000 rows.
     - A weight is released only after its block's first row has been dealt. The lane
       takes a new block's first row only while fewer than 16 of its blocks wait for
       their weights, and its queue has 16 entries.
     - Bench runs ``workload`` (a round of 1,024 blocks at the full rate) and ``idle``
       (a pause of 2,500 cycles in a 160-block round).
   * - DR-11
     - high
     - An aborted round left staged rows, blocks, weights and sums in the lanes. The
       next round's rows completed the old block, and a lane disabled by the new mask
       kept its state for a later round.
     - ``cfg_start`` clears all round state in a lane. The sequencer sends it to every
       lane, enabled or not, with ``lane_en`` high, before each round.
     - Bench run ``protocol``: abort with lanes holding state, then rounds that disable
       and re-enable a lane.
   * - DR-12
     - medium
     - A fabric reset during the result words could be read as aborting the round and
       cut the packet after three words.
     - A fabric reset aborts only a round whose last row has not reached the decoder. A
       round with all its rows received delivers its eight words.
     - Bench run ``resets``: fabric reset while results are held by ``res_ready``.
   * - DR-13
     - medium
     - The top's IR-drop analysis has each lane as an abstract with no power, so the top
       grid is checked without about 90% of the current.
     - Each lane's full-load power (its cells in the sustained run plus 10 mW of SRAM)
       is applied at its M6 supply pins in the top analysis, and the check fails if a
       lane draws nothing.
     - signoff's ir check at the top, which adds each lane's own sign-off power at
       its pins: 4.88% on VDD and 5.43% on VSS against 1.7% (R18, pending).
   * - DR-14
     - medium
     - The packet that aborted a round also cleared the error it raised, so the flag
       could clear within tens of cycles of a lost round.
     - A packet clears ``err_protocol`` only if no error occurred since its own
       ``BLOCK_COUNT`` beat, that beat's abort included.
     - Bench run ``protocol``.

   * - DR-15
     - medium
     - A fabric reset moves the FIFO write pointer while the core side keeps reading.
       If the core sees the pointer bits and the flush request one cycle apart, it
       reads stale entries, or copies a transitional Gray value and sees a full FIFO.
     - The fabric side holds its request until it sees the core side's flush
       acknowledge, and zeroes its write pointer only under the flush. The core side
       copies the synchronized pointer and ends its flush two cycles after the request.
     - ``tests/units/ufr_front_reset_tb.sv`` with a synchronizer model that delays each
       bit by two or three cycles at random, over all 544 pairs of write pointer and
       occupancy for each reset.
   * - DR-16
     - medium
     - An abort just after the weight generator issues a product could leave that
       weight on the weight path, where the next round's lane takes it for its first
       block.
     - An abort and every packet start reset the generator's multiplier pipeline and
       flush the row bus, and a lane's ``cfg_start`` clears its weight queue.
     - Bench run ``protocol``: a 64-block round aborted at 16 consecutive rows, by a
       ``BLOCK_COUNT`` and by a ``COSET`` beat, each followed by a checked round.
   * - DR-17
     - medium
     - At 6 lanes two active lanes carry a third of the full row rate, so the 40%
       two-lane target allows at most about 10% of full-load power that does not scale
       with the rate, tighter than the 15% idle target.
     - Power budget: the part of full-load cell power that does not scale with the row
       rate stays at or under about 9% at 6 lanes, by the unit, SRAM and station gates.
     - scripts/power_ratios.py (doc/power.rst): idle 10.46% and two lanes 35.31% of
       full-load cell power on the final netlists of R15 and R18.
   * - DR-18
     - low
     - The latency table still booked two evaluator multipliers and four stations, and
       a packet held behind the previous round's drain adds cycles to its first block.
     - The table is redone for 6 lanes with measured figures. The limit is stated
       without contention, and rows queued behind a held packet are outside it.
     - Latency test, which also prints the held case, 143 cycles at the RTL of
       the landing.
   * - DR-19
     - low
     - The documents gave different edge counts for the reset responses, and neither
       allowed for the pin falling inside the first synchronizer flop's setup window.
     - interface.rst gives ``s_axis_tready`` low from the third fabric edge and
       ``res_valid`` low from the fourth core edge after the pin falls.
     - Bench run ``resets``, which checks both windows.

The review also checked and found to hold the Montgomery arithmetic and the R^−1
cancellation, the 56-bit carry-save widths, the transform's dependency distance, the
SRAM access rates, 1.5 cycles a row at 8 lanes, the lane area at 56%, the SRAM
clock-to-output time, the accumulate step of about 350 ps, the port budgets, the
``lane_en`` setup slack of about 440 ps and the static IR split.

Findings from the first full pass
---------------------------------

Reading the records, reports and pictures of the top's second pass (R19) gave six more
findings. Each has the run or test that shows it closed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - RV-1
     - The core clock reached the top's registers after about 730 ps at SS, with
       115.2 ps of skew over them and 919 delay buffers. Before balancing, the
       multiplier's gated branch in ``ufr_eq_gen`` (307 registers behind one gate)
       reached its registers 120 ps after any other group and spread them over 88 ps,
       and every other group was delayed to meet it. Split buffers that deepened single
       nets of a group spread some groups by up to 65 ps.
     - The large gate hangs on a tap of its own and its registers are cut into
       clusters of at most 40, each balanced as a group. A long tree net gets a clone
       of its driver instead of a buffer for each half. Groups are delayed to a target
       fixed in the first round, then every leaf net to the 90th percentile of the leaf
       means (commit 3a86c66).
     - R20: spread over the top's core registers at SS 40.7 ps at the tree stage,
       43.9 ps at global route and 48.5 ps (midway arrivals, 51.9 ps late) on the
       final top, against 115.2 ps in R19; 626 delay buffers against 919; flat timing's
       spread check (scripts/flat_timing.tcl, limit 50 ps). Sign-off's clock skew 48.5 ps.
       R21 on the same tree: 47.3 ps, flat spread 47.3 ps (50.6 ps late).
   * - RV-2
     - Four endpoints missed setup at SS by up to 6.8 ps. The worst ran from
       ``u_fifo.read_gray[4]`` through the Gray-to-binary decode into the select of the
       16-way, 129-bit read mux.
     - The FIFO keeps its read index in a register beside the Gray pointer (commit
       42db3c2, after freeze). The other paths were short of clock, not of logic.
     - R20: global route setup +9.0 ps at SS (R19 −33.3 ps); the routed top read
       −0.3 ps on one multiplier path, which the ECO stage closed; sign-off slack
       passes at every corner and mode. R21: setup +16.5 ps at SS, SIGNOFF PASS.
   * - RV-3
     - The last misses had no scripted way to close on the routed database. A trial
       repair round stopped at about 800 router markers after three passes.
     - Stage 5_2_eco (flow/hopen_ufr/eco.tcl) repairs the extracted routed top, keeps
       the wires of Vt swaps, reroutes only changed nets and fails on any marker left.
       The trial had missed pin swaps, added hold buffers that were not needed and
       re-placed every fill cell.
     - R20: one Vt swap took setup at SS from −0.3 to +12.5 ps with no wire touched.
       Its first run lost the swapped cell's four wires to repair_timing, which
       sign-off's parasitics check found; the stage now makes the swaps on the routed
       database and fails on any net without wires (shown failing on that database).
       R21: two Vt swaps, −6.0 to +16.5 ps. A repair that reroutes nets has not reached
       0 markers: held untouched wires routed clean in the router's view but left 11
       real markers against them (runs/records/r21_top_fourth_pass.rst).
   * - RV-4
     - Flat timing counted the top's port budgets from the mean arrival over the lanes'
       registers too, 8.9 ps earlier at FF than the top's own reference, and read
       −8.5 ps of hold on ``res_ready`` at FF and −3.9 ps on ``scan_in[24]`` in shift.
     - scripts/flat_timing.tcl takes the reference from the top's own registers, as the
       top's sign-off does, and reports clock insertion and spread (commit d574fac).
     - tests/flat/run.sh, which fails on a lane reference; on R19 the references equal
       the top's sign-off within 0.1 ps and hold is +0.1 / +5.5 / +0.5 ps. R20: setup
       and hold at least +2.2 ps in func and shift at SS, TT and FF, ``lane_en``
       +185.5 ps; PASS. R21: at least +3.1 ps, ``lane_en`` +193.1 ps; PASS.
   * - RV-5
     - The lane's views were written with the SDC's driving cell on the data inputs,
       so the fast view asked 2.2 ps less hold at ``in_data[37]`` than flat timing.
     - flow/ufr_lane/views.tcl writes each view from a copy of the SDC without
       ``set_driving_cell`` (commit dc95c95).
     - The lane's whole sign-off, repeated on the unchanged R15 layout: SIGNOFF PASS,
       29 checks. The top of R20 is built on these views.
   * - RV-6
     - Flat timing read hold inside a lane up to 7.6 ps worse than the lane alone, and
       the lane's own hold margin at FF decides whether flat timing passes.
     - The lane keeps at least 5 ps of hold at FF in func and shift.
     - The lane's sign-off: hold +8.6 ps at FF in func and shift (R15, run again on
       the RTL of dc95c95). Flat timing of R20 on the R15 lane: hold +2.2 ps at FF,
       on a top path; of R21, +3.1 ps at FF, again on a top path.

Release 1.1
-----------

Release 1.1 sends the result words in bit-reversed point order and is made as a
functional ECO on the routed release 1.0 top (interface.rst, Result words). A review of
the change's plan in the same way, from the requirements, the plan and the released
project, found DR-20 to DR-24 in how the ECO was to be made.
Reading the release 1.0 records and scripts gave RV-7 to RV-11, and working the change
through the output buffer gave EC-1 to EC-7; the first hand-off of the ECO'd top gave
EC-8.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - high
     - R22's ``make signoff`` took 21,004 s in series, and a fresh router session on the
       routed top reroutes every net (131 to 150 minutes on 8 threads), which brings
       ``make signoff`` to about 8.2 hours.
     - The ECO's route holds every untouched wire and routes only the patch. The
       frozen flow keeps its thread counts, so that the ECO starts from release 1.0's
       databases, and the ECO'd top's sign-off takes the place of the 1.0 top's.
     - R23: the ECO stages took about 24 minutes at 4 threads, 13.4 of them in the
       route's two rounds (runs/records/r23_eco1_trial.rst). R25 signs off the ECO'd
       top in ``make signoff`` (runs/records/r24_release11_signoff.rst). R27 builds
       and signs off release 1.1 from an empty build folder in about 4.3 hours
       (runs/records/r27_release11_build.rst).
   * - DR-21
     - high
     - A full reroute changes nearly every signal net, and fill and repair add and
       resize cells, so [frozen] figures set from the patch alone fail.
     - The held-wire route is proven first (RV-9), and the [frozen] bounds are set from
       that trial, fill and neighbouring nets included.
     - R23's frozen figures (56 cells added, 37 removed, 1 resized, 0 moved, 160 nets
       rerouted) were the bounds of R24 and R25. Since EC-8's fix the bounds are R26's
       trial figures (57 added, 37 removed, 1 resized, 0 moved, 161 nets rerouted), and
       the check and its goals pass in R26's sign-off.
   * - DR-22
     - medium
     - A resize or delay cell added after routing leaves pins without wires, and a moved
       cell breaks the kept placement.
     - The patch is placed and repaired before the route. After the route only
       same-footprint Vt swaps are made, on the routed database, and the stage fails on
       a net without wires.
     - The ECO's swap and apply stages at ee7f950, sign-off's routing and lvs
       checks. R23: the routed patch read +16.5 ps of setup and +3.1 ps of hold as
       extracted, so no swap was made, and every signal net had wires.
   * - DR-23
     - medium
     - The unchanged, signed-off top already shows about 680 false markers at the
       router's tile edges in a fresh router session, so "0 markers in a fresh session"
       cannot pass.
     - The ECO'd top is judged by sign-off's routing check and the DRC deck. The
       project writes no marker check of its own.
     - RV-8 below, and sign-off's routing and drc checks on the ECO'd top.
   * - DR-24
     - medium
     - CI was at 1,156 to 1,213 s, and a second top bench with coverage and 50 mutants
       adds minutes in series.
     - CI runs the release 1.0 bench without mutants and coverage, and mutants and
       coverage on the patched bench only, in a group of its own beside the others.
     - CI at commit 0ca7ad8: 15 of 15 steps in 646 s (717 s at 8db1d7c, 1,213 s at
       70d9808).
   * - RV-7
     - low
     - The README named release 1.0 as "the commit tagged v1.0", but only main is kept
       and the repository holds no tag.
     - The README's release section names each release by its commit, one row a
       release: 1.0 is 89e8af8 with the RTL and flow of 7b81179.
     - README, Release.
   * - RV-8
     - low
     - A fresh router session on the routed top reports about 680 markers that
       sign-off's routing check and DRC do not find, and the README gave their cause as
       not settled.
     - None in the design. The markers lie on the router's tile seams, and sign-off's
       routing check keeps only what every one of its tilings reports. The README's
       Open item is removed.
     - R23 record: a default ``drt::check_drc`` on the release top reports 549 markers,
       all within 32 nm of a tile line of the grid that reported them and none in more
       than one tiling; sign-off's routing check finds none.
   * - RV-9
     - high
     - The ECO path that places cells and reroutes nets had never been proven. Holding
       untouched wires as special nets routed a trial to 0 router markers, but a fresh
       check then found 11 real markers against held wires.
     - Held wires are written as special wires of shape STRIPE, whose corner spacing
       the router checks. Held nets within 0.032 um of a pin or obstruction of a cell
       on the route nets, and those over every via position of a route pin, are
       released and routed, and a held net that a router marker names at the end is
       routed again in a second round from the same start.
     - Two trial patches on copies of the release database, with sign-off's routing
       and DRC checks passing and no changed wire outside the routed and released
       nets. R23: 0 router markers after two rounds and sign-off's routing check PASS.
   * - RV-10
     - medium
     - With an ECO stage, ``make signoff`` must still finish inside one session with
       time to land.
     - The ECO runs in ``make signoff``'s second group, after the top's build and beside
       the lane's sign-off. A clean run is R22's build (17,552 s) plus the ECO (about
       1,450 s), the ECO'd top's sign-off and flat timing, about 6.2 hours.
     - R27, from an empty build folder: the release 1.0 build took 11,213 s (the top's
       route 101 minutes on 8 threads) and ``make signoff`` then 4,210 s with the ECO's
       21 minutes beside the lane's sign-off, about 4.3 hours in all. Its databases are
       byte-identical to R22's and R26's (runs/records/r27_release11_build.rst).
   * - RV-11
     - medium
     - CI time (DR-24).
     - As DR-24.
     - As DR-24.
   * - EC-1
     - high
     - The second word in the new order is entry 4, which is written fifth. A read index
       rewired alone sends entry 4 while it still holds the previous round's value.
     - A word is taken only once its entry has been written. Entries are written in
       index order, so the entry to send holds this round's value once the count held
       plus the count already sent exceeds its index.
     - The patched bench checks the order and each word's cycle in every run, and fails
       on the release 1.0 RTL and on an RTL that only rewires the read index
       (verification.rst, Release 1.1 bench).
   * - EC-2
     - medium
     - With words held back, the output buffer is freed three cycles later, and the
       next round's drain could overwrite entries not yet sent.
     - The next round's drain still waits for a free buffer (``buffer_free``: no entry
       held and the reduction empty), so an entry is written only once its previous
       word has gone to the output register.
     - Bench run ``order``: a word held at each position while the next round's rows
       follow. The unit bench of ``ufr_reduce`` does the same at 6, 7 and 8 lanes.
   * - EC-3
     - medium
     - A word whose entry is written while ``res_ready`` is low, or while the output
       register holds an earlier word, must wait and keep its place in the order.
     - The output register loads the next word in order only when it is empty or its
       word transfers, and only once that word's entry is written.
     - Bench run ``order``: ``res_ready`` low for 1, 2 and 5 cycles at each of the eight
       words and in random patterns, and the word timing model in every run.
   * - EC-4
     - medium
     - A core reset while a round's words are leaving must leave no part of that round
       for the next one.
     - The reset clears the read and write indexes, the count held and the output
       register together, as in release 1.0.
     - Bench run ``order``: a core reset, and separately a fabric reset, at each of the
       eight positions, then an exactly timed round.
   * - EC-5
     - medium
     - ``res_last`` must mark the eighth word. In the new order that is still entry 7,
       the last entry read.
     - ``res_last`` is loaded with the word read from entry 7, as in release 1.0.
     - ``res_last`` is checked on every word of every run.
   * - EC-6
     - medium
     - The written test joins ``take`` on the path from ``res_ready`` to the result
       registers and the result clock gate, which had 61 ps of setup at SS in release
       1.0 (``res_ready`` to ``u_reduce.held[3]``).
     - The test is formed from registers alone, ahead of ``res_ready``. The ECO stage
       repairs the placed patch, and sign-off times it at every corner.
     - R23: the placed patch read −50.6 ps at SS before its repair and +16.5 ps after
       one upsize; R26: −49.8 ps and +16.5 ps. The sign-off slack of R25, R26 and R27
       passes at every corner and mode, with release 1.0's worst setup and hold.
   * - EC-7
     - low
     - The round's last word leaves three cycles later, which could lower the
       throughput figure.
     - None needed: the bench's window closes at the round's last row, before any word
       leaves, and the next round's rows are not held by the output.
     - ``bench_cycles_per_krow`` is 1,999 in the sign-off of R25, R26 and R27, as in
       R22.
   * - EC-8
     - medium
     - The cone finder cut a new cone at the layout's net with the function that the
       cone needed, and that net was the output port net ``res_last`` behind its port
       buffer. A patch cell on a port net puts the parent's load into an internal path:
       sign-off passed at the SDC's load, but the top's timing model could not be
       written (R25, ``make handoff``).
     - The ECO's cone finder reuses no port net of the old netlist. The cone then
       reads the net ahead of the port buffer, or copies the logic (here an inverter of
       the ``res_last`` flop's output).
     - The cone finder's test case ``port_net`` at ee7f950, which fails with the
       earlier rule. R26: no patch cell on a port net, sign-off PASS, and ``make
       handoff`` writes and checks every view of release 1.1
       (runs/records/r26_eco1_port_net.rst).

Release 2.0
-----------

Release 2.0 implements both levels again with the area recovered and release 1.1's
function in the RTL. A review of its plan from the requirements, the plan and the
released project recomputed the outlines, IR, power, gating, chains and the SLVT share
at the smaller lane and found DR-25 to DR-29. Reading release 1.1's records, reports and
scripts gave RV-12 and RV-13.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - high
     - A 10% smaller lane outline needs about 14% less synthesized cell area at 56%
       utilization, and the 4,874 scan flops (1,777 um²) are out of reach of cell
       choice and mapping, so the logic alone would have to lose 22%.
     - A cell-area budget for the lane derived from the outline target, the RTL lever
       planned from the start with registers counted by unit, and hold and tree buffers
       counted towards routed utilization only.
     - R28's budget table (4,184 um² against 4,881.5 um²). The levers of R29 to R31
       and the review fixes bring the lane to 3,100.2 um² of synthesized cells at
       c062386 (R33).
   * - DR-26
     - high
     - A lane that just meets its own target leaves the unit over 79,017 um², and the
       smaller spine (71 rows against 77) would hold the top's cells at about 68%.
     - The unit's figure binds and the lane's outline follows from it (plan.rst, Lane
       floorplan). A top placement trial on the new lane abstract sets the channel
       width, and with it the spine.
     - R32: at 5 um channels the spine had 61 rows (73% after the clock tree) and at
       6 um 69 rows, and both needed 26 rerouting rounds at global route. R36: at 8 um
       (77 rows) the global route kept overflow after 24 rounds. R37 found the cause on
       the lanes' pin rows. R38: at 9.936 um channels (85 rows, 42.1% at the floorplan)
       with Brent-Kung trees and FAx1 in the weight multiplier, the global route had no
       overflow after 2 rounds and the detailed route left 0 markers, in a unit of
       68,772.8 um².
   * - DR-27
     - high
     - With tb/ equal to the lock, tb/pending included, and signoff/pending kept, every
       ``signoff run`` stops with SIGNOFF ERROR.
     - tb/ equals the lock apart from tb/pending, which the project does not copy.
       signoff/pending stays the one list. The fold lands with the release 1.0 top and
       the ECO groups taken out of CI.
     - CI's lock step at 5bf2344 (11 of 11 steps in 764 s).
   * - DR-28
     - medium
     - The locked bench fixes the data path's cycle count, so a pipeline stage added
       or removed fails it, and one more cycle a block gives about 2,020 cycles per
       1,000 rows.
     - Area comes from register widths, shared multiplexers and unread state, never
       from pipeline depth, and every RTL change runs the bench's order and workload
       runs before synthesis.
     - Every commit of R31 and of the RV2 fixes: the bench's run, row, word and cycle
       counts unchanged, 1,999 cycles per 1,000 rows, first word 152 to 153 core edges
       after the last row.
   * - DR-29
     - medium
     - Releases 1.0 and 1.1 fail the lock's file comparison when rebuilt beside the new
       lock, whose bench is release 1.1's.
     - The README's release table says that their lock check does not apply there and
       names the runs in which it passed.
     - README, Release (R22 and R27).
   * - RV-12
     - medium
     - R27's release build ran in two steps from two commits.
     - Release 2.0's ``make signoff`` runs once, from one commit, from a clean
       checkout with an empty build folder.
     - R42: one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of a09bdb7
       with an empty build folder built both levels, ran both sign-off runs (SIGNOFF
       PASS, 28 and 29 checks) and every own script, in 14,739 s; flat timing failed
       in it (RV-15). R36's top stopped at the global route, and R38 was resumed in its
       build folder.
   * - RV-13
     - medium
     - The platform's stock dont-use list keeps out every fractional-drive cell, for
       pin access, without a report that they fail.
     - Only cells with a reason stay out (flops without scan twins, clock gates,
       latches, delay cells, and fractional cells with the area of a stronger twin).
     - R29: the lane with fractional cells at 56% routed with 0 markers. R33: the
       release 2.0 lane routed with 0 markers.

Release 2.0 lane RTL
--------------------

Release 2.0 takes area out of the lane's registers and multiplexers (R31). A review of
the changed plan and interface from the requirements alone found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV2-1
     - medium
     - ``acc_data[55:51]`` tied to 0 have no arc in the lane's timing model, so at 6
       lanes the 30 station registers behind them get no arrival, and the top's CI
       flow fails on an unconstrained endpoint.
     - ``acc_data`` is 51 bits. Each block goes to one lane, so the top's sum is also
       below 2^51, and its chain and final reduction work on 51 bits in the same two
       stages (plan.rst, Number representation).
     - The model's quotient test over every step of a/15 below 2^24, the
       ``ufr_reduce`` unit bench at a round's bound and at 2^51 − 1, and the top's
       bench with ``bench_cycles_per_krow`` at 1,999.
   * - RV2-2
     - medium
     - The lane floorplan and the outlines were not derived again after the area
       change, so the old core would have been about 50% full against 56%.
     - The floorplan sizes the core from the synthesized cells, as before, and the plan
       gives the release 2.0 derivation and outlines (plan.rst, Lane floorplan).
     - The lane's floorplan at 56.55% (R33) and the CI floorplan check.
   * - RV2-3
     - low
     - "The entry after the last one queued" read as "counted" reloads an entry at
       t + 1 with whatever ``in_weight`` carries then, and the staging text had the
       same gap.
     - The plan gives both targets as pointer plus registered valid, which the RTL
       already used.
     - ``ufr_lane_tb``'s round with random ``in_data`` and ``in_weight`` in every
       cycle without a transfer, which fails with either enable on its pointer alone.
   * - RV2-4
     - low
     - The plan did not state the parity-class operand reads and write-back. A class
       by the position's low bit would put both operands of 16 of 24 butterflies of a
       column in one class.
     - The plan defines the classes by the parity of the number of set bits, and the
       read and write ports of each class.
     - The butterfly and lane unit benches against the model's ring words.
   * - RV2-5
     - low
     - The plan did not state the second program counter, and no test had rows 4 to
       7 of a block arrive during the previous block's last stage while checking the
       ring and the SRAM enables.
     - The plan states that it steps on each valid product and is cleared with the
       multiplier's valid bits, as the RTL does.
     - ``ufr_bfly_tb``'s late-row run and its SRAM access counts, which fail with
       reads on idle cycles.
   * - RV2-6
     - low
     - The lane promised an exact sum since ``cfg_start`` below 2^51 without a rule
       limiting its blocks, and terms of p − 1 wrap a 51-bit sum after 1,118,482.
     - interface.rst adds the rule of at most 2^20 blocks between two ``cfg_start``
       pulses, kept by the block count limit and the ``cfg_start`` of every round.
     - Bench run ``protocol``, with block counts of 2^20 + 1 and 2^21 + 1 rejected.
   * - RV2-7
     - low
     - The latency table named a lane input register that no longer exists, and the
       lane chain lengths predated the flop removals.
     - The step is renamed and re-measured, and chain lengths are given from the flop
       count.
     - tests/latency with its printed steps, and the synthesized flop count.

Release 2.0 sign-off faults
---------------------------

Reading R38's sign-off reports, the DRC marker's surroundings, the idle power by
instance and the flat paths at the lane boundary gave RV-14 to RV-16. R40's lane
sign-off gave RV-17 and RV-18, and R42's release build RV-19 and RV-20.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-14
     - high
     - The router places a VIA12 18 nm diagonally from the own V1 of an ICGx8DC's CLK
       pin. The technology LEF asks 18 nm between V1 cuts and the deck's V1.S.2 asks
       23 nm corner to corner, so the route is clean to the router and fails DRC. The
       lane's sign-off runs the deck on 36 of 96 windows, and only the top's full deck
       found it (R38); seeds 11 and 14 of the lane's DRC found the same marker.
     - flow/common/cut_keepout.tcl: during every detailed route (lane, top and both
       ECO stages) an obstruction on V1, 5 nm larger than each V1 shape of the ICG
       cells, stands and is taken out before the database is written.
     - R40: the lane's ICGx8DC cells have no router VIA12 inside their outline, and its
       DRC passed on the default windows and on seeds 11 and 14. R40's top passed sign-off's drc check (145 of 722 windows); R41's lane passed its DRC on the default windows and on seeds 11 to 14. R42's release build passed drc at both levels.
   * - RV-15
     - medium
     - The top repairs timing against the lane's views, which read 16 ps more hold
       and at least 14 ps more setup at the lane boundary than flat timing of both
       netlists (R38: the view's arc to ``acc_data[21]`` is 421 ps, flat 405 ps
       without derates), so flat timing failed at SS by 4.1 ps of setup and 1.8 ps of
       hold while the top's sign-off passed.
     - The registers behind lane outputs take a hold uncertainty of 28 ps and the lane
       clock pins a setup uncertainty of 47 ps in the top's repairs (efd655a); the
       registers are found by a walk through buffers and inverters (be5ce73). After
       R42 the lane clock pins take 80 ps (be6ea3e), and the scan ports of the east
       column's chains stand on the east edge (1f4f15f, R43).
     - R40: scripts/flat_timing.tcl passes in every mode and corner, func setup +20.8 ps and hold +22.3 ps at SS and hold +6.6 ps at FF, the worst paths now the top's own. Open: R42's flat timing fails at SS by 10.5 ps of setup from ``scan_in[23]`` to a lane's chain head (signoff/pending), so the margin does not cover every lane view: through R42's view that path reads 43.2 ps better than flat, about 27 ps of it the 5% derate on the lane's internal clock and data, which the view does not carry.
   * - RV-16
     - high
     - Idle power was 18.19% of full load (R38, limit 15%). 93% of the idle power was
       clock trees and flops: each lane's tree of BUFx12 delay strings (46 a lane,
       0.26 mW of its 0.99 mW), the FIFO entries loading from an always-enabled
       data register, the reduction columns and the equality weight registers clocked
       in every cycle.
     - BUFx4 delay strings in the lane's tree (b31f303); the stream input loads only
       with ``s_axis_tvalid`` (f84faea); each reduction column's north and south data
       behind a gate on its lane's ``acc_valid`` (ef44d98); the weight registers on the
       multiplier's gate (d0edd09). The locked bench, mutants and coverage pass on
       the changed RTL.
     - R40: idle 7.61 mW, 13.86% of full load (54.93 mW), each lane 0.77 mW and the top 3.00 mW in idle; two lanes 36.21%. R42: idle 13.84%, two lanes 36.21%.
   * - RV-17
     - medium
     - A BUFx4 delay string is slower than a BUFx12 one at SS, so after the resize
       R40's lane clocked ``u_ctl.clear`` and 36 more port registers up to 48.8 ps
       after the mean (sign-off's port skew limit is 45.5 ps).
     - After the resize each string loses stages until its end arrives within half a
       stage of its arrival before the resize (2465d3f).
     - R41: port register offset 23.8 ps at SS in the flow's final report (47.9 ps in
       R40). R41's lane sign-off passes clocks (10 of 10).
   * - RV-18
     - medium
     - The lane's repairs run with scan enable and test mode held by case analysis,
       so a hold buffer on ``scan_en`` that drove 44 ``acc_data`` SE pins at 344 ps
       (limit 320 ps) was never seen by the slew repair (R40).
     - After the final hold repair the scan enable tree is repaired for slew with the
       test controls free (10bc5f0).
     - R41: no electrical violators at global route. R41's lane sign-off passes electrical (13 of 13).
   * - RV-19
     - medium
     - The top's tree is balanced against the lanes' views, and on R42's views the core
       clock's spread over the top's own registers came out at 57.0 ps at SS (R40:
       41.7 ps), over the plan's 50 ps, from the equality generator's challenge
       registers (615.3 ps) to the distributor's skid registers (675.1 ps).
     - Far sinks are buffered ahead of the balance on routed wires, and a leaf window
       then delays every leaf net of the top's core registers to within 36 ps of the
       latest register (be6ea3e, 67d2403, 4462152).
     - R43: 35.6 ps over the top's registers at global route on the lane's CTS views.
       The release build R44 decides the figure after extraction.
   * - RV-20
     - low
     - ``scan_en``'s minimum input delay of 0 counts from the register that
       ``at_mean_arrival`` picks, which in R42 is clocked 86 ps before the core reset
       synchronizer's first stage; with the test controls free, the ECO stage read
       −51.4 ps of hold at that flop's SE pin and repaired it to −42.4 ps only
       (RSZ-0064). Neither sign-off mode times the path, since both hold ``scan_en``.
     - Open. doc/integration.rst tells the tester to change ``scan_en`` with the clock
       stopped or in a cycle whose capture in that flop is not used.
     - R42's record; no test.
