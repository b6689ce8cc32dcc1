`timescale 1ns/1ps

module ufr_bfly_tb;

  localparam int BLOCKS = 64;
  localparam int RING_SLOTS = 10;
  localparam int BLOCK_CYCLES = 96;
  localparam int LATENCY_LIMIT = 105;     // staging 8, schedule 90, ring write 7
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b1;

  always #0.4545 clk = ~clk;

  // CASES FROM THE MODEL
  logic [30:0] case_rows [BLOCKS][8][3];
  logic [30:0] case_scale [16];
  logic [63:0] case_ring [BLOCKS][12];
  int          errors = 0;

  task automatic load_cases();
    int file;
    string line;
    int offset;
    int count;
    logic [31:0] field;
    logic [63:0] word;
    file = $fopen("tests/cases/bfly_blocks.txt", "r");
    if (file == 0) begin
      $display("ERROR tests/cases/bfly_blocks.txt not found");
      errors++;
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0 && count < BLOCKS) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      offset = 9;
      for (int column = 0; column < 3; column++) begin
        for (int row = 0; row < 8; row++) begin
          void'($sscanf(line.substr(offset, offset + 7), "%h", field));
          case_rows[count][row][column] = field[30:0];
          offset += 9;
        end
      end
      for (int entry = 0; entry < 16; entry++) begin
        void'($sscanf(line.substr(offset, offset + 7), "%h", field));
        case_scale[entry] = field[30:0];
        offset += 9;
      end
      for (int index = 0; index < 12; index++) begin
        void'($sscanf(line.substr(offset, offset + 15), "%h", word));
        case_ring[count][index] = word;
        offset += 17;
      end
      count++;
    end
    $fclose(file);
    if (count != BLOCKS) begin
      $display("ERROR read %0d blocks from tests/cases/bfly_blocks.txt", count);
      errors++;
    end
  endtask

  // DUT
  logic        port_valid = 1'b0;
  logic [92:0] port_data = '0;
  logic        row_valid = 1'b0;
  logic        in_ready;
  logic        block_retire = 1'b0;
  logic        word_available;
  logic        word_fetch;
  logic        word_valid;
  logic [61:0] word_data;
  logic        in_busy;
  logic [3:0]  scale_addr;
  logic [30:0] scale_data;
  logic        scale_ready = 1'b0;
  logic        ring_full = 1'b0;
  logic        ring_alloc;
  logic        ring_push;
  logic        ext_wen;
  logic [6:0]  ext_waddr;
  logic [63:0] ext_wdata;
  logic        bfly_busy;

  ufr_lane_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .row_valid      (row_valid),
    .in_data        (port_data),
    .in_ready       (in_ready),
    .block_retire   (block_retire),
    .word_available (word_available),
    .word_fetch     (word_fetch),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .busy           (in_busy)
  );

  ufr_bfly u_bfly (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_mode      (1'b0),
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

  assign scale_data = case_scale[scale_addr];

  // PORT AND INPUT REGISTER
  // Rows are offered at the lane port, where the staging takes the data, and the
  // valid passes the lane input register, as in the lane.
  int          send_first = 0;
  int          send_count = 0;
  int          send_index = 0;
  int          gap_mode = 0;
  int          gap_left = 0;
  int          cycle = 0;
  int          last_row_cycle [BLOCKS];

  function automatic logic [92:0] row_word(int block, int row);
    return {case_rows[block][row][2], case_rows[block][row][1], case_rows[block][row][0]};
  endfunction

  function automatic int next_gap(int index);
    case (gap_mode)
      0: return 0;
      1: return (index % 3 == 2) ? 1 : 0;
      3: return (index % 8 >= 5) ? 2 : 0;
      default: return ($urandom % 4 == 0) ? int'($urandom % 6) : 0;
    endcase
  endfunction

  // In mode 3, row 4 of every block but the first waits until the program is
  // in the last stage of the block before, and rows 5 to 7 follow 3 cycles
  // apart, so the first stage stalls while the last stage's products leave.
  int started = 0;           // blocks of this send that took their ring slot
  int late_rows = 0;         // rows 4 to 7 taken during the previous block's last stage
  int early_rows = 0;        // rows 4 to 7 of mode 3 taken outside it

  function automatic logic row_allowed(int index);
    if (gap_mode != 3 || index < 8 || index % 8 != 4) begin
      return 1'b1;
    end
    return (started == index / 8) && (u_bfly.stage == 3'd6);
  endfunction

  always @(posedge clk) begin
    int index;
    int gap;
    index = send_index;
    gap = gap_left;
    cycle <= cycle + 1;
    row_valid <= port_valid;
    if (ring_alloc) begin
      started <= started + 1;
    end
    if (port_valid & in_ready & (gap_mode == 3) & (index >= 8) & (index % 8 >= 4)) begin
      if ((started == index / 8) && (u_bfly.stage == 3'd6)) begin
        late_rows <= late_rows + 1;
      end else begin
        early_rows <= early_rows + 1;
      end
    end
    if (port_valid & in_ready) begin
      if (index % 8 == 7) begin
        last_row_cycle[(send_first + index / 8) % BLOCKS] <= cycle + 1;
      end
      index++;
      gap = next_gap(index);
    end else if (gap > 0) begin
      gap--;
    end
    send_index <= index;
    gap_left <= gap;
    port_valid <= index < send_count && gap == 0 && !clear && row_allowed(index);
    port_data <= row_word((send_first + index / 8) % BLOCKS, index % 8);
  end

  // EVALUATOR MODEL
  // Ring occupancy, block retire and slot release follow the evaluator's timing.
  int   ring_count = 0;
  int   ready_count = 0;
  int   eval_phase = 0;
  logic eval_running = 1'b0;
  logic eval_hold = 1'b0;
  logic eval_start;
  logic release_slot;

  assign eval_start = ready_count != 0 && !eval_hold && (!eval_running || eval_phase == 15);
  assign release_slot = eval_running && eval_phase == 12;

  always @(posedge clk) begin
    if (clear) begin
      ring_count <= 0;
      ready_count <= 0;
      eval_running <= 1'b0;
      eval_phase <= 0;
      ring_full <= 1'b0;
      block_retire <= 1'b0;
    end else begin
      ring_count <= ring_count + int'(ring_alloc) - int'(release_slot);
      ring_full <= (ring_count + int'(ring_alloc) - int'(release_slot)) == RING_SLOTS;
      ready_count <= ready_count + int'(ring_push) - int'(eval_start);
      block_retire <= eval_start;
      if (eval_start) begin
        eval_running <= 1'b1;
        eval_phase <= 1;
      end else if (eval_running) begin
        eval_running <= eval_phase != 15;
        eval_phase <= eval_phase + 1;
      end
    end
  end

  // RING CHECK
  int expected_block = 0;
  int expected_word = 0;
  int ring_slot = 0;
  int pushes = 0;
  int allocs = 0;
  int last_push_cycle = 0;
  int push_interval [$];
  int latency [$];
  logic [11:0] words_seen = '0;

  always @(posedge clk) begin
    if (clear) begin
      words_seen <= '0;
      ring_slot <= 0;
      expected_word <= 0;
    end else begin
      if (ring_alloc) begin
        allocs <= allocs + 1;
        if (ring_count == RING_SLOTS) begin
          $display("ERROR ring_alloc with every ring slot taken");
          errors++;
        end
      end
      if (ext_wen) begin
        int index;
        index = int'(ext_waddr) - 12 * ring_slot;
        if (index < 0 || index > 11) begin
          $display("ERROR ring write to word %0d outside slot %0d", ext_waddr, ring_slot);
          errors++;
        end else if (ext_wdata !== case_ring[expected_block % BLOCKS][index]) begin
          if (errors < 20) begin
            $display("ERROR block %0d ring word %0d: %h, expected %h", expected_block, index, ext_wdata,
                     case_ring[expected_block % BLOCKS][index]);
          end
          errors++;
        end else begin
          words_seen[index] <= 1'b1;
        end
      end
      if (ring_push) begin
        if (words_seen != 12'hFFF) begin
          $display("ERROR ring_push for block %0d with words %b", expected_block, words_seen);
          errors++;
        end
        words_seen <= '0;
        ring_slot <= (ring_slot + 1) % RING_SLOTS;
        latency.push_back(cycle - last_row_cycle[expected_block % BLOCKS]);
        push_interval.push_back(cycle - last_push_cycle);
        last_push_cycle <= cycle;
        expected_block <= expected_block + 1;
        pushes <= pushes + 1;
      end
    end
  end

  // SRAM ACCESSES
  // Each block needs 12 buffer writes, 12 buffer reads less the words handed
  // over from the write data, and 12 ring writes. Any other enable, on an idle
  // cycle or not, shows in the counts.
  int buffer_writes = 0;
  int buffer_reads = 0;
  int handovers = 0;
  int ring_writes = 0;
  int counted_pushes = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic ce;
      logic we;
      ce = (s == 0) ? u_in.u_sram0.u_macro.ce_in : u_in.u_sram1.u_macro.ce_in;
      we = (s == 0) ? u_in.u_sram0.u_macro.we_in : u_in.u_sram1.u_macro.we_in;
      if (ce & we) begin
        buffer_writes <= buffer_writes + 1;
      end else if (ce) begin
        buffer_reads <= buffer_reads + 1;
      end
    end
    if (u_in.bypass) begin
      handovers <= handovers + 1;
    end
    if (ext_wen) begin
      ring_writes <= ring_writes + 1;
    end
    if (ring_push) begin
      counted_pushes <= counted_pushes + 1;
    end
  end

  task automatic check_accesses(string name);
    int blocks;
    repeat (50) @(negedge clk);
    blocks = counted_pushes;
    $display("%s: %0d blocks, %0d buffer writes, %0d buffer reads, %0d handed over, %0d ring writes",
             name, blocks, buffer_writes, buffer_reads, handovers, ring_writes);
    if (buffer_writes != 12 * blocks || buffer_reads + handovers != 12 * blocks || ring_writes != 12 * blocks) begin
      $display("ERROR %s: SRAM accesses do not match %0d blocks", name, blocks);
      errors++;
    end
    buffer_writes = 0;
    buffer_reads = 0;
    handovers = 0;
    ring_writes = 0;
    counted_pushes = 0;
  endtask

  int scale_waits = 0;

  always @(posedge clk) begin
    if (!clear && u_bfly.stage == 3'd3 && !scale_ready) begin
      scale_waits <= scale_waits + 1;
    end
  end

  // SEQUENCE
  // Settings change on the falling edge, away from the port process.
  task automatic send(int first, int count, int mode);
    @(negedge clk);
    send_first = first;
    send_count = 8 * count;
    send_index = 0;
    gap_left = 0;
    gap_mode = mode;
    started = 0;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((send_index < send_count || in_busy || bfly_busy || ready_count != 0 || eval_running)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR lane front not idle after %0d cycles: sent %0d of %0d, in_busy %b bfly_busy %b ready %0d held %0d fill %0d ahead %0d write %0d/%0d/%0d read %0d/%0d/%0d stage %0d pushes %0d",
               limit, send_index, send_count, in_busy, bfly_busy, ready_count, u_in.held, u_in.fill_row, u_in.fill_ahead,
               u_in.write_block, u_in.write_index, 0, u_in.read_block, u_in.read_index, 0, u_bfly.stage, pushes);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    clear = 1'b1;
    scale_ready = 1'b0;
    @(negedge clk);
    clear = 1'b0;
    expected_block = 0;
    pushes = 0;
    repeat (3) @(negedge clk);
  endtask

  int steady_min;
  int steady_max;

  initial begin
    // Stimulus from this process changes on the falling edge, so that flops on
    // the gated unit clocks never race it.
    load_cases();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (3) @(negedge clk);

    // one block at one row a cycle, the table ready 36 cycles after the clear
    fork
      begin
        repeat (36) @(negedge clk);
        scale_ready = 1'b1;
      end
    join_none
    send(0, 1, 0);
    wait_idle(1000);
    $display("latency, one row a cycle: %0d cycles from the last row to ring_push", latency[0]);

    // one block at the stream rate, about a row each 1.375 cycles
    send(1, 1, 1);
    wait_idle(1000);
    $display("latency, stream rate: %0d cycles from the last row to ring_push", latency[1]);
    check_accesses("single blocks");

    // blocks back to back
    send(2, 40, 1);
    wait_idle(10000);
    steady_min = 1000;
    steady_max = 0;
    for (int i = 12; i < 41; i++) begin
      steady_min = (push_interval[i] < steady_min) ? push_interval[i] : steady_min;
      steady_max = (push_interval[i] > steady_max) ? push_interval[i] : steady_max;
    end
    $display("back to back: ring_push every %0d to %0d cycles over blocks 11..40", steady_min, steady_max);
    if (steady_min != BLOCK_CYCLES || steady_max != BLOCK_CYCLES) begin
      $display("ERROR back-to-back blocks are not %0d cycles apart", BLOCK_CYCLES);
      errors++;
    end
    check_accesses("back to back");

    // rows 4 to 7 of each block during the last stage of the block before
    send(42, 12, 3);
    wait_idle(10000);
    check_accesses("late rows");
    $display("late rows: %0d of rows 4 to 7 in the previous block's last stage, %0d outside it",
             late_rows, early_rows);
    if (late_rows != 4 * 11 || early_rows != 0) begin
      $display("ERROR late rows: %0d in the last stage and %0d outside, expected 44 and 0", late_rows,
               early_rows);
      errors++;
    end

    // random gaps with a stalled evaluator, so the held count and the ring fill up
    send(54, 22, 2);
    eval_hold = 1'b1;
    repeat (3000) @(negedge clk);
    if (in_ready || send_index != 8 * 16 || !ring_full) begin
      $display("ERROR stalled evaluator: in_ready %b, %0d rows taken, ring_full %b, expected 0, 128, 1",
               in_ready, send_index, ring_full);
      errors++;
    end
    eval_hold = 1'b0;
    wait_idle(20000);
    check_accesses("stalled evaluator");

    // clear in the middle of a block, then a fresh round
    restart();
    scale_ready = 1'b1;
    send(0, 1, 0);
    repeat (40) @(negedge clk);
    restart();
    // the table comes late, so the first block waits in its scaling stage
    fork
      begin
        repeat (150) @(negedge clk);
        scale_ready = 1'b1;
      end
    join_none
    send(0, 4, 2);
    wait_idle(5000);

    if (scale_waits == 0) begin
      $display("ERROR the scaling stage never waited for the table");
      errors++;
    end
    if (pushes != 4 || expected_block != 4) begin
      $display("ERROR %0d blocks pushed after the clear, expected 4", pushes);
      errors++;
    end
    if (latency[0] > LATENCY_LIMIT || latency[1] > LATENCY_LIMIT) begin
      $display("ERROR block latency over %0d cycles", LATENCY_LIMIT);
      errors++;
    end
    if (in_busy || bfly_busy) begin
      $display("ERROR busy with nothing held");
      errors++;
    end
    $display("%0d ring_alloc pulses, %0d errors", allocs, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
