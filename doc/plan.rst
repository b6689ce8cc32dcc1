Hopen-UFR specification
=======================

Hopen-UFR computes the first round of a sumcheck over the field p = 15·2^27 + 1 with
the univariate skip. The first three variables form an 8-point domain, so trace rows
arrive as blocks of eight rows of three constraint columns (A, B, C). Rows enter on a
128-bit AXI4-Stream in the fabric clock domain, cross an asynchronous FIFO into the core
domain and are dealt out block by block to identical lanes. Each lane moves its block
onto a coset of the domain, forms A·B − C at the eight coset points, weights the result
by the block's equality weight and accumulates it. At the end of a round the top adds
the lanes and sends the eight coset values of the round polynomial on a 32-bit
valid/ready stream.

The unit is built at two levels, both hardened.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - lane
     - ``ufr_lane``
     - ``LANES``
     - Butterfly unit, evaluator, accumulators, three SRAMs
   * - top
     - ``hopen_ufr``
     - 1
     - Stream input, FIFO, decoder, equality weights, row bus, sequencer, reduction

``LANES`` is a parameter of ``hopen_ufr`` from 6 to 8. The lane has no parameters, and
one abstract of it is placed ``LANES`` times. The ports and the protocol are in
interface.rst.

Function
--------

Let ω = 31^((p−1)/8) mod p = 1592366214, a primitive eighth root of unity, and let H be
the group of its powers. Row i of block b sits at the point ω^i. For each block, A_b is
the polynomial of degree below 8 with A_b(ω^i) = A[8b + i], and B_b and C_b likewise.

A round of N blocks has n challenges r_0 to r_(n−1), where n is the number of bits of
N − 1. The equality weight of block b is

  eq(r, b) = ∏ (b_k · r_k + (1 − b_k)(1 − r_k)), k from 0 to 19,

with b_k the bits of b and r_k = 0 for k ≥ n. Since b < 2^n, the missing challenges
contribute a factor of 1.

The round polynomial is s(X) = Σ_b eq(r, b) · (A_b(X) · B_b(X) − C_b(X)). Its degree is
at most 14. The unit outputs the eight values s(g·ω^j), j from 0 to 7, on the coset gH,
reduced below p. They leave in bit-reversed order of j (0, 4, 2, 6, 1, 5, 3, 7).
Release 1.0 sent them in order of j (interface.rst, Result words).

Number representation
---------------------

- A field element is 31 bits in a 32-bit slot. The decoder reduces every input value
  modulo p with one conditional subtraction, since 2^31 < 2p. Everything behind the
  decoder is canonical.
- Products use Montgomery multiplication, mont(a, b) = a·b·R^−1 mod p with R = 2^32.
  For this p, −p^−1 mod 2^32 = p − 2 and m·p = (m << 31) − (m << 27) + m, so the
  reduction is shifts and adders. For any 31-bit a and b, a·b < R·p, so the reduced
  value is below 2p and one conditional subtraction makes it canonical.
- Twiddles, coset scale factors and the low equality table are held in Montgomery form
  (x·R mod p). The Montgomery product of a datum and a constant is then canonical.
- A·B of two data picks up R^−1. We cancel it by giving column C the same factor in its
  transform, so C carries R^−1 too, and by sending the weight word w = eq·R² mod p. The
  evaluator forms t′ = mont(A, B) − C′ = (A·B − C)·R^−1 and then
  mont(t′, w) = (A·B − C)·eq.
- Accumulators are carry-save. A term is canonical, so at most p − 1, and a round has
  at most 2^20 blocks, each giving one term per point, so a lane's sum at a point is at
  most 2^20 · (p − 1) = 15 · 2^47 < 2^51. The lane's sum and carry words are 51 bits
  and never wrap, and the drained value (sum + carry) mod 2^51 is exact. This rests on
  the rule that a lane gets at most 2^20 blocks between two ``cfg_start`` pulses
  (interface.rst, Lane ports).
- Every block goes to exactly one lane, so the sum over all lanes at a point has the
  same bound, and the top's reduction chain adds 51-bit words.
- The final reduction takes a sum x < 2^51 as x = a · 2^27 + b, with b < 2^27 and
  a < 2^24. Since 15 · 2^27 = p − 1, writing a = 15q + s with 0 ≤ s < 15 gives
  x ≡ s · 2^27 + b − q (mod p). Here s · 2^27 + b < 15 · 2^27 < p and q < 2^21, so one
  conditional addition of p makes the result canonical.
