`timescale 1ns/1ps
// Four-state check that no control output is unknown after the reset.
module ufr_fourstate_tb;

  localparam int LANES = 6;
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam real CORE_HALF_NS = 0.4545;
  localparam real FAB_HALF_NS = 0.625;
  localparam real UNKNOWN_NS = 5.0;      // inputs left unknown at the start
  localparam real RESET_NS = 30.0;       // 32 core and 24 fabric cycles
  localparam int CHECK_CYCLES = 4000;
  localparam int READY_LIMIT = 64;       // fabric cycles from release to s_axis_tready
  localparam int BEATS = 11;
  localparam string ROUND = "tests/cases/rounds/n1";

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_last;
  logic         res_ready;
  logic         err_protocol;
  logic         scan_en;
  logic         test_mode;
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FAB_HALF_NS) fab_clk = ~fab_clk;

  // ROUND DATA
  logic [127:0] beat_data [BEATS];
  logic         beat_last [BEATS];
  logic [31:0]  expected [8];

  task automatic load_round();
    int handle;
    string line;
    int count;
    logic [127:0] data;
    logic last;
    logic error;
    handle = $fopen({ROUND, ".beats"}, "r");
    if (handle == 0) begin
      $display("ERROR cannot read %s.beats", ROUND);
      $display("FAIL");
      $finish;
    end
    count = 0;
    while ($fgets(line, handle)) begin
      if (line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h", data, last, error) == 3 && count < BEATS) begin
        beat_data[count] = data;
        beat_last[count] = last;
        count++;
      end
    end
    $fclose(handle);
    handle = $fopen({ROUND, ".results"}, "r");
    if (handle == 0 || count != BEATS) begin
      $display("ERROR cannot read the round %s", ROUND);
      $display("FAIL");
      $finish;
    end
    void'($fgets(line, handle));
    if ($fscanf(handle, "%h %h %h %h %h %h %h %h", expected[0], expected[1], expected[2], expected[3],
                expected[4], expected[5], expected[6], expected[7]) != 8) begin
      $display("ERROR cannot read %s.results", ROUND);
      $display("FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  // UNKNOWN OUTPUTS
  // Outputs are sampled on falling edges, where registered values are
  // settled in a zero-delay simulation.
  bit checking = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("ERROR %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge fab_clk) begin
    if (checking) begin
      samples++;
      check_known("s_axis_tready", s_axis_tready);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_known("res_valid", res_valid);
      check_known("res_last", res_last);
      check_known("err_protocol", err_protocol);
    end
  end

  // RESULTS
  // Words leave in bit-reversed point order, so word k carries point point_of_word[k].
  int point_of_word [8] = '{0, 4, 2, 6, 1, 5, 3, 7};
  int words = 0;
  int wrong_words = 0;

  always @(negedge core_clk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if ($isunknown(res_data) || words >= 8 || res_data !== expected[point_of_word[words % 8]]
          || res_last !== (words == 7)) begin
        wrong_words++;
        $display("ERROR result word %0d (point %0d) is %h, last %b", words, point_of_word[words % 8], res_data,
                 res_last);
      end
      words++;
    end
  end

  // STIMULUS
  int ready_cycles;

  initial begin
    load_round();

    // Every flop and every input starts unknown.
    core_rst_n = 1'bx;
    fab_rst_n = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    res_ready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #(UNKNOWN_NS);
    $display("FIGURE fourstate_unknown_at_start %0d",
             $isunknown(s_axis_tready) + $isunknown(res_valid) + $isunknown(res_last) + $isunknown(err_protocol));

    // BOTH RESETS
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;

    // READY
    ready_cycles = 0;
    while (s_axis_tready !== 1'b1 && ready_cycles < READY_LIMIT) begin
      @(negedge fab_clk);
      ready_cycles++;
    end
    $display("FIGURE fourstate_ready_fab_cycles %0d", ready_cycles);
    if (s_axis_tready !== 1'b1)
      $display("ERROR s_axis_tready is not high %0d fabric cycles after the reset", READY_LIMIT);

    // ROUND
    // A beat transfers on the rising edge after a falling edge that saw
    // s_axis_tready high, since s_axis_tready leaves a register.
    if (s_axis_tready === 1'b1) begin
      for (int i = 0; i < BEATS; i++) begin
        s_axis_tdata = beat_data[i];
        s_axis_tlast = beat_last[i];
        s_axis_tvalid = 1'b1;
        ready_cycles = 0;
        while (s_axis_tready !== 1'b1 && ready_cycles < CHECK_CYCLES) begin
          @(negedge fab_clk);
          ready_cycles++;
        end
        @(negedge fab_clk);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    // IDLE TAIL
    repeat (CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    $display("FIGURE fourstate_samples %0d", samples);
    $display("FIGURE fourstate_unknown_samples %0d", unknown_samples);
    $display("FIGURE fourstate_result_words %0d", words);
    if (unknown_samples == 0 && words == 8 && wrong_words == 0 && samples > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
