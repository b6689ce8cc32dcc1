Hopen-UFR interface
===================

Hopen-UFR takes trace rows on a 128-bit AXI4-Stream in the fabric clock domain and
returns the eight coset values of the first sumcheck round polynomial on a 32-bit
valid/ready stream in the core clock domain. This note gives what is seen at the top
ports and at the lane ports, fully enough to verify from. The arithmetic is in
plan.rst.

Top ports
---------

``hopen_ufr`` has one parameter, ``LANES`` (6 to 8). ``SCAN_CHAINS`` is
``4 * LANES + 2``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz
   * - ``fab_rst_n``
     - in
     - 1
     -
     - Fabric reset, active low, asynchronous assertion
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 128
     - fab
     - Stream beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - fab
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - fab
     - Last beat of a packet or of a round
   * - ``s_axis_tready``
     - out
     - 1
     - fab
     - Registered. Low while either domain's logic is in reset
   * - ``res_data``
     - out
     - 32
     - core
     - Result word, canonical (below p)
   * - ``res_valid``
     - out
     - 1
     - core
     - Result valid
   * - ``res_last``
     - out
     - 1
     - core
     - High with the eighth word of a round
   * - ``res_ready``
     - in
     - 1
     - core
     - Result ready
   * - ``err_protocol``
     - out
     - 1
     - core
     - Sticky protocol error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Opens every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Scan chain outputs

A beat transfers on a rising ``fab_clk`` edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A result word transfers on a rising ``core_clk`` edge
where ``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is high and
``res_ready`` is low, ``res_valid``, ``res_data`` and ``res_last`` hold. Every output
leaves a register, and every input enters one.

Stream beats
------------

Every beat carries a header in ``TDATA[127:96]``.

.. list-table::
   :header-rows: 1

   * - Header
     - Beat
     - Value
   * - ``0x00000000``
     - row
     - A in ``[30:0]``, B in ``[62:32]``, C in ``[94:64]``
   * - ``0x00000001``
     - ``BLOCK_COUNT``
     - N in ``[31:0]``, legal from 1 to 2^20
   * - ``0x00000002``
     - ``LANE_MASK``
     - mask in ``[31:0]``, cut to ``LANES`` bits, legal when nonzero after the cut
   * - ``0x00000003``
     - ``COSET``
     - g in ``[30:0]``
   * - ``0x00000010`` + k
     - ``CHALLENGE`` k, k from 0 to 19
     - r_k in ``[30:0]``
   * - any other
     - unknown register
     - always an error

Every beat with a nonzero header is a configuration beat, an unknown register included.
Bits 31, 63 and 95 of a row and bits above 30 of ``COSET`` and ``CHALLENGE`` values are
ignored. Bits 95 to 32 of a configuration beat are ignored. Every 31-bit value is taken
modulo p (a value from p to 2^31 - 1 stands for itself minus p), so every 31-bit value
is legal. ``g = 0`` is legal and gives s(0) in all eight words.

Rounds
------

A round is a configuration packet followed by its rows.

- The packet is ``BLOCK_COUNT``, ``LANE_MASK``, ``COSET``, then ``CHALLENGE n-1`` down
  to ``CHALLENGE 0``, with TLAST on its last beat only. Here n is the number of bits of
  N - 1 (n = 0 for N = 1, so that packet has three beats, and n = 20 for N = 2^20).
- The rows follow as exactly 8N row beats with TLAST on the last row only. Row 8b + i
  is row i of block b.
- After all rows of the round, the unit sends eight result words, s(g·ω^j) in the
  bit-reversed order of j given below, with ``res_last`` on the eighth. plan.rst
  defines s and ω.
- A new packet may follow the last row at once. Its first beat waits in the FIFO until
  the previous round's results have left the lanes, which holds ``s_axis_tready`` low
  once the FIFO is full.

Blocks go to the lanes of the mask in round-robin order. Block b goes to the
(b mod m)-th set bit of the mask, counting from bit 0, where m is the number of set
bits. The order of rows and of rounds is kept. A round's result words never mix with
another round's.

Result words
------------

The words of a round leave in bit-reversed point order, because the neighbouring
engine's first butterfly stage reads points j and j + 4 together.

.. list-table::
   :header-rows: 1

   * - Word
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Point j
     - 0
     - 4
     - 2
     - 6
     - 1
     - 5
     - 3
     - 7
   * - Valid from cycle
     - F
     - F + 4
     - F + 5
     - F + 6
     - F + 7
     - F + 8
     - F + 9
     - F + 10

``res_last`` is high with the eighth word only (j = 7).