- The quotient needs no divider. With K = (2^24 − 1)/15 = 273 · 4097,
  (a + 1) · K / 2^24 = (a + 1)/15 − (a + 1)/(15 · 2^24). Because 1 ≤ a + 1 ≤ 2^24, the
  second term lies in (0, 1/15], so the value lies in [q + s/15, q + (s + 1)/15) and
  its floor is q. The product by 273 takes two adds in the first register stage, and
  the product by 4097 plus K one three-input add in the second. Then s = (a + q) mod 16,
  because a + q = 16q + s.

The Montgomery reduction and the carry-save form follow High-performance High-radix
Montgomery Modular Multiplier (sections 2.2 and 2.3) and Implementation of an RSA
encryption processor based on improved CSA-Montgomery (section 2.1).

Transform
---------

For each column the butterfly unit maps the eight values on H to the eight values on gH
in 32 operations, each one Montgomery product and one modular addition and subtraction.

1. Inverse size-8 transform by decimation in frequency, without the factor 1/8: three
   stages of four butterflies (a, b) → (a + b, (a − b)·ω^−k), first on the pairs
   (x_i, x_(i+4)). The coefficients come out in bit-reversed order.
2. Coset scaling: coefficient k is multiplied by entry k of the scale table, which
   holds (g^k/8)·R. This folds the 1/8 in.
3. Forward size-8 transform by decimation in time from bit-reversed to natural order:
   three stages of four butterflies (a, b) → (a + ω^k·b, a − ω^k·b).

Column C takes the plain twiddle ω^−k (not times R) on the first multiplication of each
value's path through step 1: in every butterfly of the first stage, in the upper half of
the second and in the first pair of the third. Every coefficient but c_0 then carries
R^−1, and c_0, which is never multiplied, is scaled by the plain constant 1/8. So the
three columns share one table of seven entries, (g^k/8)·R for k from 1 to 7, and only
the constant for k = 0 differs (R/8 for A and B, 1/8 for C).

The result is X_j = X(g·ω^j) for A and B, and C(g·ω^j)·R^−1 for C. The model in
model/ computes this path and checks it against direct interpolation and evaluation on
the coset.

Equality weights
----------------

One weight is needed per block, once every 12 cycles at 8 lanes. The generator has one
Montgomery multiplier of latency 4 and computes a weight as one independent product.

- A 16-entry low table of eq over b[3:0] and r_0 to r_3, in Montgomery form, is built at
  round start from the challenges (15 products).
- The high product over b[19:4] and r_4 to r_19 changes once every 16 blocks. It is kept
  in the form eq_high·R² and computed ahead in a chain of at most 16 products. Its first
  value is computed while the challenges arrive, highest index first.
- The weight word is mont(low, high) = eq·R² mod p.

A weight for block b is released to its lane only after the block's first row has been
dealt, so the generator cannot run ahead of the stream. The lane stores it in a 16-entry
queue until its evaluator starts the block.

Top units
---------

Data flow west to east along a central spine, with the lanes above and below it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Rate
   * - ``ufr_stream_in``
     - fab
     - Input register for ``s_axis_``, registered ``s_axis_tready``
     - one beat a cycle
   * - ``ufr_async_fifo``
     - fab and core
     - 16 × 129 flop FIFO, Gray pointers through ``ufr_sync``
     - one beat a cycle each side
   * - ``ufr_decoder``
     - core
     - Configuration registers, row and block counting, error checks
     - one beat a cycle
   * - ``ufr_eq_gen``
     - core
     - Equality weights
     - one weight each 12 cycles or better
   * - ``ufr_dist``
     - core
     - Row bus with one register station per lane column, weights on their own valid
     - one row a cycle
   * - ``ufr_seq``
     - core
     - Round control, ``lane_en``, ``cfg_start``, drain requests
     -
   * - ``ufr_reduce``
     - core
     - Reduction chain along the spine, final reduction mod p, output buffer and
       ``res_`` registers
     - eight words a round

At the full rate six lanes need 2 core cycles a row (1.5 at eight lanes). The fabric
delivers at most one row each 1.375 core cycles, and the row bus one a cycle, so the
lanes set the rate, and their staging and buffers absorb the difference until
``s_axis_tready`` falls. Each lane holds up to 16 blocks, so at 6 lanes 768 rows are
absorbed before the lanes set the rate.

