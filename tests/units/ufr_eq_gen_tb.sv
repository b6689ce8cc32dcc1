// Unit test of the equality-weight generator over whole rounds.
module ufr_eq_gen_tb;

  // FIELD
  localparam longint unsigned P = 64'd2013265921;
  localparam longint unsigned R2 = 64'd1172168163;       // R^2 mod p
  localparam int unsigned MAX_BLOCKS = 32'd1 << 20;

  // The evaluator starts a block about 124 core cycles after its first row enters the row bus, and the
  // weight still has to cross the spine stations into the lane queue, so the generator gets 110.
  localparam int LATENCY_LIMIT = 110;
  localparam int BLOCK_PACE = 12;                         // core cycles a block at eight lanes
  localparam real DRIVE_NS = 0.05;                        // inputs change this long after the clock edge

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic begin_packet = 1'b0;
  logic [4:0] challenge_count = '0;
  logic [20:0] block_count = '0;
  logic abort_round = 1'b0;
  logic challenge_valid = 1'b0;
  logic [4:0] challenge_index = '0;
  logic [30:0] challenge_value = '0;
  logic block_dealt = 1'b0;
  logic weight_valid;
  logic [30:0] weight;
  logic weight_ready = 1'b0;

  ufr_eq_gen dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .begin_packet    (begin_packet),
    .challenge_count (challenge_count),
    .block_count     (block_count),
    .abort_round     (abort_round),
    .challenge_valid (challenge_valid),
    .challenge_index (challenge_index),
    .challenge_value (challenge_value),
    .block_dealt     (block_dealt),
    .weight_valid    (weight_valid),
    .weight          (weight),
    .weight_ready    (weight_ready)
  );

  initial begin : clock
    forever begin
      #0.455;
      clk = 1'b1;
      #0.454;
      clk = 1'b0;
    end
  end

  // RUN CONTROL
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  logic [63:0] random_state = 64'h0bad_cafe_1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // REFERENCE
  longint unsigned challenges [20];                       // the round being checked
  longint unsigned next_challenges [20];                  // sent with the next packet
  int challenge_total;

  function automatic longint unsigned weight_word(int unsigned block);
    longint unsigned product;
    product = R2;
    for (int k = 0; k < 20; k++) begin
      if (k >= challenge_total) continue;
      if (block[k]) product = (product * challenges[k]) % P;
      else product = (product * ((1 + P - challenges[k]) % P)) % P;
    end
    return product;
  endfunction

  // MULTIPLIER CLOCK GATE
  // The gate's enable is a superset of issue_valid built from registers: an
  // issue with the gate closed would be lost.
  longint unsigned gate_open_cycles = 0;
  always @(posedge clk) begin
    if (rst_n && dut.issue_valid && !dut.multiplier_enable) fail("multiplier issue with its clock gate closed");
    if (rst_n && dut.multiplier_enable) gate_open_cycles++;
  end

  // MONITOR
  // The monitor switches rounds in the cycle that samples begin_packet, after the transfer of that cycle,
  // which still belongs to the old round.
  longint unsigned cycle = 0;
  int unsigned blocks_dealt = 0;
  int unsigned weights_seen = 0;
  int unsigned round_blocks = 0;
  int unsigned next_blocks;
  bit check_latency = 1'b0;
  bit round_open = 1'b0;
  bit ready_random = 1'b0;
  int worst_latency = 0;
  longint unsigned dealt_cycle [$];
  longint unsigned file_weight [int unsigned];

  always @(posedge clk) begin
    int latency;
    longint unsigned expected;
    cycle <= cycle + 1;

    // transfer
    if (rst_n && weight_valid && weight_ready) begin
      if (!round_open || weights_seen >= round_blocks) begin
        fail($sformatf("weight %08h with no block outstanding", weight));
      end else if (weights_seen >= blocks_dealt) begin
        fail($sformatf("weight for block %0d before its block was dealt", weights_seen));
      end else begin
        expected = weight_word(weights_seen);
        if (weight != 31'(expected)) begin
          fail($sformatf("block %0d: weight %08h, expected %08h", weights_seen, weight, expected));
        end
        if (file_weight.exists(weights_seen) && weight != 31'(file_weight[weights_seen])) begin
          fail($sformatf("block %0d: weight %08h, case file gives %08h", weights_seen, weight,
                         file_weight[weights_seen]));
        end
        latency = int'(cycle - dealt_cycle.pop_front());
        if (latency > worst_latency) worst_latency = latency;
        if (check_latency && latency > LATENCY_LIMIT) begin
          fail($sformatf("block %0d: weight %0d cycles after its block, limit %0d", weights_seen, latency,
                         LATENCY_LIMIT));
        end
        weights_seen++;
      end
    end

    // round control
    if (begin_packet) begin
      challenges = next_challenges;
      challenge_total = int'(challenge_count);
      round_blocks = next_blocks;
      blocks_dealt = 0;
      weights_seen = 0;
      dealt_cycle.delete();
      round_open = 1'b1;
    end
    if (abort_round) round_open = 1'b0;
    if (block_dealt) begin
      dealt_cycle.push_back(cycle);
      blocks_dealt++;
    end

    if (ready_random) weight_ready <= next_random() % 3 != 0;
    else weight_ready <= 1'b1;
  end

  // STEPS
  int first_block_gap = 4;                                // rows follow cfg_start by at least 4 cycles

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic open_round(int unsigned blocks, bit fresh_challenges = 1'b1);
    int n;
    n = 0;
    while ((64'd1 << n) < blocks) n++;
    if (fresh_challenges) random_challenges();
    next_blocks = blocks;
    @(posedge clk);
    begin_packet <= #(DRIVE_NS) 1'b1;
    challenge_count <= #(DRIVE_NS) 5'(n);
    block_count <= #(DRIVE_NS) 21'(blocks);
    @(posedge clk);
    begin_packet <= #(DRIVE_NS) 1'b0;
    for (int k = n - 1; k >= 0; k--) begin
      wait_cycles(1);
      challenge_valid <= #(DRIVE_NS) 1'b1;
      challenge_index <= #(DRIVE_NS) 5'(k);
      challenge_value <= #(DRIVE_NS) 31'(next_challenges[k]);
      @(posedge clk);
      challenge_valid <= #(DRIVE_NS) 1'b0;
    end
    wait_cycles(first_block_gap);
  endtask

  task automatic deal_blocks(int unsigned count, int pace);
    for (int unsigned b = 0; b < count; b++) begin
      block_dealt <= #(DRIVE_NS) 1'b1;
      @(posedge clk);
      block_dealt <= #(DRIVE_NS) 1'b0;
      if (pace > 1) wait_cycles(pace - 1);
    end
  endtask

  task automatic close_round();
    int waited;
    waited = 0;
    while (weights_seen < blocks_dealt && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (weights_seen < blocks_dealt) fail($sformatf("%0d weights missing", blocks_dealt - weights_seen));
    wait_cycles(200);
  endtask

  task automatic random_challenges();
    for (int k = 0; k < 20; k++) next_challenges[k] = next_random() % P;
  endtask

  task automatic read_case_file();
    int file;
    int unsigned block;
    longint unsigned value;
    string line;
    file = $fopen("tests/cases/eq_weights.txt", "r");
    if (file == 0) begin
      fail("tests/cases/eq_weights.txt cannot be read");
      return;
    end
    void'($fgets(line, file));
    for (int k = 0; k < 20; k++) begin
      if ($fscanf(file, "%h", value) != 1) fail("case file ends inside the challenges");
      next_challenges[k] = value;
    end
    while ($fscanf(file, "%h %h", block, value) == 2) file_weight[block] = value;
    $fclose(file);
    if (file_weight.num() == 0) fail("case file holds no weights");
  endtask

  initial begin : main
    void'($value$plusargs("gap=%d", first_block_gap));
    wait_cycles(10);
    rst_n <= #(DRIVE_NS) 1'b1;
    wait_cycles(10);

    // one block, no challenges
    open_round(1);
    deal_blocks(1, BLOCK_PACE);
    close_round();

    // short rounds under backpressure
    ready_random = 1'b1;
    open_round(5);
    deal_blocks(5, 3);
    close_round();
    open_round(37);
    deal_blocks(37, 1);
    close_round();
    ready_random = 1'b0;

    // a new packet and an abort drop the round in progress
    open_round(64);
    deal_blocks(20, BLOCK_PACE);
    open_round(17);
    deal_blocks(17, BLOCK_PACE);
    close_round();
    open_round(300);
    deal_blocks(40, BLOCK_PACE);
    abort_round <= #(DRIVE_NS) 1'b1;
    @(posedge clk);
    abort_round <= #(DRIVE_NS) 1'b0;
    wait_cycles(300);

    // the whole block sequence at the eight-lane rate
    read_case_file();
    check_latency = 1'b1;
    worst_latency = 0;
    open_round(MAX_BLOCKS, 1'b0);
    deal_blocks(MAX_BLOCKS, BLOCK_PACE);
    close_round();
    file_weight.delete();
    $display("full round: %0d weights, worst latency %0d cycles", weights_seen, worst_latency);
    $display("FIGURE eq_gen_latency %0d", worst_latency);

    // fewer challenges after a full set
    open_round(1000);
    deal_blocks(1000, BLOCK_PACE);
    close_round();

    $display("FIGURE eq_gen_multiplier_gate_open_cycles %0d of %0d", gate_open_cycles, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s)", errors);
    $finish;
  end

  initial begin : watchdog
    #14000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
