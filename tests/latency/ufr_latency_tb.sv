// Block latency from the last row accepted on the stream to the lane accumulators.
module ufr_latency_tb;

  // LIMITS
  localparam int LANES = 6;                       // kept equal to the design's default
  localparam int COLUMNS = (LANES + 1) / 2;
  localparam logic [LANES-1:0] ALL_LANES = '1;
  localparam logic [LANES-1:0] FAR_NORTH = 1 << (COLUMNS - 1);  // lanes of the last spine station
  localparam logic [LANES-1:0] FAR_SOUTH = 1 << (LANES - 1);
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam int LATENCY_LIMIT = 144;
  localparam int MAX_MEASURED = 4096;
  localparam real CORE_PERIOD_NS = 0.909;

  // STREAM HEADERS
  localparam logic [31:0] HEADER_ROW = 32'h0000_0000;
  localparam logic [31:0] HEADER_BLOCK_COUNT = 32'h0000_0001;
  localparam logic [31:0] HEADER_LANE_MASK = 32'h0000_0002;
  localparam logic [31:0] HEADER_COSET = 32'h0000_0003;
  localparam logic [31:0] HEADER_CHALLENGE = 32'h0000_0010;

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
  logic err_protocol;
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
    .res_ready     (1'b1),
    .err_protocol  (err_protocol),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin : core_clock
    forever begin
      #0.455;
      core_clk = 1'b1;
      #0.454;
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    forever begin
      #0.625;
      fab_clk = ~fab_clk;
    end
  end

  longint unsigned core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // RUN CONTROL
  int errors = 0;
  int worst_first = 0;
  int worst_steady = 0;
  int worst_held = 0;

  // Steps of the measured blocks, held ones aside: stream transfer to the port
  // of a lane in the last column (first blocks of a round apart), lane port to
  // ring_push, and ring_push to the last term. The first step is counted in
  // core cycles as the totals are, so that the steps add up to them, and also
  // as the time between the two edges in core periods.
  int  front_min [2] = '{1000000, 1000000};
  int  front_max [2] = '{0, 0};
  real span_min [2] = '{1.0e9, 1.0e9};
  real span_max [2] = '{0.0, 0.0};
  int  lane_min = 1000000;
  int  lane_max = 0;
  int  back_min = 1000000;
  int  back_max = 0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return {1'b0, random_state[46:16]};
  endfunction

  initial begin : watchdog
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // STREAM DRIVER
  logic [128:0] beat_queue [$];
  int rows_in_round = 0;

  always @(posedge fab_clk) begin
    logic [128:0] beat;
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tdata[127:96] == HEADER_BLOCK_COUNT) begin
        round_taken();
      end
      if (s_axis_tdata[127:96] == HEADER_ROW) begin
        rows_in_round++;
        if (rows_in_round % 8 == 0 && rows_in_round / 8 <= MAX_MEASURED) begin
          block_finished(rows_in_round / 8 - 1);
        end
      end
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (beat_queue.size() != 0) begin
        beat = beat_queue.pop_front();
        s_axis_tdata <= #0.05 beat[127:0];
        s_axis_tlast <= #0.05 beat[128];
        s_axis_tvalid <= #0.05 1'b1;
      end else begin
        s_axis_tvalid <= #0.05 1'b0;
      end
    end
  end

  task automatic push_config(logic [31:0] header, logic [31:0] value, logic last);
    beat_queue.push_back({last, header, 64'd0, value});
  endtask

  task automatic push_packet(int unsigned blocks, logic [LANES-1:0] mask);
    int n;
    n = 0;
    while ((64'd1 << n) < blocks) n++;
    push_config(HEADER_BLOCK_COUNT, blocks, 1'b0);
    push_config(HEADER_LANE_MASK, 32'(mask), 1'b0);
    push_config(HEADER_COSET, next_random(), n == 0);
    for (int k = n - 1; k >= 0; k--) push_config(HEADER_CHALLENGE + 32'(k), next_random(), k == 0);
  endtask

  task automatic push_block(bit last_block);
    for (int i = 0; i < 8; i++) begin
      beat_queue.push_back({last_block && i == 7, HEADER_ROW, next_random(), next_random(), next_random()});
    end
  endtask

  // BLOCK TRACKING
  // A round's blocks are counted from the moment its BLOCK_COUNT beat is
  // taken, so a round can follow the previous one's last row at once. Only
  // blocks of the round pushed last are measured.
  typedef struct {
    int              round;
    int              block;
    longint unsigned last_row_cycle;
    real             last_row_time;
  } dealt_t;

  logic [LANES-1:0] round_masks [$];              // pushed and not yet taken
  int rounds_pushed = 0;
  int rounds_taken = 0;
  int lane_order [LANES];                         // k-th enabled lane
  int enabled_count;
  bit measure [MAX_MEASURED];
  bit measure_first [MAX_MEASURED];
  bit measure_held [MAX_MEASURED];                // packet held in the FIFO behind the previous round
  dealt_t lane_blocks [LANES][64];                // blocks dealt to a lane and not yet done, in order
  int lane_head [LANES];
  int lane_tail [LANES];
  logic [LANES-1:0] lane_idle;

  task automatic start_round(int unsigned blocks, logic [LANES-1:0] mask);
    round_masks.push_back(mask);
    rounds_pushed++;
    for (int b = 0; b < MAX_MEASURED; b++) begin
      measure[b] = 1'b0;
      measure_first[b] = 1'b0;
      measure_held[b] = 1'b0;
    end
    push_packet(blocks, mask);
  endtask

  task automatic round_taken();
    logic [LANES-1:0] mask;
    mask = round_masks.pop_front();
    rounds_taken++;
    enabled_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        lane_order[enabled_count] = lane;
        enabled_count++;
      end
    end
    rows_in_round = 0;
  endtask

  task automatic block_finished(int block);
    int  lane;
    real now;
    lane = lane_order[block % enabled_count];

    // The time goes through a variable, since Verilator drops its fraction
    // when $realtime stands in the assignment pattern itself.
    now = $realtime;
    lane_blocks[lane][lane_tail[lane] % 64] = '{round: rounds_taken, block: block, last_row_cycle: core_cycle,
                                                last_row_time: now};
    lane_tail[lane]++;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_monitor
    assign lane_idle[lane] = dut.g_lane[lane].u_lane.lane_idle;

    // LANE PORT AND RING
    // The lane counts its rows from cfg_start, eight to a block, and pushes
    // its blocks to the ring in order.
    int              port_rows = 0;
    longint unsigned port_cycles [$];
    real             port_times [$];
    longint unsigned push_cycles [$];

    always @(posedge core_clk) begin
      if (!dut.g_lane[lane].u_lane.rst_n || dut.g_lane[lane].u_lane.cfg_start) begin
        port_rows = 0;
        port_cycles.delete();
        port_times.delete();
        push_cycles.delete();
      end else begin
        if (dut.g_lane[lane].u_lane.in_valid && dut.g_lane[lane].u_lane.in_ready) begin
          port_rows++;
          if (port_rows % 8 == 0) begin
            port_cycles.push_back(core_cycle);
            port_times.push_back($realtime);
          end
        end
        if (dut.g_lane[lane].u_lane.ring_push) begin
          push_cycles.push_back(core_cycle);
        end
      end
    end

    always @(posedge core_clk) begin
      int block;
      int latency;
      dealt_t dealt;
      longint unsigned port_cycle;
      real port_time;
      longint unsigned push_cycle;
      if (core_rst_n && dut.g_lane[lane].u_lane.u_acc.block_done) begin
        if (port_cycles.size() == 0 || push_cycles.size() == 0) begin
          $display("ERROR: block_done in lane %0d without its last row at the port or its ring_push", lane);
          errors++;
          port_cycle = core_cycle;
          port_time = $realtime;
          push_cycle = core_cycle;
        end else begin
          port_cycle = port_cycles.pop_front();
          port_time = port_times.pop_front();
          push_cycle = push_cycles.pop_front();
        end
        if (lane_head[lane] == lane_tail[lane]) begin
          $display("ERROR: block_done in lane %0d with no block outstanding", lane);
          errors++;
        end else begin
          dealt = lane_blocks[lane][lane_head[lane] % 64];
          block = dealt.block;
          lane_head[lane]++;
          latency = int'(core_cycle - dealt.last_row_cycle);
          if (dealt.round == rounds_pushed && measure_held[block]) begin
            $display("block %0d lane %0d: %0d core cycles (first of a round held behind the previous one)", block,
                     lane, latency);
            if (latency > worst_held) worst_held = latency;
          end else if (dealt.round == rounds_pushed && measure[block]) begin
            $display("block %0d lane %0d: %0d core cycles%s", block, lane, latency,
                     measure_first[block] ? " (first of round)" : "");
            if (latency > LATENCY_LIMIT) begin
              $display("ERROR: block %0d in lane %0d took %0d core cycles, limit %0d", block, lane, latency,
                       LATENCY_LIMIT);
              errors++;
            end
            if (measure_first[block] && latency > worst_first) worst_first = latency;
            if (!measure_first[block] && latency > worst_steady) worst_steady = latency;
            step_record(measure_first[block], lane % COLUMNS == COLUMNS - 1, int'(port_cycle - dealt.last_row_cycle),
                        (port_time - dealt.last_row_time) / CORE_PERIOD_NS, int'(push_cycle - port_cycle),
                        int'(core_cycle - push_cycle));
          end
        end
      end
    end
  end

  function automatic void step_record(bit first, bit farthest, int front, real span, int lane_part, int back);
    if (farthest && front < front_min[first]) front_min[first] = front;
    if (farthest && front > front_max[first]) front_max[first] = front;
    if (farthest && span < span_min[first]) span_min[first] = span;
    if (farthest && span > span_max[first]) span_max[first] = span;
    if (lane_part < lane_min) lane_min = lane_part;
    if (lane_part > lane_max) lane_max = lane_part;
    if (back < back_min) back_min = back;
    if (back > back_max) back_max = back;
  endfunction

  // STEPS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_blocks_done();
    int waited;
    int outstanding;
    waited = 0;
    do begin
      wait_core(1);
      waited++;
      outstanding = 0;
      for (int lane = 0; lane < LANES; lane++) outstanding += lane_tail[lane] - lane_head[lane];
    end while ((beat_queue.size() != 0 || outstanding != 0) && waited < 20000);
    if (outstanding != 0) begin
      $display("ERROR: %0d blocks never reached the accumulators", outstanding);
      errors++;
    end
  endtask

  task automatic core_reset();
    wait (beat_queue.size() == 0);
    wait_core(200);
    core_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
    wait_core(100);
  endtask

  // Only the first few blocks of the long round are sent, and the core reset aborts it.
  task automatic first_of_long_round(logic [LANES-1:0] mask);
    start_round(32'd1 << 20, mask);
    measure[0] = 1'b1;
    measure_first[0] = 1'b1;
    for (int b = 0; b < 3; b++) push_block(1'b0);
    wait_blocks_done();
    core_reset();
  endtask

  task automatic first_of_short_round(logic [LANES-1:0] mask);
    start_round(32, mask);
    measure[0] = 1'b1;
    measure_first[0] = 1'b1;
    for (int b = 0; b < 32; b++) push_block(b == 31);
    wait_blocks_done();
    wait_core(200);
  endtask

  // Blocks after the first wave are sent one at a time, each once its lane has gone idle.
  task automatic steady_blocks(logic [LANES-1:0] mask);
    int sent;
    start_round(32, mask);
    for (int b = 0; b < 16; b++) push_block(1'b0);
    sent = 16;
    wait_core(1500);
    while (sent < 32) begin
      if (lane_idle[lane_order[sent % enabled_count]] !== 1'b1) begin
        $display("ERROR: lane %0d is not idle before block %0d", lane_order[sent % enabled_count], sent);
        errors++;
      end
      measure[sent] = 1'b1;
      push_block(sent == 31);
      sent++;
      wait_core(400);
    end
    wait_blocks_done();
    wait_core(200);
  endtask

  // The long round's packet follows the last row of a full round at once, so
  // it waits in the FIFO until that round has left the lanes. The figure is
  // printed and not held to the limit, which counts without contention.
  task automatic held_first_block(int unsigned previous_blocks, logic [LANES-1:0] mask);
    start_round(previous_blocks, ALL_LANES);
    for (int b = 0; b < previous_blocks; b++) push_block(b == previous_blocks - 1);
    start_round(32'd1 << 20, mask);
    measure_held[0] = 1'b1;
    for (int b = 0; b < 3; b++) push_block(1'b0);
    wait_blocks_done();
    core_reset();
  endtask

  initial begin : main
    #40;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(100);

    first_of_long_round(ALL_LANES);
    first_of_long_round(FAR_SOUTH);
    first_of_long_round(FAR_NORTH);
    first_of_short_round(ALL_LANES);
    first_of_short_round(FAR_NORTH);
    steady_blocks(ALL_LANES);
    steady_blocks(FAR_NORTH | FAR_SOUTH);
    held_first_block(32, ALL_LANES);
    held_first_block(6, ALL_LANES);
    held_first_block(96, FAR_SOUTH);

    $display("FIGURE block_latency_first %0d", worst_first);
    $display("FIGURE block_latency_steady %0d", worst_steady);
    $display("FIGURE block_latency_held %0d", worst_held);
    $display("steps: stream to the farthest lane port %0d to %0d (%0.1f to %0.1f periods), lane port to ring_push %0d to %0d, ring_push to the last term %0d to %0d core cycles",
             front_min[0], front_max[0], span_min[0], span_max[0], lane_min, lane_max, back_min, back_max);
    $display("steps of a round's first block: stream to the farthest lane port %0d to %0d (%0.1f to %0.1f periods)",
             front_min[1], front_max[1], span_min[1], span_max[1]);
    if (worst_first == 0 || worst_steady == 0 || worst_held == 0) begin
      $display("ERROR: no block was measured");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s)", errors);
    $finish;
  end

endmodule