Top pipeline. Field values are reduced modulo p in the fabric stage, before the FIFO
(the three row fields, and bits 30 to 0 of ``COSET`` and ``CHALLENGE``). Each column
station of the row bus has a head and a skid register, with a registered ready between
stations, and uses the lane's registered ``in_ready`` in the same cycle. The start
entry (``cfg_start`` with g on the data bits) travels the row bus, and rows follow at
least 6 cycles later. Weights pass one station every 2 cycles, each station keeps a
credit per lane (first rows taken minus weights delivered) and sends a weight only with
credit. From the ``s_axis`` transfer to the farthest lane's port a row takes 7.4 core
cycles at 6 lanes, against the 13 of the latency table.

Sequencer. Before a round all lanes are enabled for 4 cycles ahead of the start entry,
and masked lanes stay on for 16 cycles after it. A drain waits for an empty spine,
6 quiet cycles, every enabled lane idle and a free output buffer, and lanes stay on
25 cycles after it. An abort flushes the spine in the next cycle and keeps all lanes on
for 12 cycles, so that the next round's ``cfg_start`` clears them.

Weight generator. The 16-entry table is built in place at round start. The high
product chain of 16 steps runs as the challenges arrive and takes 64 cycles, with two
result slots that alternate. With one weight in flight at a time a weight costs 6 to 7
cycles over a whole 2^20-block round, against 16 needed at 6 lanes. Weight b is issued
only after b + 1 blocks have been dealt. Challenges k ≥ n act as 0 through the count.

Reduction. Each column adds its two lanes' drained values to the running sum from the
west, with the lane mask copied per column. The final reduction modulo p of the 51-bit
sum takes two register stages, followed by the 8-word output buffer. The buffer is
written in order of j and read in bit-reversed order (release 1.0 read it in order of
j). A word is loaded into the ``res_`` register only once its entry has been written,
which the read side knows from the count of words held plus the count already sent.

Lane units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Memory
     - Function
   * - ``ufr_lane_ctl``
     -
     - Root clock gate, input registers, internal reset and clear, ``lane_idle``
   * - ``ufr_lane_in``
     - two 256x64 single-port SRAMs
     - Row staging of up to 8 rows, transpose to column words, block slots, block
       admission
   * - ``ufr_bfly``
     - 24 × 31-bit working registers
     - One radix-2 operation a cycle on one Montgomery multiplier
   * - ``ufr_eval``
     - 128x64 1R1W extension SRAM (read side)
     - Scale table, weight queue, A·B − C and weighting on one multiplier
   * - ``ufr_acc``
     - flops
     - Eight carry-save accumulators, drain through one 51-bit adder

