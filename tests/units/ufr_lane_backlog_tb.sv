`timescale 1ns/1ps

module ufr_lane_backlog_tb;

  localparam longint unsigned MODULUS = 64'd2013265921;
  localparam longint unsigned R_INVERSE = 64'd943718400;
  localparam int FILE_BLOCKS = 64;
  localparam int QUEUE = 16;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_en = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [92:0] in_data = '0;
  logic        in_weight_valid = 1'b0;
  logic [31:0] in_weight = '0;
  logic        cfg_start = 1'b0;
  logic [30:0] cfg_coset = '0;
  logic        acc_drain = 1'b0;
  logic        acc_valid;
  logic [50:0] acc_data;
  logic        lane_idle;
  logic [3:0]  scan_out;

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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  // REFERENCE ARITHMETIC
  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % MODULUS;
  endfunction

  function automatic longint unsigned mont(longint unsigned a, longint unsigned b);
    return mul_mod(mul_mod(a, b), R_INVERSE);
  endfunction

  // VECTORS FROM THE MODEL
  logic [30:0] file_coset;
  logic [30:0] file_rows [FILE_BLOCKS][24];
  logic [63:0] file_ring [FILE_BLOCKS][12];

  task automatic read_vectors();
    int handle;
    int count;
    string line;
    logic [31:0] value;
    logic [63:0] word;
    handle = $fopen("tests/cases/bfly_blocks.txt", "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open tests/cases/bfly_blocks.txt");
      $finish;
    end
    count = $fgets(line, handle);
    for (int b = 0; b < FILE_BLOCKS; b++) begin
      count = $fscanf(handle, "%h", value);
      file_coset = value[30:0];
      for (int i = 0; i < 24; i++) begin
        count = $fscanf(handle, "%h", value);
        file_rows[b][i] = value[30:0];
      end
      for (int k = 0; k < 16; k++) begin
        count = $fscanf(handle, "%h", value);
      end
      for (int w = 0; w < 12; w++) begin
        count = $fscanf(handle, "%h", word);
        file_ring[b][w] = word;
      end
      if (count != 1) begin
        $display("BENCH FAIL short vector file at block %0d", b);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  // The drained value of a point is the exact sum of the canonical terms.
  function automatic longint unsigned block_term(int row, longint unsigned weight, int point);
    longint unsigned value [3];
    for (int column = 0; column < 3; column++) begin
      logic [63:0] word;
      word = file_ring[row][4 * column + point % 4];
      value[column] = (point < 4) ? 64'(word[30:0]) : 64'(word[62:32]);
    end
    return mont((mont(value[0], value[1]) + MODULUS - value[2]) % MODULUS, weight);
  endfunction

  // PORT STATE
  int errors = 0;
  int cycle = 0;
  longint unsigned expected [8];
  logic [30:0] block_weights [$];
  int firsts_sent = 0;
  int weights_sent = 0;
  int done_count = 0;
  int drained [$];
  int drain_cycle = -100;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(negedge core_clk);
  endtask

  // BLOCK HOOK
  always @(negedge core_clk) begin
    if (dut.u_acc.block_done) begin
      done_count++;
    end
  end

  // RING BACKLOG
  // Complete blocks waiting in the ring for the evaluator, for coverage only.
  int most_ready = 0;
  int ready_seen [11];

  always @(negedge core_clk) begin
    int ready;
    ready = int'(dut.u_eval.ready_count);
    if (ready <= 10) ready_seen[ready] = 1;
    if (ready > most_ready) most_ready = ready;
  end

  // DRAIN CHECK
  always @(negedge core_clk) begin
    if (acc_valid) begin
      if (cycle != drain_cycle + 3 + drained.size()) begin
        $display("ERROR acc_valid in cycle %0d, acc_drain in cycle %0d", cycle, drain_cycle);
        errors++;
      end
      if (drained.size() < 8 && 64'(acc_data) != expected[drained.size()]) begin
        $display("ERROR drained point %0d is %h, expected %h", drained.size(), acc_data, expected[drained.size()]);
        errors++;
      end
      drained.push_back(cycle);
    end else if (cycle > drain_cycle + 2 && cycle <= drain_cycle + 10) begin
      $display("ERROR acc_valid low in cycle %0d, acc_drain in cycle %0d", cycle, drain_cycle);
      errors++;
    end
  end

  // STIMULUS
  task automatic start_round(logic [30:0] g);
    cfg_start = 1'b1;
    cfg_coset = g;
    step();
    cfg_start = 1'b0;
    cfg_coset = '0;
    for (int j = 0; j < 8; j++) begin
      expected[j] = 0;
    end
    firsts_sent  = 0;
    weights_sent = 0;
    done_count   = 0;
    block_weights = {};
    repeat (4) step();
  endtask

  // WEIGHT DRIVER
  // While weight_hold is set no weight is sent. Otherwise the oldest block
  // whose first row has gone in gets its weight, one each weight_gap cycles.
  bit weight_hold = 1'b0;
  int weight_gap = 1;
  int weight_wait = 0;

  always @(negedge core_clk) begin
    in_weight_valid <= 1'b0;
    if (weight_wait != 0) weight_wait--;
    if (!weight_hold && weight_wait == 0 && weights_sent < firsts_sent) begin
      in_weight_valid <= 1'b1;
      in_weight       <= {1'b0, block_weights[weights_sent]};
      weights_sent++;
      weight_wait = weight_gap;
    end
  end

  // Rows of the listed file blocks at the full rate.
  task automatic send_blocks(int rows [$]);
    for (int b = 0; b < rows.size(); b++) begin
      logic [30:0] weight;
      weight = ($urandom_range(3) == 0) ? 31'(MODULUS - 1) : 31'($urandom % 32'(MODULUS));
      block_weights.push_back(weight);
      for (int j = 0; j < 8; j++) begin
        expected[j] = expected[j] + block_term(rows[b], 64'(weight), j);
      end
      for (int i = 0; i < 8; i++) begin
        int waited;
        in_valid = 1'b1;
        in_data  = {file_rows[rows[b]][16 + i], file_rows[rows[b]][8 + i], file_rows[rows[b]][i]};
        waited = 0;
        while (!in_ready && waited < 5000) begin
          step();
          waited++;
        end
        if (!in_ready) begin
          $display("ERROR row %0d of block %0d not taken in %0d cycles", i, b, waited);
          errors++;
          in_valid = 1'b0;
          return;
        end
        step();
        if (i == 0) firsts_sent++;
        in_valid = 1'b0;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int start_cycle;
    start_cycle = cycle;
    repeat (3) step();
    while (!lane_idle && cycle < start_cycle + limit) begin
      step();
    end
    if (!lane_idle) begin
      $display("ERROR lane not idle after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic drain_and_check();
    drained = {};
    acc_drain = 1'b1;
    drain_cycle = cycle;
    step();
    acc_drain = 1'b0;
    repeat (12) step();
    if (drained.size() != 8) begin
      $display("ERROR %0d drained words, expected 8", drained.size());
      errors++;
    end
  endtask

  // A round whose weights are all held back until the ring has stood full for
  // hold_cycles, then released one each gap cycles. Every block is checked
  // through the drained sums.
  task automatic backlog_round(int blocks, int hold_cycles, int gap);
    int rows [$];
    start_round(file_coset);
    weight_hold = 1'b1;
    weight_gap  = gap;
    rows = {};
    for (int b = 0; b < blocks; b++) rows.push_back(b % FILE_BLOCKS);
    fork
      send_blocks(rows);
      begin
        repeat (hold_cycles) step();
        weight_hold = 1'b0;
      end
    join
    wait_idle(4000);
    if (done_count != blocks) begin
      $display("ERROR %0d block_done pulses for %0d blocks (held %0d cycles)", done_count, blocks, hold_cycles);
      errors++;
    end
    drain_and_check();
  endtask

  initial begin
    read_vectors();

    // RESET
    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();

    // Blocks reach the ring every 96 cycles from about cycle 100, so a hold of
    // 100 + 96k cycles leaves k complete blocks waiting.
    for (int k = 1; k <= 11; k++) begin
      backlog_round(QUEUE, 100 + 96 * k + $urandom_range(95), 1 + $urandom_range(3));
    end
    backlog_round(QUEUE, 2000, 1);
    backlog_round(QUEUE + 9, 2500, 20);
    backlog_round(7, 1500, 1);

    $display("most blocks waiting in the ring %0d", most_ready);
    for (int ready = 0; ready <= 10; ready++) begin
      if (!ready_seen[ready]) begin
        $display("ERROR never %0d complete blocks waiting in the ring", ready);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
