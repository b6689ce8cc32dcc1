// Unit test of the row and weight spine with randomly stalling lanes.
module ufr_dist_tb #(
  parameter int LANES = 8
);

  localparam int COLUMNS = (LANES + 1) / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic             flush = 1'b0;
  logic             row_valid = 1'b0;
  logic [92:0]      row_data = '0;
  logic [2:0]       row_lane = '0;
  logic             row_first = 1'b0;
  logic             row_ready;
  logic             start_valid = 1'b0;
  logic [30:0]      start_coset = '0;
  logic [LANES-1:0] lane_mask = '0;
  logic             weight_valid = 1'b0;
  logic [30:0]      weight = '0;
  logic             weight_ready;
  logic [LANES-1:0] lane_enable = '0;
  logic             lane_hold = 1'b0;
  logic             drain = 1'b0;
  logic [LANES-1:0] lane_en;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_in_valid;
  logic [92:0]      lane_in_data [LANES];
  logic [LANES-1:0] lane_in_ready = '0;
  logic [LANES-1:0] lane_weight_valid;
  logic [31:0]      lane_weight [LANES];
  logic [LANES-1:0] lane_cfg_start;
  logic [30:0]      lane_cfg_coset [LANES];
  logic [LANES-1:0] lane_acc_drain;
  logic [LANES-1:0] lane_idle = '1;
  logic             bus_empty;
  logic             lane_event;
  logic             lanes_idle;

  ufr_dist #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .flush             (flush),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_lane          (row_lane),
    .row_first         (row_first),
    .row_ready         (row_ready),
    .start_valid       (start_valid),
    .start_coset       (start_coset),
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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  // LANE MODELS
  // Per-lane rings of what each lane is due, in order.
  localparam int RING = 1024;

  logic [92:0]  rows_due [LANES][RING];
  logic [30:0]  weights_due [LANES][RING];
  int unsigned  rows_pushed [LANES];
  int unsigned  rows_popped [LANES];
  int unsigned  weights_pushed [LANES];
  int unsigned  weights_popped [LANES];
  int unsigned  firsts_seen [LANES];
  int unsigned  weights_seen [LANES];
  int unsigned  starts_seen [LANES];
  int unsigned  drain_cycle [LANES];
  int unsigned  rows_left = 0;
  int unsigned  cycle = 0;
  int unsigned  ready_percent = 70;

  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_valid[lane] && lane_in_ready[lane]) begin
        if (rows_popped[lane] == rows_pushed[lane]) begin
          fail($sformatf("lane %0d: row that was not sent to it", lane));
        end else begin
          if (lane_in_data[lane] !== rows_due[lane][rows_popped[lane] % RING]) fail($sformatf("lane %0d: row out of order", lane));
          if (rows_due[lane][rows_popped[lane] % RING][92]) firsts_seen[lane]++;
          rows_popped[lane]++;
        end
        rows_left--;
      end
      if (lane_weight_valid[lane]) begin
        if (weights_seen[lane] >= firsts_seen[lane]) fail($sformatf("lane %0d: weight ahead of its block's first row", lane));
        if (weights_popped[lane] == weights_pushed[lane]) begin
          fail($sformatf("lane %0d: weight that was not sent to it", lane));
        end else begin
          if (lane_weight[lane] !== {1'b0, weights_due[lane][weights_popped[lane] % RING]}) fail($sformatf("lane %0d: weight out of order", lane));
          weights_popped[lane]++;
        end
        weights_seen[lane]++;
      end
      if (lane_cfg_start[lane]) begin
        starts_seen[lane]++;
        if (lane_cfg_coset[lane] !== start_coset) fail($sformatf("lane %0d: coset with cfg_start", lane));
      end
      if (lane_acc_drain[lane]) drain_cycle[lane] = cycle;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) lane_in_ready[lane] = ($urandom % 100) < ready_percent;
  end

  // SOURCES
  // Weights follow the rule of the weight generator: the weight of a block
  // is offered only after its first row has entered the spine.
  logic [30:0] weight_queue [$];
  int          weight_lane_queue [$];
  int          block_lane [$];

  function automatic int lane_after(logic [LANES-1:0] mask, int lane);
    for (int i = 1; i <= LANES; i++) begin
      if (mask[(lane + i) % LANES]) return (lane + i) % LANES;
    end
    return -1;
  endfunction

  // A transfer happens at the edge after a negedge where valid and ready
  // were both high, since ready only changes at edges.
  bit weight_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (weight_valid && weight_ready_seen) begin
      weight_valid = 1'b0;
    end
    if (!weight_valid && weight_queue.size() != 0 && ($urandom % 3) == 0) begin
      weight_valid = 1'b1;
      weight       = weight_queue.pop_front();
    end
    weight_ready_seen = weight_ready;
  end

  // With give_up set, the round stops at the first row that waits 50 cycles.
  bit give_up = 1'b0;

  task automatic send_round(logic [LANES-1:0] mask, int blocks);
    int lane;
    int waited;
    lane_mask   = mask;
    lane_enable = '1;
    @(negedge clk);
    while (!bus_empty) @(negedge clk);
    start_coset = $urandom;
    start_valid = 1'b1;
    @(negedge clk);
    start_valid = 1'b0;
    repeat (4) @(negedge clk);
    lane = lane_after(mask, LANES - 1);
    for (int b = 0; b < blocks; b++) begin
      for (int r = 0; r < 8; r++) begin
        logic [92:0] row;
        row = {r == 0, 92'({$urandom, $urandom, $urandom})};
        row_valid = 1'b1;
        row_data  = row;
        row_lane  = 3'(lane);
        row_first = r == 0;
        waited = 0;
        while (!row_ready && !(give_up && waited == 50)) begin
          @(negedge clk);
          waited++;
        end
        if (!row_ready) begin
          row_valid = 1'b0;
          return;
        end
        rows_due[lane][rows_pushed[lane] % RING] = row;
        rows_pushed[lane]++;
        rows_left++;
        if (r == 0) begin
          logic [30:0] value;
          value = $urandom;
          weight_queue.push_back(value);
          weights_due[lane][weights_pushed[lane] % RING] = value;
          weights_pushed[lane]++;
        end
        @(negedge clk);
        row_valid = 1'b0;
        if ($urandom % 4 == 0) @(negedge clk);
      end
      lane = lane_after(mask, lane);
    end
  endtask

  task automatic finish_round(logic [LANES-1:0] mask);
    int guard;
    guard = 0;
    while ((rows_left != 0 || weight_queue.size() != 0 || weight_valid || !bus_empty) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (!bus_empty) fail("spine not empty at the end of a round");
    for (int lane = 0; lane < LANES; lane++) begin
      if (weights_seen[lane] != firsts_seen[lane]) fail($sformatf("lane %0d: %0d weights for %0d blocks", lane, weights_seen[lane], firsts_seen[lane]));
      if (starts_seen[lane] != 1) fail($sformatf("lane %0d: %0d cfg_start pulses", lane, starts_seen[lane]));
      firsts_seen[lane]  = 0;
      weights_seen[lane] = 0;
      starts_seen[lane]  = 0;
    end

    // Drain pulses reach column c one cycle after column c - 1, and only
    // lanes of the mask get one.
    for (int lane = 0; lane < LANES; lane++) drain_cycle[lane] = 0;
    @(negedge clk);
    drain = 1'b1;
    @(negedge clk);
    drain = 1'b0;
    repeat (COLUMNS + 2) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int first;
      first = lane_after(mask, LANES - 1);
      if (!mask[lane] && drain_cycle[lane] != 0) fail($sformatf("lane %0d: acc_drain outside the mask", lane));
      if (mask[lane] && (drain_cycle[lane] - drain_cycle[first] != (lane % COLUMNS) - (first % COLUMNS))) begin
        fail($sformatf("lane %0d: acc_drain at cycle %0d, lane %0d at %0d", lane, drain_cycle[lane], first, drain_cycle[first]));
      end
    end
    lane_enable = '0;
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      firsts_seen[lane]  = 0;
      weights_seen[lane] = 0;
      starts_seen[lane]  = 0;
      drain_cycle[lane]  = 0;
      rows_pushed[lane]    = 0;
      rows_popped[lane]    = 0;
      weights_pushed[lane] = 0;
      weights_popped[lane] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (lane_rst_n !== '1) fail("lane resets not released");

    send_round('1, 40);
    finish_round('1);
    ready_percent = 30;
    send_round(LANES'(8'h81), 23);
    finish_round(LANES'(8'h81));
    ready_percent = 95;
    send_round(LANES'(8'h5B), 61);
    finish_round(LANES'(8'h5B));

    // A flush drops what is on the spine.
    ready_percent = 0;
    give_up = 1'b1;
    send_round('1, 3);
    give_up = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    weight_queue.delete();
    @(negedge clk);
    if (!bus_empty) fail("spine not empty after a flush");
    for (int lane = 0; lane < LANES; lane++) begin
      rows_popped[lane]    = rows_pushed[lane];
      weights_popped[lane] = weights_pushed[lane];
      firsts_seen[lane] = 0;
      weights_seen[lane] = 0;
      starts_seen[lane] = 0;
    end
    rows_left = 0;
    ready_percent = 60;
    send_round('1, 17);
    finish_round('1);

    // lane_en follows the enables and the reset hold through one register.
    lane_enable = '0;
    lane_hold   = 1'b1;
    @(negedge clk);
    if (lane_en !== '1) fail("lane_en low while held");
    lane_hold = 1'b0;
    @(negedge clk);
    if (lane_en !== '0) fail("lane_en high with no enable");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
