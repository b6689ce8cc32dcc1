`timescale 1ns/1ps

module ufr_acc_tb;

  localparam int TERMS = 20000;

  logic        clk = 1'b0;
  logic        clear = 1'b1;
  logic        term_valid = 1'b0;
  logic [2:0]  term_point = '0;
  logic [31:0] term_data = '0;
  logic        term_last = 1'b0;
  logic        acc_drain = 1'b0;      // as seen at the lane port
  logic        drain = 1'b0;          // after the lane input register
  logic        acc_valid;
  logic [50:0] acc_data;
  logic        busy;

  ufr_acc dut (
    .clk        (clk),
    .clear      (clear),
    .test_mode  (1'b0),
    .term_valid (term_valid),
    .term_point (term_point),
    .term_data  (term_data),
    .term_last  (term_last),
    .drain      (drain),
    .acc_valid  (acc_valid),
    .acc_data   (acc_data),
    .busy       (busy)
  );

  always #0.4545 clk = ~clk;

  always @(posedge clk) begin
    drain <= acc_drain;
  end

  longint unsigned expected [8];
  int errors = 0;
  int cycle = 0;
  int drain_cycle = -100;
  int valid_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BLOCK HOOK
  always @(negedge clk) begin
    if (dut.block_done !== (term_valid & term_last)) begin
      $display("ERROR block_done %b with term_valid %b term_last %b", dut.block_done, term_valid, term_last);
      errors++;
    end
  end

  // DRAIN TIMING AND VALUES
  always @(negedge clk) begin
    if (acc_valid) begin
      if (cycle != drain_cycle + 3 + valid_count) begin
        $display("ERROR acc_valid in cycle %0d, drain at the port in cycle %0d", cycle, drain_cycle);
        errors++;
      end
      if (acc_data !== expected[valid_count][50:0]) begin
        $display("ERROR drain word %0d is %h, expected %h", valid_count, acc_data, expected[valid_count][50:0]);
        errors++;
      end
      valid_count++;
    end else if (cycle > drain_cycle + 2 && cycle <= drain_cycle + 10) begin
      $display("ERROR acc_valid low in cycle %0d, drain at the port in cycle %0d", cycle, drain_cycle);
      errors++;
    end
  end

  task automatic step();
    @(negedge clk);
  endtask

  task automatic run_drain();
    acc_drain = 1'b1;
    drain_cycle = cycle;
    valid_count = 0;
    step();
    acc_drain = 1'b0;
    repeat (14) step();
    if (valid_count != 8) begin
      $display("ERROR %0d drain words, expected 8", valid_count);
      errors++;
    end
    if (busy) begin
      $display("ERROR busy after the drain");
      errors++;
    end
  endtask

  task automatic run_terms(int count, int gap_percent);
    for (int i = 0; i < count; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        term_valid = 1'b0;
        step();
      end
      term_valid = 1'b1;
      term_point = 3'($urandom_range(7));
      case ($urandom_range(3))
        0: term_data = 32'hFFFF_FFFF;
        1: term_data = 32'($urandom_range(15));
        default: term_data = $urandom;
      endcase
      term_last = $urandom_range(7) == 0;
      expected[term_point] = expected[term_point] + 64'(term_data);
      step();
    end
    term_valid = 1'b0;
    term_last  = 1'b0;
    step();
  endtask

  initial begin
    for (int j = 0; j < 8; j++) begin
      expected[j] = 0;
    end
    repeat (3) step();
    clear = 1'b0;
    step();

    // CLEARED STATE
    run_drain();

    // RANDOM TERMS, BACK TO BACK AND WITH GAPS
    run_terms(TERMS, 0);
    run_drain();
    run_drain();
    run_terms(TERMS, 40);
    run_drain();

    // EVERY TERM ON ONE ENTRY
    for (int i = 0; i < 64; i++) begin
      term_valid = 1'b1;
      term_point = 3'd5;
      term_data  = 32'hFFFF_FFFF;
      term_last  = 1'b0;
      expected[5] = expected[5] + 64'hFFFF_FFFF;
      step();
    end
    term_valid = 1'b0;
    step();
    run_drain();

    // CLEAR
    clear = 1'b1;
    step();
    clear = 1'b0;
    for (int j = 0; j < 8; j++) begin
      expected[j] = 0;
    end
    run_drain();
    run_terms(500, 20);
    run_drain();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
