`timescale 1ns/1ps
// Scan shift through every chain of the lane netlist.
module ufr_lane_chains_tb;

  localparam int CHAINS = 4;
  localparam int LIMIT = 2000;

  // PINS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_en = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [92:0]  in_data = '0;
  logic         in_weight_valid = 1'b0;
  logic [31:0]  in_weight = '0;
  logic         cfg_start = 1'b0;
  logic [30:0]  cfg_coset = '0;
  logic         acc_drain = 1'b0;
  logic         acc_valid;
  logic [50:0]  acc_data;
  logic         lane_idle;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ufr_lane dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .lane_en         (lane_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_weight_valid (in_weight_valid),
    .in_weight       (in_weight),
    .cfg_start       (cfg_start),
    .cfg_coset       (cfg_coset),
    .acc_drain       (acc_drain),
    .acc_valid       (acc_valid),
    .acc_data        (acc_data),
    .lane_idle       (lane_idle),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK
  real core_half_ns = 0.4545;

  initial begin : core_clock
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // CHAINS
  logic start = 1'b0;
  logic done;

  ufr_chain_check #(.CHAINS(CHAINS), .LIMIT(LIMIT)) u_core_chains (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // EXPECTED LENGTHS
  int expected [CHAINS];

  initial begin : lengths
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value))
        expected[k] = value;
      else
        $display("ERROR no stitched length given for chain %0d", k);
    end
  end

  initial begin : main
    int longest;
    int errors;

    // RESET AND ROWS
    // Five blocks go in, and the shift starts while the butterfly reads
    // them and writes the ring, so the enables are busy just before
    // scan_en rises.
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    cfg_coset = next_random();
    cfg_start = 1'b1;
    @(negedge core_clk);
    cfg_start = 1'b0;
    repeat (8) @(negedge core_clk);
    for (int row = 0; row < 40; row++) begin
      in_valid = 1'b1;
      in_data = {next_random(), next_random(), next_random()};
      @(negedge core_clk);
    end
    in_valid = 1'b0;
    repeat (120) @(negedge core_clk);

    // SHIFT
    scan_en = 1'b1;
    test_mode = 1'b1;
    #0.01;
    $display("shift starts at %0.3f ns", $realtime);
    core_half_ns = 5.0;
    repeat (4) @(negedge core_clk);
    start = 1'b1;

    // The shift mode leaves the resets and the functional inputs free, so
    // they take random values here, which must not disturb a chain.
    while (!done) begin
      @(negedge core_clk);
      rst_n = next_random() % 8 != 0;
      lane_en = next_random() % 2 == 0;
      in_valid = next_random() % 2 == 0;
      in_data = {next_random(), next_random(), next_random()};
      in_weight_valid = next_random() % 2 == 0;
      in_weight = next_random();
      cfg_start = next_random() % 2 == 0;
      cfg_coset = next_random();
      acc_drain = next_random() % 2 == 0;
    end
    $display("shift ends at %0.3f ns", $realtime);

    // VERDICT
    longest = 0;
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors += u_core_chains.judge(k, k, expected[k]);
      if (u_core_chains.length[k] > longest)
        longest = u_core_chains.length[k];
    end
    $display("FIGURE scan_chain_longest %0d", longest);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