- Staging. The staging holds up to one block of rows (8 rows). From row 4 on, each row
  completes three column words, and all of them go through the one SRAM port, so about
  five rows are still unwritten when the stream delivers at its full rate. A staging of
  four rows would drop ``in_ready`` on every block and stall the row bus that all lanes
  share. ``in_ready`` is high only with room for two more rows, since the lane sees a
  transfer one cycle late through the input register of ``in_valid``. The staging is
  itself the input register of ``in_data``. While ``in_ready`` is high, one slot loads
  ``in_data`` at every edge, valid or not. It is slot f + v, where f is the row pointer
  and v is 1 when the previous cycle transferred a row (its registered ``in_valid`` and
  registered ``in_ready`` both high). A row taken at one edge is counted in f only at
  the next edge, so the v term moves the load to the following slot in that cycle and
  the row stays in its own. Whatever the port carries in a cycle without a transfer
  (another lane's row on the shared column bus, or stale data) therefore lands only in
  the free slot that the next row overwrites.
- Buffer SRAMs. Block k is written to SRAM k mod 2, in a 16-word slot of 12 column
  words. Word 4c + q of a slot holds column c's values x_q and x_(q+4), the operand
  pair of a first-stage butterfly. Each SRAM holds 16 slots. When a read and a write
  meet on one SRAM, the read wins and the staging holds the write. While the butterfly
  waits for a word that is being written, the staging hands it over directly.
- Block admission. The lane takes the first row of a new block only while it holds
  fewer than 16 blocks whose weight has not been used. A block counts from its first
  row until the evaluator takes its weight from the queue.
- Butterfly unit. A column takes 32 operations, so a block takes exactly 96 cycles.
  Within each stage the program runs column by column, so an operation depends on one
  issued at least 10 cycles before it, and the result is back in the working registers
  6 cycles after issue (operand read, multiplier latency 4, then the modular addition
  on the way into the registers). The last stage writes the ring in the same way, a
  cycle before the block's ring_push, which keeps the cycle from which the evaluator
  may read the slot. Blocks follow each other with no idle cycle. The working registers
  hold canonical values, so 31 bits each.
- Working register classes. The eight positions of a column are split by the parity of
  their number of set bits into an even class (0, 3, 5, 6) and an odd class (1, 2, 4,
  7), and within a class a position is selected by its bits 2 and 1. The two positions
  of a butterfly differ in exactly one bit (bit 2, 1 or 0, by stage), so they always
  fall in opposite classes. A split by the low bit of the position would not do, since
  it puts both operands of 16 of the 24 butterflies of a column in one class.
- Working register reads. Each column has one 4:1 read multiplexer per class, six in
  all, whose selects are registered with the program counter. The operation's column
  picks one even and one odd value, and a swap, also registered, puts the first operand
  (the top value in the inverse stages, the bottom one in the forward stages) on the
  multiplied side. A scaling step reads one position and uses only its first operand.
  The first inverse stage takes its operands from the buffer word instead.
- Working register writes. Each class has one result bus for all three columns. A swap
  driven by the parity of the top position puts the pair's two results on the even and
  the odd bus, and every register takes its class's bus behind its own clock gate. The
  gate opens for the operation's column at the top position and, for a butterfly, the
  bottom one, so a scaling step writes its one position. The last forward stage writes
  the ring and no working register.
- Product counter. Products leave the multiplier in issue order, so a second program
  counter names each result instead of a tag. It steps through the block program on
  every valid product at the multiplier's output, so it follows the issuing counter by
  the multiplier's latency however the issue stalls. A clear or reset sets it to the
  first operation of a block in the cycle in which it clears the multiplier's valid
  bits, so no product of an abandoned block is counted. Its stage, column and step give
  the result's positions, the register write enables and the ring address. The tag
  through the multiplier carries only the value passed along (the sum of an inverse
  butterfly, the top value of a forward one).
- Extension ring. Ten block slots of 12 words. Word 12s + 4c + q holds column c's coset
  values X_q and X_(q+4). The butterfly reserves a slot when it starts a block and
  writes it, and the evaluator reads a slot after its last word is written.
- Evaluator. Twelve reads give the eight points of a block, in the order 0, 4, 1, 5, 2,
  6, 3, 7. One multiplier serves both products, since a block needs 16 products every
  96 cycles and the ring reads set the pace anyway. The products A·B issue in the
  phases 2 to 5 and 10 to 13 of a block, and the weightings four cycles after each, so
  the two never meet. A block starts at most every 17 cycles.
- Weight queue. Sixteen entries of weight words, filled in block order from
  ``in_weight`` and popped when the evaluator starts a block. The queue is the input
  register of ``in_weight``, as the staging is of ``in_data``. Entry w + v loads
  ``in_weight`` at every edge while it is free, valid or not. Here w is the queue tail,
  which counts weights through the registered ``in_weight_valid``, and v is that
  registered valid, 1 when the previous cycle carried a weight. As at the staging, the
  v term keeps a weight taken at one edge from being overwritten at the next, so the
  value of a cycle without a weight (another lane's weight on the shared column bus, or
  stale data) lands only in the entry that the next weight takes. The entry is free
  while the queue, after this cycle's weight and pop, holds fewer than 16 weights. The
  entry popped in the same cycle counts as free, since the pop reads it at that edge.
- Accumulators. The accumulate step reads one of eight entries, adds the term by 3:2
  compression and writes the entry back in one cycle, with the entry select
  registered and no timing exception. The drain shares the read mux.
- Scale table. At ``cfg_start`` the evaluator's multiplier builds the seven entries
  from g in 31 cycles, while the first block's rows arrive. The constants for k = 0
  are not stored, and g·R, which each step of the chain multiplies by, replaces g in
  its register once formed. The butterfly's scaling stage waits for the table, which never
  happens at the full rate.
- Round clear. ``cfg_start`` (and the lane reset) clears the staging, the block slots,
  the held-block count, the weight queue, every pipeline's valid bits including the
  multipliers', the ring pointers and the accumulators, and loads g. The sequencer
  sends it to every lane before each round, so an aborted round leaves nothing
  behind.

Block latency
-------------

The target is at most 144 core cycles from the last row accepted on ``s_axis_`` to the
accumulators, with the lane idle and without contention, for every block of a round,
the first included. The first-stage butterflies of a column pair need rows i and
i + 4, so the schedule starts a block before its last row is written. A packet that
waits in the FIFO for the previous round's drain is contention, and rows queued behind
it are outside the target.

The plan's table booked two evaluator multipliers and four stations. The table below
is the design at 6 lanes (three stations, one evaluator multiplier, a registered SRAM
request), with the figures measured by tests/latency on the RTL of commit c8cac04.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Measured
   * - Fabric input register, FIFO write, pointer synchronization, read, decoder and
       row bus to the farthest lane (three stations)
     - 9
     - 7 to 9, with the synchronizer's phase (7.4 to 9.3 periods between the two
       edges)
   * - Staging from the lane port, the write of the last column words, butterfly
       schedule after the last pair, pipeline tail and ring write
     - 104
     - 103
   * - Ring read, A·B, subtraction of C′, weighting on the one multiplier, accumulate
     - 22
     - 21
   * - Total for a block in steady state
     - 135
     - 133
   * - First block of a round (tests/latency)
     - 144
     - 138

