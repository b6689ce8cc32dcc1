// SRAM enables stay low through scan shift.
module ufr_shift_tb;

  localparam int LANES = 6;                       // kept equal to the design's default
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam int SHIFT_CYCLES = 3000;

  // PINS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b1;
  logic err_protocol;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
  bit shifting = 1'b0;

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

  // SRAM ENABLE MONITOR
  logic [3*LANES-1:0] enables;
  int enable_cycles = 0;
  int errors = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_enable
    assign enables[3*lane]     = dut.g_lane[lane].u_lane.u_in.u_sram0.u_macro.ce_in;
    assign enables[3*lane + 1] = dut.g_lane[lane].u_lane.u_in.u_sram1.u_macro.ce_in;
    assign enables[3*lane + 2] = dut.g_lane[lane].u_lane.u_ext.u_macro.wen_in
                               | dut.g_lane[lane].u_lane.u_ext.u_macro.ren_in;
  end

  always @(enables or shifting) begin
    if (shifting && enables != 0) begin
      errors++;
      $display("ERROR at %0.3f ns: SRAM enables %06h high in shift", $realtime, enables);
    end
  end

  always @(posedge core_clk) begin
    if (!shifting && enables != 0) enable_cycles++;
  end

  // STREAM
  task automatic send(logic [31:0] header, logic [31:0] value, logic last);
    s_axis_tdata <= #0.05 {header, next_random(), next_random(), value};
    s_axis_tlast <= #0.05 last;
    s_axis_tvalid <= #0.05 1'b1;
    @(posedge fab_clk);
    while (!s_axis_tready) @(posedge fab_clk);
    s_axis_tvalid <= #0.05 1'b0;
  endtask

  initial begin : main
    #40;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (100) @(posedge fab_clk);

    // functional traffic so that the SRAMs are busy when shift starts
    send(32'h1, 64, 1'b0);
    send(32'h2, (32'd1 << LANES) - 1, 1'b0);
    send(32'h3, next_random(), 1'b0);
    for (int k = 5; k >= 0; k--) send(32'h10 + 32'(k), next_random(), k == 0);
    for (int row = 0; row < 160; row++) send(32'h0, next_random(), 1'b0);

    // shift with random pins
    @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #0.01;
    shifting = 1'b1;
    core_half_ns = 5.0;
    fab_half_ns = 5.0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      scan_in = {next_random(), next_random()};
      s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
      s_axis_tvalid = next_random() % 2 == 0;
      s_axis_tlast = next_random() % 2 == 0;
      res_ready = next_random() % 2 == 0;
      core_rst_n = next_random() % 8 != 0;
      fab_rst_n = next_random() % 8 != 0;
    end

    if (enable_cycles == 0) begin
      errors++;
      $display("ERROR: no SRAM enable seen in functional traffic, so the monitor is not connected");
    end
    $display("functional cycles with an SRAM enable: %0d, shift cycles: %0d", enable_cycles, SHIFT_CYCLES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s)", errors);
    $finish;
  end

  initial begin : watchdog
    #100000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