The drained sums enter an eight-entry output buffer, entry j holding s(g·ω^j), one
entry a cycle in order of j. The lane columns drain one cycle apart (column c holds
lanes c and c + C, with C = ceil(``LANES`` / 2) columns). If the lanes of column 0 raise
``acc_valid`` in cycle d, entry j is written at the end of cycle d + C + 3 + j. The output
register loads the next word in the order above at the end of the first cycle that
follows the write of its entry and in which the register is empty or its word
transfers. So F = d + C + 5 (d + 8 at 6 lanes), and the cycles in the table hold while
``res_ready`` is high from cycle F on. With ``res_ready`` low, a word holds in the
register and the words behind it wait in the buffer, each leaving no earlier than the
table gives.

With the lanes idle and the output buffer empty, the first word of a round is valid at
most 160 ``core_clk`` cycles after the ``s_axis`` transfer of its last row.

The next round's drain starts only once the buffer holds no entry and the reduction is
empty, so an entry is never written before the previous round's word in it has been
loaded into the output register. The eighth word of a round may still wait in the
register, under ``res_ready`` low, while the next round drains.

Release 1.0 sent the words in natural order, j from 0 to 7, with word k valid from
cycle F + k − 1. Its first word came in the same cycle F, and its last word and free
buffer three cycles earlier.

Protocol errors
---------------

The decoder is in one of four states: idle (no configuration), packet (receiving a
configuration packet), round (rows expected) and done (all rows received, the round
drains). Each error below sets ``err_protocol``.

.. list-table::
   :header-rows: 1

   * - Case
     - State
     - Outcome
   * - ``BLOCK_COUNT`` beat
     - round
     - The round is aborted (error), and the beat starts a new packet
   * - ``BLOCK_COUNT`` beat
     - packet
     - The packet in progress is rejected (error), and the beat starts a new packet
   * - ``BLOCK_COUNT`` beat
     - done or idle
     - The beat starts a new packet (no error). In done it waits as above
   * - N of 0 or above 2^20
     - packet
     - The packet is rejected (error)
   * - Mask zero after the cut to ``LANES`` bits
     - packet
     - The packet is rejected (error)
   * - Any beat other than the next one in the packet's order (row, unknown register,
       another register)
     - packet
     - The packet is rejected (error), and the beat is dropped
   * - TLAST before the packet's last beat, or no TLAST on it
     - packet
     - The packet is rejected (error)
   * - Row beat, or configuration beat other than ``BLOCK_COUNT``
     - idle
     - The beat is dropped (error)
   * - Configuration beat other than ``BLOCK_COUNT``
     - round
     - The round is aborted (error), and the beat is dropped
   * - Row with TLAST before the round's last row
     - round
     - The round is aborted (error), and the row is dropped
   * - Last row of the round without TLAST
     - round
     - The round is aborted (error)
   * - Configuration beat other than ``BLOCK_COUNT``, or row beat
     - done
     - The beat is dropped (error). The finished round still delivers its words

A rejected packet leaves the decoder idle, so every beat is dropped until the next
``BLOCK_COUNT`` beat. An aborted round gives no result words, and every lane is cleared
before the next round starts. A round that has received all its rows always delivers
its eight words.

``err_protocol`` stays high until a packet is accepted on its TLAST beat with no error
since that packet's ``BLOCK_COUNT`` beat. The abort or rejection that the
``BLOCK_COUNT`` beat itself caused counts, so the packet that aborts a round leaves the
flag high. The flag's delay from the beat that sets or clears it is free, and its
changes keep the order of the beats. A core reset clears the flag.

Resets
------