The first block of a round takes 5 cycles more than a block in steady state in the
measurement, and keeps 6 cycles of margin. The 5 cycles are all spent ahead of the
lane port, which the first block's last row reaches 14 cycles after its ``s_axis``
transfer. The latency test in tests/latency measures both from the ``s_axis`` transfer
of the block's last row to the cycle in which its last term enters the accumulators,
with the lane idle. It also prints the three steps of the table, the first one to the
port of a lane in the last column, counted as the totals are so that the steps add up
to them.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - everything but the FIFO write side, the lanes
   * - ``fab_clk``
     - 1250 ps (0.8 GHz)
     - ``ufr_stream_in`` and the FIFO write side
   * - both, in ``shift``
     - 10 ns (100 MHz)
     - scan shift

- The two clocks are asynchronous. The only crossings are the FIFO (Gray pointers
  through two-stage synchronizers, data qualified by the pointers), the reset
  synchronizers and the core reset handshake.
- Each lane has a root clock gate at its ``core_clk`` pin, enabled by ``lane_en``.
  ``lane_en`` is driven by a register in the lane's spine station, and its path to the
  root gate is timed flat across the hierarchy.
- Below the root gate, each lane unit and each SRAM port has its own gate. SRAM enables
  are low on every cycle without an access, in shift too, since the wrappers hold them
  low while ``scan_en`` is high.
- In the top, FIFO entries are gated by their write enables, and the configuration,
  challenge, weight-table and station registers sit behind ``ufr_clock_gate``, so that
  at least 90% of all flops are behind a gate at 6 lanes as at 8.
- Every gate's test enable is ``test_mode``.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous at the pins, synchronized in their own
domains by ``ufr_sync`` and act synchronously, since the kit's scan flops have no
asynchronous reset. interface.rst gives each reset's effect alone and together.

Core reset. ``ufr_core_reset`` runs a short sequence on the synchronized pin.

1. Request. The request crosses to the fabric side, which drops ``s_axis_tready``.
2. Wait for the acknowledge from the fabric side.
3. Reset. The core logic behind the FIFO (read side, decoder, weight generator, row
   bus, sequencer and lanes) is held in reset for at least 16 cycles after the
   acknowledge, and until 2 cycles after the pin rises.
4. Release for 3 cycles, then wait for the acknowledge to fall, then run.

