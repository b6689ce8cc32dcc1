// First sumcheck round unit with the univariate skip over p = 15*2^27 + 1.
module hopen_ufr #(
  parameter int LANES = 6
) (
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,
  output logic [31:0]            res_data,
  output logic                   res_valid,
  output logic                   res_last,
  input  logic                   res_ready,
  output logic                   err_protocol,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [4*LANES+1:0]     scan_in,
  output logic [4*LANES+1:0]     scan_out
);

  localparam int SCAN_CHAINS = 4 * LANES + 2;

  // RESETS
  logic core_request;
  logic core_acknowledge;
  logic fabric_request;
  logic flush_acknowledge;
  logic result_rst_n;
  logic logic_rst_n;
  logic lane_hold;
  logic fifo_flush;
  logic fabric_abort;

  ufr_core_reset u_core_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_request    (fabric_request),
    .core_acknowledge  (core_acknowledge),
    .core_request      (core_request),
    .flush_acknowledge (flush_acknowledge),
    .result_rst_n      (result_rst_n),
    .logic_rst_n       (logic_rst_n),
    .lane_hold         (lane_hold),
    .fifo_flush        (fifo_flush),
    .fabric_abort      (fabric_abort)
  );

  // STREAM INPUT AND FIFO
  logic         write_clear;
  logic         write_valid;
  logic [128:0] write_data;
  logic [4:0]   write_free;
  logic         beat_valid;
  logic [128:0] beat;
  logic         beat_ready;

  ufr_stream_in u_stream_in (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .core_request      (core_request),
    .flush_acknowledge (flush_acknowledge),
    .fabric_request    (fabric_request),
    .core_acknowledge  (core_acknowledge),
    .write_clear       (write_clear),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_free        (write_free)
  );

  ufr_async_fifo u_fifo (
    .fab_clk     (fab_clk),
    .core_clk    (core_clk),
    .test_mode   (test_mode),
    .write_clear (write_clear),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_free  (write_free),
    .flush       (fifo_flush),
    .read_valid  (beat_valid),
    .read_data   (beat),
    .read_ready  (beat_ready)
  );

  // DECODER
  logic             rows_open;
  logic             lanes_free;
  logic             round_start;
  logic             round_abort;
  logic             round_received;
  logic [LANES-1:0] lane_mask;
  logic [30:0]      coset;
  logic             eq_begin;
  logic             eq_abort;
  logic [4:0]       challenge_count;
  logic [20:0]      packet_block_count;
  logic             challenge_valid;
  logic [4:0]       challenge_index;
  logic [30:0]      challenge_value;
  logic             block_dealt;
  logic             row_valid;
  logic [92:0]      row_data;
  logic [2:0]       row_lane;
  logic             row_first;
  logic             row_ready;

  ufr_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk                (core_clk),
    .rst_n              (logic_rst_n),
    .test_mode          (test_mode),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .beat_ready         (beat_ready),
    .fabric_abort       (fabric_abort),
    .rows_open          (rows_open),
    .lanes_free         (lanes_free),
    .round_start        (round_start),
    .round_abort        (round_abort),
    .round_received     (round_received),
    .lane_mask          (lane_mask),
    .coset              (coset),
    .eq_begin           (eq_begin),
    .eq_abort           (eq_abort),
    .challenge_count    (challenge_count),
    .packet_block_count (packet_block_count),
    .challenge_valid    (challenge_valid),
    .challenge_index    (challenge_index),
    .challenge_value    (challenge_value),
    .block_dealt        (block_dealt),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_lane           (row_lane),
    .row_first          (row_first),
    .row_ready          (row_ready),
    .err_protocol       (err_protocol)
  );

  // EQUALITY WEIGHTS
  logic        weight_valid;
  logic [30:0] weight;
  logic        weight_ready;

  ufr_eq_gen u_eq_gen (
    .clk             (core_clk),
    .rst_n           (logic_rst_n),
    .test_mode       (test_mode),
    .begin_packet    (eq_begin),
    .challenge_count (challenge_count),
    .block_count     (packet_block_count),
    .abort_round     (eq_abort),
    .challenge_valid (challenge_valid),
    .challenge_index (challenge_index),
    .challenge_value (challenge_value),
    .block_dealt     (block_dealt),
    .weight_valid    (weight_valid),
    .weight          (weight),
    .weight_ready    (weight_ready)
  );

  // SEQUENCER
  logic             bus_empty;
  logic             lane_event;
  logic             lanes_idle;
  logic             buffer_free;
  logic             start_valid;
  logic             drain;
  logic             spine_flush;
  logic [LANES-1:0] lane_enable;

  ufr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (core_clk),
    .rst_n          (logic_rst_n),
    .round_start    (round_start),
    .round_abort    (round_abort),
    .round_received (round_received),
    .lane_mask      (lane_mask),
    .bus_empty      (bus_empty),
    .lane_event     (lane_event),
    .lanes_idle     (lanes_idle),
    .buffer_free    (buffer_free),
    .rows_open      (rows_open),
    .lanes_free     (lanes_free),
    .start_valid    (start_valid),
    .drain          (drain),
    .flush          (spine_flush),
    .lane_enable    (lane_enable)
  );

  // SPINE
  logic [LANES-1:0] lane_en;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_in_valid;
  logic [92:0]      lane_in_data [LANES];
  logic [LANES-1:0] lane_in_ready;
  logic [LANES-1:0] lane_weight_valid;
  logic [31:0]      lane_weight [LANES];
  logic [LANES-1:0] lane_cfg_start;
  logic [30:0]      lane_cfg_coset [LANES];
  logic [LANES-1:0] lane_acc_drain;
  logic [LANES-1:0] lane_acc_valid;
  logic [50:0]      lane_acc_data [LANES];
  logic [LANES-1:0] lane_idle;

  ufr_dist #(
    .LANES (LANES)
  ) u_dist (
    .clk               (core_clk),
    .rst_n             (logic_rst_n),
    .test_mode         (test_mode),
    .flush             (spine_flush),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_lane          (row_lane),
    .row_first         (row_first),
    .row_ready         (row_ready),
    .start_valid       (start_valid),
    .start_coset       (coset),
    .lane_mask         (lane_mask),
    .weight_valid      (weight_valid),
    .weight            (weight),
    .weight_ready      (weight_ready),
    .lane_enable       (lane_enable),
    .lane_hold         (lane_hold),
    .drain             (drain),
    .lane_en           (lane_en),
    .lane_rst_n        (lane_rst_n),
    .lane_in_valid     (lane_in_valid),
    .lane_in_data      (lane_in_data),
    .lane_in_ready     (lane_in_ready),
    .lane_weight_valid (lane_weight_valid),
    .lane_weight       (lane_weight),
    .lane_cfg_start    (lane_cfg_start),
    .lane_cfg_coset    (lane_cfg_coset),
    .lane_acc_drain    (lane_acc_drain),
    .lane_idle         (lane_idle),
    .bus_empty         (bus_empty),
    .lane_event        (lane_event),
    .lanes_idle        (lanes_idle)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ufr_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (lane_rst_n[i]),
      .lane_en         (lane_en[i]),
      .in_valid        (lane_in_valid[i]),
      .in_ready        (lane_in_ready[i]),
      .in_data         (lane_in_data[i]),
      .in_weight_valid (lane_weight_valid[i]),
      .in_weight       (lane_weight[i]),
      .cfg_start       (lane_cfg_start[i]),
      .cfg_coset       (lane_cfg_coset[i]),
      .acc_drain       (lane_acc_drain[i]),
      .acc_valid       (lane_acc_valid[i]),
      .acc_data        (lane_acc_data[i]),
      .lane_idle       (lane_idle[i]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[4*i +: 4]),
      .scan_out        (scan_out[4*i +: 4])
    );
  end

  // Scan chains are stitched in the netlist, so the top's own chain outputs
  // are tied low here.
  assign scan_out[SCAN_CHAINS-1:4*LANES] = '0;

  // RESULT PATH
  ufr_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (core_clk),
    .rst_n       (result_rst_n),
    .test_mode   (test_mode),
    .lane_mask   (lane_mask),
    .acc_valid   (lane_acc_valid),
    .acc_data    (lane_acc_data),
    .buffer_free (buffer_free),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready)
  );

endmodule