Both reset pins are asynchronous at assertion and are synchronized in their own clock
domain by two flops. The logic resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``fab_rst_n`` alone
     - 24 ``fab_clk`` and 32 ``core_clk`` cycles
     - ``s_axis_tready`` is low from the third ``fab_clk`` edge after the pin falls
       (the second, unless the pin falls inside the first synchronizer flop's setup
       window) and stays low to the end of the reset. Every beat not yet taken by the decoder is
       discarded, the FIFO is emptied on both sides, a round whose last row has not
       reached the decoder is aborted (error) and a packet in progress is discarded
       (error). A round whose rows have all reached the decoder still delivers its
       words. Lanes and results are kept
   * - ``core_rst_n`` alone
     - 24 ``fab_clk`` and 32 ``core_clk`` cycles
     - The request crosses to the fabric side, which drops ``s_axis_tready`` and
       acknowledges. Only then is the core logic behind the FIFO reset.
       ``s_axis_tready`` is low from the 24th ``fab_clk`` edge after the pin falls to the
       end of the reset. The FIFO is emptied on both sides, and the configuration, every
       lane (enabled or not), the result path and ``err_protocol`` are cleared.
       ``res_valid`` is low from the fourth ``core_clk`` edge after the pin falls (the
       third, unless the pin falls inside the first synchronizer flop's setup window)
   * - both
     - as above
     - As a core reset. The order of the two releases is free

While the logic behind a port is in reset, the port accepts no transfer. After the
last reset pin rises, ``s_axis_tready`` rises within 64 ``fab_clk`` cycles, and the
beat accepted in the first cycle with ``s_axis_tready`` high is processed.

Lane ports
----------

``ufr_lane`` has no parameters. All its ports are on ``core_clk``. Every output leaves a
register and every input enters one, except ``lane_en``, which drives the lane's root
clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Lane clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``lane_en``
     - in
     - 1
     - Root clock gate enable
   * - ``in_valid``
     - in
     - 1
     - Row valid
   * - ``in_ready``
     - out
     - 1
     - Row ready
   * - ``in_data``
     - in
     - 93
     - A in ``[30:0]``, B in ``[61:31]``, C in ``[92:62]``, canonical
   * - ``in_weight_valid``
     - in
     - 1
     - Weight word valid
   * - ``in_weight``
     - in
     - 32
     - Weight word e·R² mod p for the oldest block without one
   * - ``cfg_start``
     - in
     - 1
     - Clears all round state and starts the scale table
   * - ``cfg_coset``
     - in
     - 31
     - Coset generator g, canonical, taken with ``cfg_start``
   * - ``acc_drain``
     - in
     - 1
     - Starts the drain of the eight accumulators
   * - ``acc_valid``
     - out
     - 1
     - Drained value valid
   * - ``acc_data``
     - out
     - 51
     - Drained value, the exact sum of the point's terms since ``cfg_start``, below
       2^51
   * - ``lane_idle``
     - out
     - 1
     - The lane holds no row, block, weight or operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The top keeps these rules, and the lane relies on them.

- ``lane_en`` is high from at least one cycle before any event at a lane input (a row,
  a weight, ``cfg_start``, ``acc_drain``, ``rst_n`` low) until at least eight cycles
  after it, and through the whole round for lanes of the mask. During a core reset and
  for eight cycles after, every lane's ``lane_en`` is high.
- A row transfers in a cycle where ``in_valid`` and ``in_ready`` are both high.
  ``in_ready`` is high only when the lane can take a row in that cycle and in the
  next. The lane counts rows itself, eight to a block, from ``cfg_start``.
- No row or weight is sent until the fourth cycle after ``cfg_start``.
- Weight words arrive in block order, one per block. The weight for the lane's k-th
  block is sent only after that block's first row has transferred. The lane takes a
  new block's first row only while it holds fewer than 16 blocks whose weight has not
  been used, so its 16-entry weight queue cannot overflow.
- A lane gets at most 2^20 blocks between two ``cfg_start`` pulses, so that its 51-bit
  sums cannot wrap (with terms of p − 1 they would after 1,118,482 terms). The top
  keeps this because a round has at most 2^20 blocks (``BLOCK_COUNT``) and every
  round, aborted or not, starts with ``cfg_start`` at every lane, masked lanes
  included.
- ``acc_drain`` is sent only while ``lane_idle`` is high. ``acc_valid`` is then high for
  exactly eight consecutive cycles, starting three cycles after ``acc_drain``, with the
  values of points 0 to 7 in order. A drain does not clear the accumulators.
- ``lane_idle`` is low by the second cycle after a row transfer, ``cfg_start`` or
  ``acc_drain``. The top reads it no earlier than three cycles after its last event into
  that lane.

Shared resources
----------------

Where requests can meet on one address or resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting requests
     - Outcome
   * - Buffer SRAM (single port)
     - A butterfly read and a staging write in one cycle
     - The read wins. The write waits in the staging, and ``in_ready`` falls when the
       staging is full
   * - Buffer SRAM slot
     - A write into a slot that the butterfly has not finished reading
     - Cannot occur. A slot is written only after the butterfly has released it
   * - Extension ring (1R1W)
     - A read and a write of one word in one cycle
     - Cannot occur. A slot is read only after its last word is written, and written
       again only after it is read
   * - Accumulator entries
     - Two terms for one entry in consecutive cycles
     - Both are added. The accumulate step reads and writes an entry in one cycle
   * - Accumulator entries
     - A term and a drain
     - Cannot occur. A drain is sent only to an idle lane
   * - Row bus
     - Rows for two lanes of one column
     - Rows stay in order. A lane that is not ready holds the bus
   * - Weight path
     - A weight and its block's first row
     - The weight is sent after the row
   * - Configuration
     - A packet and a running round
     - A ``BLOCK_COUNT`` beat aborts the round (error). A packet after the round's last
       row waits until the round's results have left the lanes
   * - Drain
     - Drain and ``res_ready`` low
     - A round's drain starts only when the eight-word output buffer is empty. Meanwhile
       the next round runs
