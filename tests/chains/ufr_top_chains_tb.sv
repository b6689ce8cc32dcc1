`timescale 1ns/1ps
// Scan shift through every chain of the top netlist and its lanes.
module ufr_top_chains_tb;

  localparam int LANES = 6;                       // kept equal to the design's default
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam int CORE_CHAINS = 4 * LANES;
  localparam int LIMIT = 2000;

  // PINS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_last;
  logic         res_ready = 1'b1;
  logic         err_protocol;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hopen_ufr dut (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .err_protocol  (err_protocol),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real core_half_ns = 0.4545;
  real fab_half_ns = 0.625;

  initial begin : core_clock
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  initial begin : fab_clock
    #0.3;
    forever begin
      #(fab_half_ns);
      fab_clk = ~fab_clk;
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
  // The core_clk chains run through the top and on through a lane, and
  // the last two chains hold the fab_clk flops.
  logic start = 1'b0;
  logic core_done;
  logic fab_done;

  ufr_chain_check #(.CHAINS(CORE_CHAINS), .LIMIT(LIMIT), .SEED(64'h2545_f491_4f6c_dd1d)) u_core_chains (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in[CORE_CHAINS-1:0]),
    .scan_out (scan_out[CORE_CHAINS-1:0]),
    .done     (core_done)
  );

  ufr_chain_check #(.CHAINS(2), .LIMIT(LIMIT), .SEED(64'h7f4a_7c15_9e37_79b9)) u_fab_chains (
    .clk      (fab_clk),
    .start    (start),
    .scan_in  (scan_in[SCAN_CHAINS-1:CORE_CHAINS]),
    .scan_out (scan_out[SCAN_CHAINS-1:CORE_CHAINS]),
    .done     (fab_done)
  );

  // EXPECTED LENGTHS
  int expected [SCAN_CHAINS];

  initial begin : lengths
    int value;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      expected[k] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value))
        expected[k] = value;
      else
        $display("ERROR no stitched length given for chain %0d", k);
    end
  end

  // STREAM
  task automatic send(logic [31:0] header, logic [31:0] value, logic last);
    s_axis_tdata <= #0.05 {header, next_random(), next_random(), value};
    s_axis_tlast <= #0.05 last;
    s_axis_tvalid <= #0.05 1'b1;
    @(posedge fab_clk);
    while (s_axis_tready !== 1'b1)
      @(posedge fab_clk);
    s_axis_tvalid <= #0.05 1'b0;
  endtask

  initial begin : main
    int longest;
    int errors;

    // RESET AND ROUND
    // A round with every lane enabled is running when the shift starts,
    // so the SRAM enables are busy just before scan_en rises.
    #40;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (100) @(posedge fab_clk);
    send(32'h1, 64, 1'b0);
    send(32'h2, (32'd1 << LANES) - 1, 1'b0);
    send(32'h3, next_random(), 1'b0);
    for (int k = 5; k >= 0; k--)
      send(32'h10 + 32'(k), next_random(), k == 0);
    for (int row = 0; row < 160; row++)
      send(32'h0, next_random(), 1'b0);

    // SHIFT
    @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #0.01;
    $display("shift starts at %0.3f ns", $realtime);
    core_half_ns = 5.0;
    fab_half_ns = 5.0;
    repeat (4) @(negedge core_clk);
    start = 1'b1;

    // The shift mode leaves the resets and the functional inputs free, so
    // they take random values here, which must not disturb a chain.
    while (!(core_done && fab_done)) begin
      @(negedge core_clk);
      s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
      s_axis_tvalid = next_random() % 2 == 0;
      s_axis_tlast = next_random() % 2 == 0;
      res_ready = next_random() % 2 == 0;
      core_rst_n = next_random() % 8 != 0;
      fab_rst_n = next_random() % 8 != 0;
    end
    $display("shift ends at %0.3f ns", $realtime);

    // VERDICT
    longest = 0;
    errors = 0;
    for (int k = 0; k < CORE_CHAINS; k++) begin
      errors += u_core_chains.judge(k, k, expected[k]);
      if (u_core_chains.length[k] > longest)
        longest = u_core_chains.length[k];
    end
    for (int k = 0; k < 2; k++) begin
      errors += u_fab_chains.judge(k, CORE_CHAINS + k, expected[CORE_CHAINS + k]);
      if (u_fab_chains.length[k] > longest)
        longest = u_fab_chains.length[k];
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
