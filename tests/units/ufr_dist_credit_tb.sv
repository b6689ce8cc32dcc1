module ufr_dist_credit_tb #(
  parameter int LANES = 6
);

  localparam int QUEUE = 16;                     // blocks a lane holds without a used weight
  localparam int RING = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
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
  logic             bus_empty;
  logic             lane_event;
  logic             lanes_idle;

  ufr_dist #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .flush             (1'b0),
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
    .lane_enable       ('1),
    .lane_hold         (1'b0),
    .drain             (1'b0),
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
    .lane_idle         ('1),
    .bus_empty         (bus_empty),
    .lane_event        (lane_event),
    .lanes_idle        (lanes_idle)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR at %0t: %s", $time, message);
  endtask

  // LANE MODELS
  // A lane takes a block's first row only while it holds fewer than 16 blocks
  // whose weight it has not used, and uses a received weight at random.
  logic [92:0]  rows_due [LANES][RING];
  logic [30:0]  weights_due [LANES][RING];
  int unsigned  rows_pushed [LANES];
  int unsigned  rows_taken [LANES];
  int unsigned  weights_pushed [LANES];
  int unsigned  weights_taken [LANES];
  int unsigned  weights_used [LANES];
  int unsigned  firsts_taken [LANES];
  int unsigned  most_held [LANES];
  int unsigned  round_base [LANES];              // blocks of the lane before this round
  int unsigned  ready_percent = 80;
  int unsigned  use_percent = 10;

  function automatic int unsigned held(int lane);
    return firsts_taken[lane] - weights_used[lane];
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_valid[lane] && lane_in_ready[lane]) begin
        if (rows_taken[lane] == rows_pushed[lane]) begin
          fail($sformatf("lane %0d: row that was not sent to it", lane));
        end else begin
          if (lane_in_data[lane] !== rows_due[lane][rows_taken[lane] % RING]) fail($sformatf("lane %0d: row out of order", lane));
          if (rows_taken[lane] % 8 == 0) firsts_taken[lane]++;
          rows_taken[lane]++;
        end
      end
      if (lane_weight_valid[lane]) begin
        if (weights_taken[lane] >= firsts_taken[lane]) begin
          fail($sformatf("lane %0d: weight %0d ahead of its block's first row", lane, weights_taken[lane]));
        end
        if (weights_taken[lane] == weights_pushed[lane]) begin
          fail($sformatf("lane %0d: weight that was not sent to it", lane));
        end else if (lane_weight[lane] !== {1'b0, weights_due[lane][weights_taken[lane] % RING]}) begin
          fail($sformatf("lane %0d: weight %0d is %h, expected %h", lane, weights_taken[lane], lane_weight[lane],
                         weights_due[lane][weights_taken[lane] % RING]));
        end
        weights_taken[lane]++;
      end
      if (held(lane) > most_held[lane]) most_held[lane] = held(lane);
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (weights_used[lane] < weights_taken[lane] && ($urandom % 100) < use_percent) begin
        weights_used[lane]++;
      end
      lane_in_ready[lane] = ($urandom % 100) < ready_percent && !(rows_taken[lane] % 8 == 0 && held(lane) >= QUEUE);
    end
  end

  // WEIGHT SOURCE
  // As in the weight generator, weight b is offered only after block b's
  // first row has entered the spine. weight_hold keeps every weight back.
  logic [30:0] weight_values [$];
  int unsigned blocks_dealt = 0;
  int unsigned weights_offered = 0;
  bit          weight_hold = 1'b0;
  bit          weight_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (weight_valid && weight_ready_seen) begin
      weight_valid = 1'b0;
    end
    if (!weight_valid && !weight_hold && weight_values.size() != 0 && weights_offered < blocks_dealt
        && ($urandom % 2) == 0) begin
      weight_valid = 1'b1;
      weight       = weight_values.pop_front();
      weights_offered++;
    end
    weight_ready_seen = weight_ready;
  end

  // ROW SOURCE
  function automatic int lane_after(logic [LANES-1:0] mask, int lane);
    for (int i = 1; i <= LANES; i++) begin
      if (mask[(lane + i) % LANES]) return (lane + i) % LANES;
    end
    return -1;
  endfunction

  task automatic send_rows(logic [LANES-1:0] mask, int blocks);
    int lane;
    int waited;
    lane = lane_after(mask, LANES - 1);
    for (int b = 0; b < blocks; b++) begin
      for (int r = 0; r < 8; r++) begin
        logic [92:0] row;
        row = 93'({$urandom, $urandom, $urandom});
        row_valid = 1'b1;
        row_data  = row;
        row_lane  = 3'(lane);
        row_first = r == 0;
        waited = 0;
        while (!row_ready && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        if (!row_ready) begin
          fail($sformatf("row bus stalled at block %0d of lane %0d", b, lane));
          row_valid = 1'b0;
          return;
        end
        rows_due[lane][rows_pushed[lane] % RING] = row;
        rows_pushed[lane]++;
        if (r == 0) begin
          logic [30:0] value;
          value = $urandom;
          weight_values.push_back(value);
          weights_due[lane][weights_pushed[lane] % RING] = value;
          weights_pushed[lane]++;
        end
        @(negedge clk);
        row_valid = 1'b0;
        if (r == 0) blocks_dealt++;
        if ($urandom % 8 == 0) @(negedge clk);
      end
      lane = lane_after(mask, lane);
    end
  endtask

  // ROUND
  // The weights are held until every lane of the mask holds 16 blocks with
  // no weight (or its share of the round, if smaller) and the spine has stood
  // still for a while, then released.
  task automatic run_round(logic [LANES-1:0] mask, int blocks, bit hold_weights);
    int lanes;
    int order;
    int guard;
    int share [LANES];
    bit full;
    lane_mask = mask;
    @(negedge clk);
    while (!bus_empty) @(negedge clk);
    start_coset = $urandom;
    start_valid = 1'b1;
    @(negedge clk);
    start_valid = 1'b0;
    repeat (4) @(negedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      rows_taken[lane]     = rows_pushed[lane];
      weights_taken[lane]  = weights_pushed[lane];
      firsts_taken[lane]   = weights_pushed[lane];
      weights_used[lane]   = weights_pushed[lane];
      round_base[lane]     = weights_pushed[lane];
      most_held[lane]      = 0;
      share[lane]          = 0;
    end
    lanes = $countones(mask);
    order = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        share[lane] = blocks / lanes + (order < blocks % lanes);
        order++;
      end
    end
    weight_values.delete();
    blocks_dealt    = 0;
    weights_offered = 0;
    weight_hold     = hold_weights;

    fork
      send_rows(mask, blocks);
      begin
        if (hold_weights) begin
          guard = 0;
          do begin
            @(negedge clk);
            guard++;
            full = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
              if (mask[lane] && firsts_taken[lane] - round_base[lane] < ((share[lane] < QUEUE) ? share[lane] : QUEUE)) begin
                full = 1'b0;
              end
            end
          end while (!full && guard < 20000);
          if (!full) fail($sformatf("lanes never filled with the weights held (mask %b)", mask));
          repeat (50) @(negedge clk);
          weight_hold = 1'b0;
        end
      end
    join

    guard = 0;
    while (guard < 20000) begin
      bit done;
      done = weight_values.size() == 0 && !weight_valid && bus_empty;
      for (int lane = 0; lane < LANES; lane++) begin
        if (weights_taken[lane] != weights_pushed[lane] || rows_taken[lane] != rows_pushed[lane]) done = 1'b0;
      end
      if (done) break;
      @(negedge clk);
      guard++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rows_taken[lane] != rows_pushed[lane]) fail($sformatf("lane %0d: %0d rows missing", lane, rows_pushed[lane] - rows_taken[lane]));
      if (weights_taken[lane] != weights_pushed[lane]) begin
        fail($sformatf("lane %0d: %0d of its weights missing (%0d blocks, most held %0d)", lane,
                       weights_pushed[lane] - weights_taken[lane], firsts_taken[lane] - round_base[lane], most_held[lane]));
      end
      if (mask[lane] && hold_weights && share[lane] >= QUEUE && most_held[lane] != QUEUE) begin
        fail($sformatf("lane %0d held at most %0d blocks", lane, most_held[lane]));
      end
    end

    // A stuck spine stays stuck, so the run stops at the first failed round.
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rows_pushed[lane]    = 0;
      rows_taken[lane]     = 0;
      weights_pushed[lane] = 0;
      weights_taken[lane]  = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // ONE LANE AT A TIME
    for (int lane = 0; lane < LANES; lane++) begin
      ready_percent = 90;
      run_round(LANES'(1) << lane, QUEUE + 6, 1'b1);
    end

    // ALL LANES FULL TOGETHER
    ready_percent = 70;
    run_round('1, QUEUE * LANES + 7, 1'b1);

    // RANDOM MASKS
    for (int i = 0; i < 6; i++) begin
      logic [LANES-1:0] mask;
      mask = LANES'($urandom);
      if (mask == 0) mask = 1;
      ready_percent = 40 + $urandom % 60;
      use_percent   = 2 + $urandom % 20;
      run_round(mask, 20 + $urandom % 60, i % 2 == 0);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