``lane_en`` is forced high in every lane in every state but run and for 12 cycles
after, so masked lanes are reset too. Each lane's ``rst_n`` and ``lane_en`` come from a
register in its column station. The result path resets from the pin synchronizer at
once, so ``res_valid`` is low from the fourth core edge after the pin falls (the
third, unless the pin falls inside the first synchronizer flop's setup window).

Fabric reset. The fabric side's synchronized reset gates ``s_axis_tready`` at once.
Its request is held until the core side's flush acknowledge is seen and the write
pointer is zero. The core side flushes the FIFO read side by copying the synchronized
write pointer into the read pointer, and sends one abort to the decoder, which aborts
a round in progress (error) or discards a packet in progress (error).

Lengths. The minimum length of 24 ``fab_clk`` and 32 ``core_clk`` cycles (30 ns) covers
the two-flop synchronizers on both sides, the request and acknowledge, the FIFO flush
and the lane enable hold. The logic stretches each internal reset as far as its
handshake needs, so a longer reset only waits longer. Measured on the RTL,
``s_axis_tready`` rises 9 fabric cycles after the fabric pin rises and 18 to 19 after
the core pin rises, within the 64 that interface.rst allows.

Scan
----

Every flop is a scan flop. Chains never mix clock domains, never end on a
synchronizer's first stage and hold at most 2,000 flops. Each lane has four chains
between its ``scan_in[3:0]`` and ``scan_out[3:0]``, and the stitch shares the lane's
flops equally between them, so a chain's length follows from the flop count. The top
has ``4·LANES + 2`` chains.
Chain 4L + c runs through lane L's chain c and through top core-domain flops near it,
and the last two chains hold the fabric-domain flops.

Synthesis maps every flop to an ``SDFH`` scan flop, with SE on ``scan_en`` and SI on the
flop's own QN. The chains are stitched after global placement, ahead of the port buffers
and the repair (flow/common/stitch.tcl). Each clock domain's flops are cut into as many
strips across x as the domain has chains, with equal counts, and each strip is walked in
5 um bands, up one band and down the next. The flops of one clock net (a clock gate's
output, before the tree is built) stay together, in the order in which the walk meets
the nets, because a link between two gated branches sees their skew as a hold miss. The strips go to the chains in the order of
their targets' x, where the target is the lane pin that the chain feeds or the
``scan_out`` port, and each chain ends at the end nearest its target. A chain that would
end on a synchronizer's first stage ends on the flop before it. ``SDFH`` has only a QN
output, so every flop inverts the shifted value.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - Lane
     - ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 3
     - a quarter of the lane's flops, 1,077 or 1,078 for the 4,311 flops of the
       synthesized netlist at c8cac04
   * - Top, core_clk
     - ``scan_in[4L+c]``, top flops, lane L's chain c, ``scan_out[4L+c]``
     - a 24th of the top's core-domain flops (156 or 157 in release 1.1's layout), then
       the lane's chain
   * - Top, fab_clk
     - ``scan_in[24]`` and ``scan_in[25]`` to ``scan_out`` of the same index
     - 1,110

Lane floorplan
--------------

We size the lane core from the synthesized netlist. In release 2.0 its standard cells
take 3,100.2 um² (23,330 cells at synthesis) and the three SRAMs 1,685.4 um² (two
16.72 × 42 um buffer SRAMs and one 8.36 × 33.6 um ring SRAM), 4,785.6 um² together. At
56% the core needs 4,785.6 / 0.56 = 8,545.7 um², which at 1.5:1 is 113.22 um wide and
75.48 um tall. Rounded to the placement grid (0.216 um across, rows of 0.27 um) the core
is 113.184 × 75.330 um (8,526.2 um²) in 279 rows, and a ring of 1.08 um gives a die of
115.344 × 77.490 um (8,938.0 um²). Taps, end caps and the port buffers bring the placed
lane to 57.2%, and the clock tree and the hold buffers to 60.6% at global route.

The unit's outline binds, not the lane's. At most 79,017 um² for the unit, with the top
floorplan's rules below, allows a lane of at most 127.440 × 85.590 um (10,907.6 um²), a
core of 10,452.1 um² and so at most about 4,184 um² of synthesized cells, against
4,881.5 um² in release 1.1 (runs/records/r28_area_record.rst). The release 2.0 lane is
well inside that. Its cells shrank through the cell list, the synthesis mapping and the
RTL (runs/records/r29_cell_choice.rst, r30_mapping.rst and r31_rtl_registers.rst).

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Release
     - Die (um)
     - Die area (um²)
     - Core area (um²)
   * - ``ufr_lane``
     - 1.0 and 1.1
     - 134.784 × 90.450
     - 12,191.2
     - 11,709.4
   * - ``ufr_lane``
     - 2.0
     - 115.344 × 77.490
     - 8,938.0
     - 8,526.2
   * - ``hopen_ufr`` (6 lanes)
     - 1.0 and 1.1
     - 419.040 × 209.520
     - 87,797.3
     - 85,100.5
   * - ``hopen_ufr`` (6 lanes)
     - 2.0
     - 370.224 × 185.760
     - 68,772.8
     - 66,389.6

