`timescale 1ns/1ps

module ufr_eval_tb;

  localparam longint unsigned MODULUS = 64'd2013265921;
  localparam longint unsigned R_INVERSE = 64'd943718400;
  localparam longint unsigned INV8 = 64'd1761607681;
  localparam longint unsigned R_MOD = 64'd268435454;
  localparam int FILE_BLOCKS = 64;
  localparam int BUILD_LIMIT = 40;

  logic        clk = 1'b0;
  logic        clear = 1'b1;
  logic [30:0] coset = '0;
  logic        port_weight_valid = 1'b0;   // at the lane port
  logic [30:0] port_weight = '0;
  logic        weight_valid = 1'b0;        // through the lane input register
  logic        block_retire;
  logic        ring_alloc = 1'b0;
  logic        ring_push = 1'b0;
  logic        ring_full;
  logic        ext_wen = 1'b0;
  logic [6:0]  ext_waddr = '0;
  logic [63:0] ext_wdata = '0;
  logic        ext_ren;
  logic [6:0]  ext_raddr;
  logic [63:0] ext_rdata;
  logic [3:0]  scale_addr = '0;
  logic [30:0] scale_data;
  logic        scale_ready;
  logic        term_valid;
  logic [2:0]  term_point;
  logic [31:0] term_data;
  logic        term_last;
  logic        busy;

  ufr_eval dut (
    .clk          (clk),
    .clear        (clear),
    .test_mode    (1'b0),
    .coset_load   (clear),            // the lane loads g a cycle earlier, with cfg_start
    .cfg_coset    (coset),
    .weight_valid (weight_valid),
    .in_weight    (port_weight),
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
    .busy         (busy)
  );

  ufr_rf_128x64 u_ring (
    .clk       (clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .wen       (ext_wen),
    .waddr     (ext_waddr),
    .wdata     (ext_wdata),
    .ren       (ext_ren),
    .raddr     (ext_raddr),
    .rdata     (ext_rdata)
  );

  always #0.5 clk = ~clk;

  // REFERENCE ARITHMETIC
  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % MODULUS;
  endfunction

  function automatic longint unsigned mont(longint unsigned a, longint unsigned b);
    return mul_mod(mul_mod(a, b), R_INVERSE);
  endfunction

  function automatic longint unsigned ring_value(logic [63:0] words [12], int column, int point);
    logic [63:0] word;
    word = words[4 * column + point % 4];
    return (point < 4) ? 64'(word[30:0]) : 64'(word[62:32]);
  endfunction

  // VECTORS FROM THE MODEL
  logic [30:0] file_coset;
  logic [30:0] file_scale [FILE_BLOCKS][16];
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
      if (count != 1) begin
        $display("BENCH FAIL short vector file at block %0d", b);
        $finish;
      end
      file_coset = value[30:0];
      for (int i = 0; i < 24; i++) begin
        count = $fscanf(handle, "%h", value);
      end
      for (int k = 0; k < 16; k++) begin
        count = $fscanf(handle, "%h", value);
        file_scale[b][k] = value[30:0];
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

  // STIMULUS STATE
  localparam int MAX_BLOCKS = 256;

  int errors = 0;
  int cycle = 0;
  logic [63:0] ring_of [MAX_BLOCKS][12];
  logic [30:0] weight_of [MAX_BLOCKS];
  int push_cycle_of [MAX_BLOCKS];
  int blocks_total = 0;
  int next_check = 0;
  int killed_blocks = 0;
  int alloc_count = 0;
  int retire_count = 0;
  int checked_blocks = 0;
  int last_latency = 0;
  int ring_held = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(negedge clk);
  endtask

  // SCALE TABLE
  task automatic check_table(logic [30:0] g, logic use_file);
    int start_cycle;
    longint unsigned power;
    longint unsigned expected;
    coset = g;
    clear = 1'b1;
    step();
    clear = 1'b0;
    start_cycle = cycle;
    if (scale_ready) begin
      $display("ERROR scale_ready high right after clear");
      errors++;
    end
    while (!scale_ready && cycle < start_cycle + 100) begin
      step();
    end
    $display("FIGURE table_build_cycles %0d", cycle - start_cycle + 1);
    if (cycle - start_cycle + 1 > BUILD_LIMIT) begin
      $display("ERROR table built in %0d cycles, limit %0d", cycle - start_cycle + 1, BUILD_LIMIT);
      errors++;
    end
    power = 1;
    for (int k = 0; k < 8; k++) begin
      for (int column_c = 0; column_c < 2; column_c++) begin
        scale_addr = 4'(8 * column_c + k);
        #0.1;
        expected = mul_mod(power, INV8);
        if (column_c == 0 || k != 0) begin
          expected = mul_mod(expected, R_MOD);
        end
        if (use_file) begin
          expected = 64'(file_scale[0][8 * column_c + k]);
        end
        if (64'(scale_data) != expected) begin
          $display("ERROR g %h scale entry %0d is %h, expected %h", g, 8 * column_c + k, scale_data, expected);
          errors++;
        end
      end
      power = mul_mod(power, 64'(g));
    end
    step();
  endtask

  function automatic logic [30:0] random_weight();
    case ($urandom_range(3))
      0: return 31'(MODULUS - 1);
      1: return 31'd1;
      default: return 31'($urandom % 32'(MODULUS));
    endcase
  endfunction

  function automatic int new_block(int row);
    for (int w = 0; w < 12; w++) begin
      ring_of[blocks_total][w] = file_ring[row][w];
    end
    weight_of[blocks_total] = random_weight();
    blocks_total++;
    return blocks_total - 1;
  endfunction

  // BLOCK WRITER, IN THE MANNER OF THE BUTTERFLY UNIT
  task automatic write_block(int id, int gap_percent);
    int slot;
    while (ring_full) begin
      step();
    end
    slot = alloc_count % 10;
    ring_alloc = 1'b1;
    alloc_count++;
    step();
    ring_alloc = 1'b0;
    for (int w = 0; w < 12; w++) begin
      while ($urandom_range(99) < gap_percent) begin
        ext_wen = 1'b0;
        step();
      end
      ext_wen   = 1'b1;
      ext_waddr = 7'(12 * slot + w);
      ext_wdata = ring_of[id][w];
      step();
    end
    ext_wen   = 1'b0;
    ring_push = 1'b1;
    push_cycle_of[id] = cycle;
    step();
    ring_push = 1'b0;
  endtask

  task automatic send_weight(int id);
    port_weight_valid = 1'b1;
    port_weight       = weight_of[id];
    step();
    port_weight_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    weight_valid <= port_weight_valid;
  end

  // TERM CHECKER
  logic [7:0] seen_points = '0;
  int         term_count = 0;

  always @(negedge clk) begin
    if (block_retire) begin
      retire_count++;
    end
    if (ring_full != (ring_held == 10)) begin
      $display("ERROR ring_full %b with %0d slots held", ring_full, ring_held);
      errors++;
    end
    if (term_valid) begin
      longint unsigned product;
      longint unsigned expected;
      if (next_check >= blocks_total) begin
        $display("ERROR term with no block outstanding");
        errors++;
      end else begin
        product = mont(ring_value(ring_of[next_check], 0, term_point), ring_value(ring_of[next_check], 1, term_point));
        expected = mont((product + MODULUS - ring_value(ring_of[next_check], 2, term_point)) % MODULUS,
                        64'(weight_of[next_check]));
        if (64'(term_data) != expected) begin
          $display("ERROR block %0d point %0d term %h, expected %h", next_check, term_point, term_data, expected);
          errors++;
        end
        if (seen_points[term_point]) begin
          $display("ERROR block %0d point %0d twice", next_check, term_point);
          errors++;
        end
        seen_points[term_point] = 1'b1;
        term_count++;
        if (term_last != (term_count == 8)) begin
          $display("ERROR block %0d term_last %b on term %0d", next_check, term_last, term_count);
          errors++;
        end
        if (term_last) begin
          last_latency = cycle - push_cycle_of[next_check];
          next_check++;
          checked_blocks++;
          seen_points = '0;
          term_count = 0;
        end
      end
    end
  end

  // Slots held as the evaluator must count them: taken on ring_alloc, given back
  // with the last of the slot's twelve reads.
  int reads_in_slot = 0;

  always @(posedge clk) begin
    if (!clear) begin
      ring_held <= ring_held + int'(ring_alloc) - int'(ext_ren && reads_in_slot == 11);
      if (ext_ren) begin
        reads_in_slot <= (reads_in_slot == 11) ? 0 : reads_in_slot + 1;
      end
    end else begin
      ring_held <= 0;
      reads_in_slot <= 0;
    end
  end

  task automatic wait_idle(int limit);
    int start_cycle;
    start_cycle = cycle;
    while (busy && cycle < start_cycle + limit) begin
      step();
    end
    if (busy) begin
      $display("ERROR evaluator still busy after %0d cycles", limit);
      errors++;
    end
  endtask

  initial begin
    int first;
    int id;
    int allocated_before;
    read_vectors();
    repeat (3) step();

    // SCALE TABLES
    check_table(file_coset, 1'b1);
    check_table(31'd0, 1'b0);
    check_table(31'd1, 1'b0);
    check_table(31'(MODULUS - 1), 1'b0);
    check_table(31'($urandom % 32'(MODULUS)), 1'b0);
    wait_idle(10);

    // ONE BLOCK ON AN IDLE EVALUATOR
    for (int b = 0; b < 4; b++) begin
      id = new_block(b);
      send_weight(id);
      write_block(id, 0);
      wait_idle(40);
      $display("FIGURE push_to_last_term %0d", last_latency);
    end

    // BACK TO BACK, EACH WEIGHT SENT AFTER ITS BLOCK HAS A SLOT
    first = blocks_total;
    for (int b = 0; b < FILE_BLOCKS; b++) begin
      id = new_block(b);
    end
    allocated_before = alloc_count;
    fork
      begin
        for (int b = 0; b < FILE_BLOCKS; b++) begin
          write_block(first + b, 10);
        end
      end
      begin
        for (int b = 0; b < FILE_BLOCKS; b++) begin
          while (alloc_count - allocated_before <= b) begin
            step();
          end
          repeat ($urandom_range(30)) step();
          send_weight(first + b);
        end
      end
    join
    wait_idle(400);

    // SIXTEEN WEIGHTS AHEAD, RING FILLED BEFORE ANY READ
    first = blocks_total;
    for (int b = 0; b < 16; b++) begin
      id = new_block(b + 20);
    end
    for (int b = 0; b < 10; b++) begin
      write_block(first + b, 0);
    end
    repeat (5) step();
    if (!ring_full) begin
      $display("ERROR ring_full low with ten slots written");
      errors++;
    end
    for (int b = 0; b < 16; b++) begin
      send_weight(first + b);
    end
    for (int b = 10; b < 16; b++) begin
      write_block(first + b, 0);
    end
    wait_idle(400);

    // CLEAR IN THE MIDDLE OF A BLOCK
    id = new_block(5);
    send_weight(id);
    write_block(id, 0);
    repeat (6) step();
    clear = 1'b1;
    step();
    clear = 1'b0;
    next_check++;
    killed_blocks++;
    seen_points = '0;
    term_count = 0;
    alloc_count = 0;
    wait_idle(40);
    id = new_block(6);
    send_weight(id);
    write_block(id, 0);
    wait_idle(40);

    if (checked_blocks + killed_blocks != blocks_total) begin
      $display("ERROR %0d blocks checked of %0d", checked_blocks, blocks_total - killed_blocks);
      errors++;
    end
    if (retire_count != blocks_total) begin
      $display("ERROR %0d block_retire pulses for %0d blocks", retire_count, blocks_total);
      errors++;
    end
    $display("%0d blocks checked", checked_blocks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
