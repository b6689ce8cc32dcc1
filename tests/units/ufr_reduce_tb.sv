// Unit test of the cross-lane sum, the final reduction and the result port.
module ufr_reduce_tb #(
  parameter int LANES = 8
);
  localparam int COLUMNS = (LANES + 1) / 2;
  localparam longint unsigned P = 64'd2013265921;
  localparam longint unsigned SUM_MAX = (64'd1 << 51) - 1;          // widest sum the reduction takes
  localparam longint unsigned LANE_MAX = SUM_MAX / LANES;             // keeps every total below 2^51
  localparam longint unsigned ROUND_MAX = (64'd1 << 20) * (P - 1);   // 2^20 terms of p - 1

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [LANES-1:0] lane_mask = '0;
  logic [LANES-1:0] acc_valid = '0;
  logic [50:0]      acc_data [LANES];
  logic             buffer_free;
  logic [31:0]      res_data;
  logic             res_valid;
  logic             res_last;
  logic             res_ready = 1'b0;

  ufr_reduce #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .lane_mask   (lane_mask),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .buffer_free (buffer_free),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic longint unsigned random_value(int kind);
    case (kind)
      0: return 64'd0;
      1: return LANE_MAX;
      2: return P * ($urandom % 1000);
      3: return P * ({$urandom, $urandom} % (LANE_MAX / P)) + P - 1;
      6: return ROUND_MAX;
      7: return SUM_MAX;
      8: return quotient_edge();
      default: return {$urandom, $urandom} % (LANE_MAX + 1);
    endcase
  endfunction

  // A sum whose bits 50 to 27 are 15q or 15q + 14, where the quotient by 15
  // changes.
  function automatic longint unsigned quotient_edge();
    longint unsigned high;
    high = 15 * ($urandom % 1118482) + (($urandom % 2) == 0 ? 0 : 14);
    if (high >= (64'd1 << 24)) high = high - 15;
    return (high << 27) | 64'($urandom % (1 << 27));
  endfunction

  // EXPECTED WORDS
  longint unsigned expected [$];
  longint          first_cycles [$];              // F of each drained round
  longint unsigned drained [LANES][8];
  int unsigned     words = 0;
  int unsigned     stall_percent = 0;
  int              stall_plan [8] = '{default: 0}; // cycles of res_ready low from each word's first
  longint          cycle = 0;
  int unsigned     stalled = 0;                   // cycles with a word on the port and res_ready low

  always @(posedge clk) cycle <= cycle + 1;

  // WORD TIMING
  // Word k is due at F plus its table row, or in the cycle after word k - 1 leaves, whichever is later. The
  // first word of a round may also wait for the last word of the round before.
  longint      previous_transfer = -100;
  bit          shown = 1'b0;
  longint      shown_cycle;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic        previous_last;

  function automatic int word_offset(int word);
    return word == 0 ? 0 : word + 3;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (previous_valid && !previous_ready) begin
        if (!res_valid) fail($sformatf("word %0d: res_valid fell without a transfer", words));
        else if (res_data !== previous_data || res_last !== previous_last) begin
          fail($sformatf("word %0d changed while stalled", words));
        end
      end
      if (first_cycles.size() != 0) begin
        int     word;
        longint due;
        word = words % 8;
        due = first_cycles[0] + word_offset(word);
        if (previous_transfer + 1 > due) due = previous_transfer + 1;
        if (res_valid && !shown) begin
          shown = 1'b1;
          shown_cycle = cycle;
          if (cycle != due) begin
            fail($sformatf("word %0d: valid from F+%0d, expected F+%0d", words, cycle - first_cycles[0],
                           due - first_cycles[0]));
          end
        end else if (!res_valid && cycle == due) begin
          fail($sformatf("word %0d: not valid at F+%0d", words, cycle - first_cycles[0]));
        end
      end
      if (res_valid && !res_ready) stalled++;
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word %h", res_data));
        end else begin
          longint unsigned value;
          value = expected.pop_front();
          if (res_data !== 32'(value)) fail($sformatf("word %0d: %h, expected %h", words, res_data, value));
          if (res_last !== (words % 8 == 7)) fail($sformatf("word %0d: res_last %b", words, res_last));
        end
        if (words % 8 == 7 && first_cycles.size() != 0) void'(first_cycles.pop_front());
        previous_transfer = cycle;
        shown = 1'b0;
        words++;
      end
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_last = res_last;
  end

  always @(negedge clk) begin
    int shown_cycles;
    shown_cycles = shown ? int'(cycle - shown_cycle) : 0;
    if (res_valid && shown_cycles < stall_plan[words % 8]) res_ready = 1'b0;
    else res_ready = ($urandom % 100) >= stall_percent;
  end

  // A reset drops the round in the output and the bench starts again at a round boundary.
  task automatic reset_pulse();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    first_cycles.delete();
    words = (words + 7) / 8 * 8;
    shown = 1'b0;
    previous_valid = 1'b0;
    previous_transfer = -100;
  endtask

  task automatic wait_words();
    while (expected.size() != 0) @(negedge clk);
  endtask

  // DRAIN
  // Lanes of column c give their values one cycle after column c - 1, as the
  // spine stations stagger acc_drain.
  task automatic drain(logic [LANES-1:0] mask, int kind);
    longint unsigned total;
    if (mask == '0) mask = 1;  // the decoder never lets a zero mask through
    lane_mask = mask;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 8; j++) drained[lane][j] = random_value(kind == 5 ? $urandom % 5 : kind);
    end
    // words leave in bit-reversed point order
    for (int k = 0; k < 8; k++) begin
      int j;
      j = {k[0], k[1], k[2]};
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) total += drained[lane][j];
      end
      expected.push_back(total % P);
    end
    while (!buffer_free) @(negedge clk);
    for (int step = 0; step < 8 + COLUMNS - 1; step++) begin
      @(negedge clk);
      if (step == 0) first_cycles.push_back(cycle + COLUMNS + 5);
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        int j;
        column = lane % COLUMNS;
        j = step - column;
        // A masked lane drives stale values, which must not count.
        acc_valid[lane] = (j >= 0) && (j < 8) && (mask[lane] || (kind == 4));
        acc_data[lane]  = (j >= 0) && (j < 8) ? 51'(drained[lane][j]) : 51'({$urandom, $urandom});
      end
    end
    @(negedge clk);
    acc_valid = '0;
    if (buffer_free) fail("buffer free right after a drain");
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) acc_data[lane] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (!buffer_free) fail("buffer not free after reset");

    drain(8'hFF, 0);
    drain(8'hFF, 1);
    drain(8'h01, 2);
    drain(8'h80, 3);
    drain(8'h5A, 4);

    // The largest sums, each on one lane: a round's bound and the widest value
    drain(8'h01, 6);
    drain(8'h10, 6);
    drain(8'h02, 7);
    for (int round = 0; round < 40; round++) begin
      drain(LANES'(1) << ($urandom % LANES), 8);
    end
    stall_percent = 70;
    for (int round = 0; round < 40; round++) begin
      logic [LANES-1:0] mask;
      mask = LANES'($urandom);
      drain(mask, 5);
    end
    stall_percent = 0;
    wait_words();
    repeat (4) @(negedge clk);
    if (!buffer_free) fail("buffer not free after the last word");

    // res_ready low from the first cycle of one word
    for (int word = 0; word < 8; word++) begin
      for (int length = 1; length <= 3; length++) begin
        stall_plan = '{default: 0};
        stall_plan[word] = length;
        drain(LANES'($urandom), 5);
        wait_words();
      end
    end

    // res_ready low at every word
    stall_plan = '{default: 1};
    drain('1, 5);
    wait_words();
    stall_plan = '{3, 1, 4, 1, 5, 2, 6, 2};
    drain('1, 5);
    wait_words();

    // The next round drains behind a held word. Behind word 7 its words follow at once, behind an earlier
    // word its drain waits for the buffer.
    for (int word = 0; word < 8; word++) begin
      stall_plan = '{default: 0};
      stall_plan[word] = 30;
      drain(LANES'($urandom), 5);
      drain(LANES'($urandom), 5);
      wait_words();
    end

    // A reset while word k is held drops its round, and the next round is exact.
    for (int word = 0; word < 8; word++) begin
      stall_plan = '{default: 0};
      stall_plan[word] = 8;
      drain(LANES'($urandom), 5);
      while (!(res_valid && words % 8 == word && shown && cycle - shown_cycle >= 3)) @(negedge clk);
      reset_pulse();
      repeat (2) @(negedge clk);
      if (res_valid) fail($sformatf("res_valid after a reset at word %0d", word));
      if (!buffer_free) fail($sformatf("buffer not free after a reset at word %0d", word));
      stall_plan = '{default: 0};
      drain(LANES'($urandom), 5);
      wait_words();
    end

    // A reset drops the words still held.
    drain(8'hFF, 5);
    repeat (COLUMNS + 4) @(negedge clk);
    stall_percent = 100;
    repeat (20) @(negedge clk);
    reset_pulse();
    repeat (2) @(negedge clk);
    if (res_valid) fail("res_valid after reset");
    if (!buffer_free) fail("buffer not free after reset");
    stall_percent = 0;

    $display("%0d result words, %0d stalled cycles", words, stalled);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