The release 1.0 RTL was frozen from commit e85aff3 with the first outlines as area goals.
After freeze an RTL change needs a reason from a report, a review or a failing test,
and its commit gives that reason.

- The buffer SRAMs stand in the north-west and north-east corners of the core and the
  ring SRAM between them on the north edge. Each is turned so that its pin edge, a
  vertical side, faces the logic in the middle of the lane: MY for the west buffer
  SRAM and the ring SRAM, R0 for the east buffer SRAM. The kit's SRAM abstracts leave
  pin 0 in the corner next to the macro's own M4 supply rail, and once a macro is
  turned by R90 the router finds no access to it (DRT-0073), so the SRAMs keep a
  vertical pin edge. Every SRAM pin sits on an M4 track.
- Keep-out halos are 1.08 um beside and 2.16 um below each SRAM.
- Every signal port is on M5 on the south edge, which faces the spine. From west to
  east they are grouped as row input, configuration, ``lane_en`` and ``core_clk`` at
  the middle, weights, drain and results, and scan.
- The grid has rails on M1 and M2 and straps on M5 and M6, with the VDD and VSS pins on
  M6 for the top to join. The SRAMs' M4 supply rails cross the M5 straps and are joined
  to them.
- Signals and the clock use M1 to M6.

Lane port budgets
-----------------

Every lane input is launched by a register in its column's station on the spine, and
every lane output is captured by one, so each port path is shared between the station
and the lane.

- The station's part of an input path is the register's clock to output (about 65 ps
  at SS), the route to the lane pin and one repeater. For the farthest pin (half the
  port edge plus up to 40 um across the spine, about 115 um) the route takes about
  85 ps, so the station needs about 160 ps with the 5% derate. The lane's part is its
  port buffer, the route to the input register and the setup, about 90 ps.
- We give the outside 300 ps of the 909 ps cycle on every lane input and output,
  counted from the mean clock arrival at the lane's registers. That is almost twice the
  station's estimate, and it leaves the lane 909 − 27 − 300 = 582 ps. Outputs are split
  the same way. The minimum delays are 0 ps, so the lane's input registers hold without
  credit for the station's clock to output.
- ``lane_en`` drives the root clock gate, whose clock arrives at the lane pin about one
  insertion delay ahead of the registers that the budget counts from. It gets 200 ps,
  the station's own share with 40 ps of margin, so that the lane keeps the insertion
  delay, the gate's setup and the route inside 909 − 27 − 200 = 682 ps. The path is
  timed again flat at the top.
- Ports are driven by BUFx2_ASAP7_75t_R and loaded with 4 fF, as the top's other ports.

The flat timing of both levels (scripts/flat_timing.tcl) counts every port budget of the
top from the register that the top's own sign-off picks, the one nearest the mean clock
arrival over the top's own registers, because the lanes' registers would move that mean.
It also holds the core clock's spread over the top's own registers to 50 ps at SS. The
spread is taken on arrivals midway between early and late, as sign-off's skew figure is,
because the late arrivals carry the 5% derate on the whole insertion; the late spread is
printed beside it.

Top floorplan
-------------

The lanes stand in two rows of ceil(LANES/2) columns. Lane c is in the north row in R0
and lane c + ceil(LANES/2) in the south row mirrored (MX), so every port edge faces the
spine and each column shares one spine station. Lane corners sit on a 0.432 um grid
across (8 sites, 9 M5 tracks), so the lane's M5 pins land on the top's tracks, and on a
2.16 um grid up the die (8 rows).

- With the release 2.0 lane at 115.344 × 77.490 um, the column pitch is the lane width
  plus a 9.9 um channel, rounded up to the grid, 125.280 um. The channels are therefore
  9.936 um (limit 10 um).
- With a 2.16 um margin on each side, three columns give a width of 370.224 um, and the
  2:1 outline a height of 185.760 um (68,772.8 um², 21.7% below release 1.1's
  87,797.3 um², and 13.0% below the 79,017 um² target).
- The north row starts at 105.84 um and the south row ends at 79.65 um, so the spine is
  26.19 um tall. Its rows stop 1.62 um short of the lane port edges, which leaves 85 rows
  of 365.9 um (8,397 um²). The top's synthesized cells and taps fill 42.1% of them.
