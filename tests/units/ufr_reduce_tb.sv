// Unit test of the cross-lane sum, the final reduction and the result port.
module ufr_reduce_tb #(
  parameter int LANES = 8
);
  localparam int COLUMNS = (LANES + 1) / 2;
  localparam longint unsigned P = 64'd2013265921;
  localparam longint unsigned LANE_MAX = (64'd1 << 53) - 1;  // keeps the total below 2^56

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [LANES-1:0] lane_mask = '0;
  logic [LANES-1:0] acc_valid = '0;
  logic [55:0]      acc_data [LANES];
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
      default: return {$urandom, $urandom} & LANE_MAX;
    endcase
  endfunction

  // EXPECTED WORDS
  longint unsigned expected [$];
  longint unsigned drained [LANES][8];
  int unsigned     words = 0;
  int unsigned     stall_percent = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", res_data));
      end else begin
        longint unsigned value;
        value = expected.pop_front();
        if (res_data !== 32'(value)) fail($sformatf("word %0d: %h, expected %h", words, res_data, value));
        if (res_last !== (words % 8 == 7)) fail($sformatf("word %0d: res_last %b", words, res_last));
      end
      words++;
    end
  end

  always @(negedge clk) begin
    res_ready = ($urandom % 100) >= stall_percent;
  end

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
    for (int j = 0; j < 8; j++) begin
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) total += drained[lane][j];
      end
      expected.push_back(total % P);
    end
    while (!buffer_free) @(negedge clk);
    for (int step = 0; step < 8 + COLUMNS - 1; step++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        int j;
        column = lane % COLUMNS;
        j = step - column;
        // A masked lane drives stale values, which must not count.
        acc_valid[lane] = (j >= 0) && (j < 8) && (mask[lane] || (kind == 4));
        acc_data[lane]  = (j >= 0) && (j < 8) ? 56'(drained[lane][j]) : 56'({$urandom, $urandom});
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
    stall_percent = 70;
    for (int round = 0; round < 40; round++) begin
      logic [LANES-1:0] mask;
      mask = LANES'($urandom);
      drain(mask, 5);
    end
    stall_percent = 0;
    while (expected.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
    if (!buffer_free) fail("buffer not free after the last word");

    // A reset drops the words still held.
    drain(8'hFF, 5);
    repeat (COLUMNS + 4) @(negedge clk);
    stall_percent = 100;
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    repeat (3) @(negedge clk);
    if (res_valid) fail("res_valid after reset");
    if (!buffer_free) fail("buffer not free after reset");
    stall_percent = 0;

    $display("%0d result words", words);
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
