// Lane root clock gate, input registers, internal reset and idle flag.
module ufr_lane_ctl (
  input  logic        core_clk,
  input  logic        lane_en,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_weight_valid,
  input  logic        cfg_start,
  input  logic        acc_drain,
  input  logic        in_busy,
  input  logic        bfly_busy,
  input  logic        eval_busy,
  input  logic        acc_busy,
  output logic        clk,
  output logic        lane_rst_n,
  output logic        clear,
  output logic        row_valid,
  output logic        weight_valid,
  output logic        coset_load,
  output logic        drain,
  output logic        lane_idle,
  output logic [3:0]  scan_out
);

  // ROOT CLOCK
  ufr_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (lane_en),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // INPUT REGISTERS
  // Row data and weight words go straight into the staging and the weight
  // queue, which are their input registers.
  always_ff @(posedge clk) begin
    lane_rst_n   <= rst_n;
    clear        <= cfg_start | ~rst_n;
    row_valid    <= in_valid;
    weight_valid <= in_weight_valid;
    drain        <= acc_drain;
  end

  // The evaluator's coset register takes cfg_coset in the port cycle, and
  // also during reset, to give the table built after reset a defined g.
  assign coset_load = cfg_start | ~rst_n;

  // IDLE FLAG
  always_ff @(posedge clk) begin
    lane_idle <= ~(clear | row_valid | weight_valid | drain | in_busy | bfly_busy | eval_busy | acc_busy);
  end

  assign scan_out = '0;

endmodule
