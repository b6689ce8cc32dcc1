`timescale 1ns/1ps

module ufr_lane_tb;

  localparam longint unsigned MODULUS = 64'd2013265921;
  localparam longint unsigned R_INVERSE = 64'd943718400;
  localparam int FILE_BLOCKS = 64;
  localparam int LATENCY_LIMIT = 131;    // 144 less the 13 cycles ahead of the lane port
  localparam int BLOCK_CYCLES = 96;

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
  int block_rows [$];
  logic [30:0] block_weights [$];
  int weights_due [$];
  int last_row_cycle = 0;
  int done_cycles [$];
  int drained [$];
  int drain_cycle = -100;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(negedge core_clk);
  endtask

  // IDLE RESPONSE
  int event_cycles [$];

  always @(negedge core_clk) begin
    while (event_cycles.size() != 0 && event_cycles[0] + 2 < cycle) begin
      void'(event_cycles.pop_front());
    end
    if (event_cycles.size() != 0 && event_cycles[0] + 2 == cycle && lane_idle) begin
      $display("ERROR lane_idle high two cycles after an event in cycle %0d", event_cycles[0]);
      errors++;
    end
  end

  // BLOCK HOOK
  always @(negedge core_clk) begin
    if (dut.u_acc.block_done) begin
      done_cycles.push_back(cycle);
    end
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

  // SRAM ACCESSES
  // Every edge of an SRAM port's gated clock is an access. A block needs 12
  // buffer writes, 12 buffer reads less the words handed over from the write
  // data, 12 ring writes and 12 ring reads.
  int buffer_writes = 0;
  int buffer_reads = 0;
  int handovers = 0;
  int ring_writes = 0;
  int ring_reads = 0;
  int blocks_done = 0;

  always @(posedge dut.u_in.u_sram0.sram_clk) begin
    if (dut.u_in.u_sram0.u_macro.we_in) buffer_writes <= buffer_writes + 1;
    else buffer_reads <= buffer_reads + 1;
  end

  always @(posedge dut.u_in.u_sram1.sram_clk) begin
    if (dut.u_in.u_sram1.u_macro.we_in) buffer_writes <= buffer_writes + 1;
    else buffer_reads <= buffer_reads + 1;
  end

  always @(posedge dut.u_ext.write_clk) ring_writes <= ring_writes + 1;
  always @(posedge dut.u_ext.read_clk) ring_reads <= ring_reads + 1;

  always @(posedge dut.u_in.unit_clk) begin
    if (dut.u_in.bypass) handovers <= handovers + 1;
  end

  always @(posedge core_clk) begin
    if (dut.u_acc.block_done) blocks_done <= blocks_done + 1;
  end

  task automatic count_start();
    buffer_writes = 0;
    buffer_reads = 0;
    handovers = 0;
    ring_writes = 0;
    ring_reads = 0;
    blocks_done = 0;
  endtask

  task automatic count_check(string name);
    $display("%s: %0d blocks, buffer %0d writes and %0d reads with %0d handed over, ring %0d writes and %0d reads",
             name, blocks_done, buffer_writes, buffer_reads, handovers, ring_writes, ring_reads);
    if (buffer_writes != 12 * blocks_done || buffer_reads + handovers != 12 * blocks_done
        || ring_writes != 12 * blocks_done || ring_reads != 12 * blocks_done) begin
      $display("ERROR %s: SRAM accesses do not match %0d blocks", name, blocks_done);
      errors++;
    end
  endtask

  // QUIET LANE
  // With the lane idle and no input, no unit clock and no SRAM port clock may
  // run. The staging and weight queue gates stay open by design, since they
  // load the ports in every free cycle.
  task automatic check_quiet(int cycles);
    int running;
    running = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      #0.1;
      if (dut.u_in.unit_clk || dut.u_bfly.unit_clk || dut.u_eval.unit_clk || dut.u_acc.unit_clk
          || dut.u_ext.write_clk || dut.u_ext.read_clk) begin
        running++;
      end
    end
    if (running != 0) begin
      $display("ERROR a unit or SRAM clock ran in %0d of %0d idle cycles", running, cycles);
      errors++;
    end
    step();
  endtask

  // STIMULUS
  task automatic start_round(logic [30:0] g);
    cfg_start = 1'b1;
    cfg_coset = g;
    event_cycles.push_back(cycle);
    step();
    cfg_start = 1'b0;
    cfg_coset = '0;
    for (int j = 0; j < 8; j++) begin
      expected[j] = 0;
    end
    repeat (4) step();
  endtask

  // RANDOM PORT DATA
  // With scramble set, in_data and in_weight carry random values in every
  // cycle without a transfer, as a shared column bus or stale station data
  // would. Rows change 50 ps after the falling edge, after the stimulus.
  logic scramble = 1'b0;
  logic hold_weights = 1'b0;
  int   weight_pairs = 0;             // weights sent in the cycle after another

  always @(negedge core_clk) begin
    #0.05;
    if (scramble && !in_valid) begin
      in_data = {29'($urandom), $urandom, $urandom};
    end
  end

  // WEIGHT DRIVER
  always @(negedge core_clk) begin
    in_weight_valid <= 1'b0;
    if (scramble) begin
      in_weight <= $urandom;
    end
    if (!hold_weights && weights_due.size() != 0 && weights_due[0] <= cycle) begin
      void'(weights_due.pop_front());
      weight_pairs    <= weight_pairs + int'(in_weight_valid);
      in_weight_valid <= 1'b1;
      in_weight       <= {1'b0, block_weights[0]};
      void'(block_weights.pop_front());
    end
  end

  // Rows of the listed file rows, each weight sent some cycles after its block's first row.
  task automatic send_blocks(int rows [$], int gap_percent, int weight_delay, logic count_terms);
    for (int b = 0; b < rows.size(); b++) begin
      logic [30:0] weight;
      weight = ($urandom_range(3) == 0) ? 31'(MODULUS - 1) : 31'($urandom % 32'(MODULUS));
      block_weights.push_back(weight);
      if (count_terms) begin
        for (int j = 0; j < 8; j++) begin
          expected[j] = expected[j] + block_term(rows[b], 64'(weight), j);
        end
      end
      for (int i = 0; i < 8; i++) begin
        while ($urandom_range(99) < gap_percent) begin
          in_valid = 1'b0;
          step();
        end
        in_valid = 1'b1;
        in_data  = {file_rows[rows[b]][16 + i], file_rows[rows[b]][8 + i], file_rows[rows[b]][i]};
        while (!in_ready) begin
          step();
        end
        event_cycles.push_back(cycle);
        last_row_cycle = cycle;
        if (i == 0) begin
          weights_due.push_back(cycle + 1 + $urandom_range(weight_delay));
        end
        step();
        in_valid = 1'b0;
      end
    end
    while (weights_due.size() != 0 || in_weight_valid) begin
      step();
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
    event_cycles.push_back(cycle);
    step();
    acc_drain = 1'b0;
    repeat (12) step();
    if (drained.size() != 8) begin
      $display("ERROR %0d drained words, expected 8", drained.size());
      errors++;
    end
  endtask

  initial begin
    int rows [$];
    int latency;
    read_vectors();

    // RESET
    repeat (8) step();
    rst_n = 1'b1;
    event_cycles.push_back(cycle);
    repeat (4) step();

    // ONE BLOCK ON AN IDLE LANE
    start_round(file_coset);
    repeat (40) step();
    count_start();
    done_cycles = {};
    rows = {0};
    send_blocks(rows, 0, 4, 1'b1);
    wait_idle(400);
    if (done_cycles.size() != 1) begin
      $display("ERROR %0d block_done pulses for one block", done_cycles.size());
      errors++;
    end else begin
      latency = done_cycles[0] - last_row_cycle;
      $display("FIGURE lane_block_latency %0d", latency);
      if (latency > LATENCY_LIMIT) begin
        $display("ERROR block latency %0d cycles, limit %0d", latency, LATENCY_LIMIT);
        errors++;
      end
    end
    drain_and_check();
    count_check("one block");
    check_quiet(30);

    // FULL RATE, BLOCK RATE AND RESULTS OF THE FILE'S BLOCKS
    start_round(file_coset);
    count_start();
    done_cycles = {};
    rows = {};
    for (int b = 0; b < FILE_BLOCKS; b++) begin
      rows.push_back(b);
    end
    send_blocks(rows, 0, 60, 1'b1);
    wait_idle(2000);
    if (done_cycles.size() != FILE_BLOCKS) begin
      $display("ERROR %0d block_done pulses for %0d blocks", done_cycles.size(), FILE_BLOCKS);
      errors++;
    end else begin
      latency = (done_cycles[FILE_BLOCKS - 1] - done_cycles[8]) / (FILE_BLOCKS - 9);
      $display("FIGURE lane_block_cycles %0d", latency);
      if (latency > BLOCK_CYCLES) begin
        $display("ERROR %0d cycles a block at full rate, limit %0d", latency, BLOCK_CYCLES);
        errors++;
      end
    end
    drain_and_check();
    drain_and_check();
    count_check("full rate");
    check_quiet(30);

    // CLOCK STOPPED BETWEEN ROUNDS
    repeat (8) step();
    lane_en = 1'b0;
    repeat (50) step();
    lane_en = 1'b1;
    step();

    // ABORT WITH PARTIAL BLOCKS, WEIGHTS AND SUMS HELD
    start_round(31'd0);
    rows = {3, 4};
    send_blocks(rows, 30, 10, 1'b0);
    in_valid = 1'b1;
    for (int i = 0; i < 5; i++) begin
      in_data = {file_rows[5][16 + i], file_rows[5][8 + i], file_rows[5][i]};
      while (!in_ready) begin
        step();
      end
      step();
    end
    in_valid = 1'b0;
    repeat (120) step();
    start_round(file_coset);
    rows = {7, 8, 9};
    send_blocks(rows, 50, 30, 1'b1);
    wait_idle(1000);
    drain_and_check();

    // RESET IN THE MIDDLE OF A ROUND
    start_round(file_coset);
    rows = {10, 11};
    send_blocks(rows, 0, 10, 1'b0);
    repeat (30) step();
    rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();
    start_round(file_coset);
    rows = {12};
    send_blocks(rows, 0, 10, 1'b1);
    wait_idle(1000);
    drain_and_check();

    // RANDOM PORT DATA BETWEEN TRANSFERS
    // Rows back to back, and six weights held until their blocks' first rows
    // are in and then sent in consecutive cycles. Then random gaps and delays.
    scramble = 1'b1;
    start_round(file_coset);
    count_start();
    hold_weights = 1'b1;
    weight_pairs = 0;
    fork
      begin
        while (weights_due.size() < 6) begin
          step();
        end
        hold_weights = 1'b0;
      end
    join_none
    rows = {20, 21, 22, 23, 24, 25, 26, 27};
    send_blocks(rows, 0, 0, 1'b1);
    if (weight_pairs < 5) begin
      $display("ERROR %0d weights followed another, expected at least 5", weight_pairs);
      errors++;
    end
    rows = {28, 29, 30, 31, 32, 33, 34, 35, 36, 37};
    send_blocks(rows, 30, 12, 1'b1);
    wait_idle(3000);
    drain_and_check();
    count_check("random port data");
    check_quiet(30);
    $display("FIGURE lane_weight_pairs %0d", weight_pairs);

    if (scan_out != 4'b0) begin
      $display("ERROR scan_out %b", scan_out);
      errors++;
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
