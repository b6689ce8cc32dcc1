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
in order of j and reduced below p.

Number representation
---------------------

- A field element is 31 bits in a 32-bit slot. The decoder reduces every input value
  modulo p with one conditional subtraction, since 2^31 < 2p. Everything behind the
  decoder is canonical.
- Products use Montgomery multiplication, mont(a, b) = a·b·R^−1 mod p with R = 2^32.
  For this p, −p^−1 mod 2^32 = p − 2 and m·p = (m << 31) − (m << 27) + m, so the
  reduction is shifts and adders. For any 31-bit a and b, a·b < R·p, so the reduced
  value is below 2p and one conditional subtraction makes it canonical.
- Twiddles, coset scale factors for A and B, and the low equality table are held in
  Montgomery form (x·R mod p). The Montgomery product of a datum and a constant is then
  canonical.
- A·B of two data picks up R^−1. We cancel it by scaling column C with plain constants
  (g^k/8, not times R), so C carries R^−1 too, and by sending the weight word
  w = eq·R² mod p. The evaluator forms t′ = mont(A, B) − C′ = (A·B − C)·R^−1 and then
  mont(t′, w) = (A·B − C)·eq.
- Accumulators are carry-save, with 56-bit sum and carry words. A term is below 2^32, a
  round has at most 2^20 blocks of eight terms per point, so a lane's sum is below 2^52
  and the sum over eight lanes below 2^55. 56 bits never wrap, and the drained value
  (sum + carry) mod 2^56 is exact.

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
   holds (g^k/8)·R for columns A and B and g^k/8 for column C. This folds the 1/8 in.
3. Forward size-8 transform by decimation in time from bit-reversed to natural order:
   three stages of four butterflies (a, b) → (a + ω^k·b, a − ω^k·b).

The result is X_j = X(g·ω^j) for A and B, and C(g·ω^j)·R^−1 for C. The model in
model/ computes this path and checks it against direct interpolation and evaluation on
the coset.

Equality weights
----------------

One weight is needed per block, once every 12 cycles at 8 lanes. The generator has one
Montgomery multiplier of latency 4 and computes a weight as one independent product.

- A 16-entry low table of eq over b[3:0] and r_0 to r_3, in Montgomery form, is built at
  round start from the challenges (14 products after the two first-level entries).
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

At the full rate the lanes need 1.5 core cycles a row. The fabric delivers at most one
row each 1.375 core cycles, and the row bus one a cycle, so the lanes set the rate and
the FIFO and the lanes' staging absorb the difference through ``s_axis_tready``.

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
     - Scale tables, weight queue, A·B − C and weighting on one multiplier
   * - ``ufr_acc``
     - flops
     - Eight carry-save accumulators, drain through one 56-bit adder

- Staging. The staging holds up to one block of rows (8 rows). From row 4 on, each row
  completes three column words, and all of them go through the one SRAM port, so about
  five rows are still unwritten when the stream delivers at its full rate. A staging of
  four rows would drop ``in_ready`` on every block and stall the row bus that all lanes
  share. ``in_ready`` is high only with room for two more rows, since the lane sees a
  transfer one cycle late through its input register.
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
  7 cycles after issue (operand read, multiplier latency 4, modular addition and
  write-back). Blocks follow each other with no idle cycle. The working registers hold
  canonical values, so 31 bits each.
- Extension ring. Ten block slots of 12 words. Word 12s + 4c + q holds column c's coset
  values X_q and X_(q+4). The butterfly reserves a slot when it starts a block and
  writes it, and the evaluator reads a slot after its last word is written.
- Evaluator. Twelve reads give the eight points of a block, in the order 0, 4, 1, 5, 2,
  6, 3, 7. One multiplier serves both products, since a block needs 16 products every
  96 cycles and the ring reads set the pace anyway. The products A·B issue in the
  phases 2 to 5 and 10 to 13 of a block, and the weightings four cycles after each, so
  the two never meet. A block starts at most every 17 cycles.
- Weight queue. Sixteen entries of weight words, filled in block order from
  ``in_weight`` and popped when the evaluator starts a block.
- Accumulators. The accumulate step reads one of eight entries, adds the term by 3:2
  compression and writes the entry back in one cycle, with the entry select
  registered and no timing exception. The drain shares the read mux.
- Scale tables. At ``cfg_start`` the evaluator's multiplier builds the table from g in
  32 cycles, while the first block's rows arrive. Entries 0 and 8 are the constants
  R/8 and 1/8, so 14 entries are flops. The butterfly's scaling stage waits for the
  table, which never happens at the full rate.
- Round clear. ``cfg_start`` (and the lane reset) clears the staging, the block slots,
  the held-block count, the weight queue, every pipeline's valid bits including the
  multipliers', the ring pointers and the accumulators, and loads g. The sequencer
  sends it to every lane before each round, so an aborted round leaves nothing
  behind.

Block latency
-------------

The target is at most 144 core cycles from the last row accepted on ``s_axis_`` to the
accumulators, with the lane idle, for every block of a round, the first included. The
first-stage butterflies of a column pair need rows i and i + 4, so the schedule starts
a block before its last row is written.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register, FIFO write, pointer synchronization, read
     - 7
   * - Decoder and row bus to the farthest lane (four stations and the lane input
       register)
     - 6
   * - Staging and SRAM write of the last column words (12 words through one port)
     - 8
   * - Butterfly schedule after the last pair is available
     - 90
   * - Pipeline tail, extension SRAM write and read
     - 10
   * - Evaluator, two multiplications, accumulate
     - 16
   * - Total
     - 137

The margin is 7 cycles. At round start the weight and scale tables are built in
parallel with the first rows and stay off this path.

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
domains and act synchronously, since the kit's scan flops have no asynchronous reset.
interface.rst gives each reset's effect alone and together and its minimum length. The
minimum length of 24 ``fab_clk`` and 32 ``core_clk`` cycles covers the two-flop
synchronizers on both sides, the core reset request and acknowledge, the FIFO pointer
clearing and the eight cycles for which every lane's ``lane_en`` is held high after the
core reset, so that masked lanes are reset too.

Scan
----

Every flop is a scan flop. Chains never mix clock domains, never end on a
synchronizer's first stage and hold at most 2,000 flops. Each lane has four chains
between its ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has ``4·LANES + 2`` chains.
Chain 4L + c runs through lane L's chain c and through top core-domain flops near it,
and the last two chains hold the fabric-domain flops.