- The channel sets the spine, since the die is 2:1 and the lanes' height is fixed. At
  the 5 um channels of release 1.1 the spine of the smaller lanes had 61 rows, which the
  top's cells filled to 66% at placement and 73% after the clock tree, and at 6 um it
  had 69 rows. In both trials the global route needed 26 rounds of rerouting to clear
  its overflow, against 2 in release 1.1, and at 6 um spine paths read up to 1 ns short
  of the period after it (runs/records/r32_top_trials.rst). At 8 um (77 rows) the
  release build's global route still overflowed after 24 rounds, on the rows under the
  lanes' pins (runs/records/r36_release20_build.rst).
- The channel is therefore at its limit, and the top's own cells are made smaller where
  they crowd the spine. Every add in the top takes a Brent-Kung carry tree, and the
  weight generator's multiplier takes its compressor tree on FAx1 cells, as the lane's
  multipliers do. The top then synthesizes to 23,816 cells against 29,080. The first
  global route of a trial had 1,927 overflowing edges against 3,231 at 8 um
  (runs/records/r37_top_congestion.rst), and the built top's global route cleared its
  overflow in 2 rounds (runs/records/r38_release20_top.rst).
- At 7 or 8 lanes the same rules give four columns, 490.320 × 244.080 um, with a spine
  of 84.51 um, much more than the top's cells need.
- ``s_axis_*`` and the other inputs are on the west edge and ``res_*`` on the east
  edge, all inside the spine band, on M4 and M6. The scan ports of the chains whose
  lane lies wholly in the east half (chains 8 to 11 and 20 to 23 at 6 lanes) are on
  the east edge too, since from the west edge the path to those chain heads crosses the
  whole die and missed flat setup (runs/records/r43_top_smoke_builds.rst). ``core_clk`` and ``fab_clk`` enter at
  the middle of the band on the west edge, and the core clock runs as a trunk along the
  spine to the lane pins, which sit at the middle of each lane's port edge.
- FIFO and decoder sit at the west end, the column stations along the spine and the
  reduction and output register at the east end.
- Top signals use M1 to M7, with M7 over the lanes. M8 and M9 carry power only.

Power grid and bumps
--------------------

- The supply enters from bumps on a 50 um grid centred on the die, VDD and VSS in a
  checkerboard. The release 2.0 unit takes 7 × 4 = 28 of them at 6 lanes (release 1.1,
  8 × 4 = 32).
- The top mesh has M8 and M9 straps of 1.9 um, VDD and VSS alternating 1.0 um apart
  (a 5.8 um pitch a pair), so about two thirds of each layer is supply metal. The
  first mesh, with one pair of 1.6 um straps every 25 um, dropped 4.9% on VDD and 5.4%
  on VSS at sign-off (R18), because sign-off takes about 0.4 ohm a square on M7 to M9.
- M7 straps of 0.544 um cross the lanes' M6 supply pins, a VDD and a VSS strap 0.8 um
  apart in every 5.4 um. The grid analysis draws a lane's current at the middle of
  each of its supply pins, so the offset puts a strap of each net within 0.9 um of the
  middle of every lane. Top signals barely use M7 (219 um in R18).
- In the spine, M1 and M2 rails, M5 straps (0.12 um, a pair every 2.7 um) and M6
  straps (0.288 um, a pair every 5.4 um) feed the top's cells. The M5 pairs stand twice
  as close as in the lane, since the spine's clock gates and buffers draw more current
  per row.
- Via cut pitches are 0.1 × 0.08 um between M6 and M7, 0.156 um between M7 and M8 and
  0.228 um between M8 and M9, which keeps the cut spacing legal and gives each crossing 15,
  48 and 72 cuts.
- The static drop target is 3% at 1.25 times full load, that is 2.4% at full load since
  static drop scales with current. We give 0.7% to the lane (from its pins) and 1.7% to
  the top (bumps to lane pins and top cells), since the two drops add.
- In the top analysis each lane draws its full-load power (its cells in the sustained
  run plus 10 mW of SRAM: 3.5 mW for each buffer SRAM and 3.0 mW for the ring SRAM,
  estimates, since the SRAM models carry no power) at its M6 supply pins. The check fails
  if a lane draws nothing. The sign-off feed points lie on every M9 strap of the bump's
  net under its 16 um pad, one a micron along the strap.
