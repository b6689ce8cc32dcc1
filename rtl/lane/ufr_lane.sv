// One lane: row buffers, transform, extension ring, evaluator and accumulators.
module ufr_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [92:0] in_data,
  input  logic        in_weight_valid,
  input  logic [31:0] in_weight,
  input  logic        cfg_start,
  input  logic [30:0] cfg_coset,
  input  logic        acc_drain,
  output logic        acc_valid,
  output logic [50:0] acc_data,
  output logic        lane_idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,         // chains are stitched in the netlist
  output logic [3:0]  scan_out
);

  logic        clk;
  logic        lane_rst_n;
  logic        clear;
  logic        row_valid;
  logic        weight_valid;
  logic        coset_load;
  logic        drain;
  logic        in_busy;
  logic        bfly_busy;
  logic        eval_busy;
  logic        acc_busy;

  logic        word_available;
  logic        word_fetch;
  logic        word_valid;
  logic [61:0] word_data;
  logic        block_retire;

  logic [3:0]  scale_addr;
  logic [30:0] scale_data;
  logic        scale_ready;
  logic        ring_full;
  logic        ring_alloc;
  logic        ring_push;
  logic        ext_wen;
  logic [6:0]  ext_waddr;
  logic [63:0] ext_wdata;
  logic        ext_ren;
  logic [6:0]  ext_raddr;
  logic [63:0] ext_rdata;

  logic        term_valid;
  logic [2:0]  term_point;
  logic [31:0] term_data;
  logic        term_last;

  // CONTROL AND INPUT REGISTERS
  ufr_lane_ctl u_ctl (
    .core_clk        (core_clk),
    .lane_en         (lane_en),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_weight_valid (in_weight_valid),
    .cfg_start       (cfg_start),
    .acc_drain       (acc_drain),
    .in_busy         (in_busy),
    .bfly_busy       (bfly_busy),
    .eval_busy       (eval_busy),
    .acc_busy        (acc_busy),
    .clk             (clk),
    .lane_rst_n      (lane_rst_n),
    .clear           (clear),
    .row_valid       (row_valid),
    .weight_valid    (weight_valid),
    .coset_load      (coset_load),
    .drain           (drain),
    .lane_idle       (lane_idle),
    .scan_out        (scan_out)
  );

  // ROW BUFFERS
  ufr_lane_in u_in (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .clear          (clear),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .block_retire   (block_retire),
    .word_available (word_available),
    .word_fetch     (word_fetch),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .busy           (in_busy)
  );

  // TRANSFORM
  ufr_bfly u_bfly (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .clear          (clear),
    .test_mode      (test_mode),
    .word_available (word_available),
    .word_fetch     (word_fetch),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .scale_addr     (scale_addr),
    .scale_data     (scale_data),
    .scale_ready    (scale_ready),
    .ring_full      (ring_full),
    .ring_alloc     (ring_alloc),
    .ring_push      (ring_push),
    .ext_wen        (ext_wen),
    .ext_waddr      (ext_waddr),
    .ext_wdata      (ext_wdata),
    .busy           (bfly_busy)
  );

  // EXTENSION RING
  ufr_rf_128x64 u_ext (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wen       (ext_wen),
    .waddr     (ext_waddr),
    .wdata     (ext_wdata),
    .ren       (ext_ren),
    .raddr     (ext_raddr),
    .rdata     (ext_rdata)
  );

  // EVALUATOR
  ufr_eval u_eval (
    .clk          (clk),
    .clear        (clear),
    .test_mode    (test_mode),
    .coset_load   (coset_load),
    .cfg_coset    (cfg_coset),
    .weight_valid (weight_valid),
    .in_weight    (in_weight[30:0]),   // bit 31 is zero by construction
    .block_retire (block_retire),
    .ring_alloc   (ring_alloc),
    .ring_push    (ring_push),
    .ring_full    (ring_full),
    .ext_ren      (ext_ren),
    .ext_raddr    (ext_raddr),
    .ext_rdata    (ext_rdata),
    .scale_addr   (scale_addr),
    .scale_data   (scale_data),
    .scale_ready  (scale_ready),
    .term_valid   (term_valid),
    .term_point   (term_point),
    .term_data    (term_data),
    .term_last    (term_last),
    .busy         (eval_busy)
  );

  // ACCUMULATORS
  ufr_acc u_acc (
    .clk        (clk),
    .clear      (clear),
    .test_mode  (test_mode),
    .term_valid (term_valid),
    .term_point (term_point),
    .term_data  (term_data),
    .term_last  (term_last),
    .drain      (drain),
    .acc_valid  (acc_valid),
    .acc_data   (acc_data),
    .busy       (acc_busy)
  );

endmodule
