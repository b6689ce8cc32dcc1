// Lane row staging, column word transpose and the two buffer SRAMs.
module ufr_lane_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic [92:0] in_data,    // at the lane port, a cycle ahead of row_valid
  output logic        in_ready,
  input  logic        block_retire,
  output logic        word_available,
  input  logic        word_fetch,
  output logic        word_valid,
  output logic [61:0] word_data,
  output logic        busy
);

  localparam logic [4:0] MAX_HELD = 5'd16;

  logic        flush;
  logic        unit_enable;
  logic        unit_clk;

  logic        ready_seen;       // in_ready in the port cycle of row_valid
  logic        row_accept;
  logic        ready_next;

  logic [2:0]  fill_row;         // next row index of the block being filled
  logic        fill_ahead;       // filling the block after the one being written
  logic [2:0]  fill_row_next;
  logic        fill_ahead_next;
  logic [4:0]  held;             // blocks admitted and not yet retired
  logic [4:0]  held_next;

  logic [743:0] staged;          // row r of the block being filled at 93r
  logic [7:0]  staged_clk;

  logic [4:0]  write_block;
  logic [3:0]  write_index;      // word 4c + q of the block, in address order
  logic        write_complete;
  logic        write_go;
  logic        write_last;
  logic [61:0] write_word;
  logic [61:0] column_word [12];  // word 4c + q, column c's x_(q+4) and x_q

  logic [4:0]  read_block;
  logic [3:0]  read_index;
  logic        read_in_sram;
  logic        read_go;
  logic        bypass;
  logic        read_last;

  logic [1:0]  sram_ce;
  logic [1:0]  sram_we;
  logic [7:0]  sram_addr [2];
  logic [1:0]  port_ce;          // SRAM request, one cycle after the decision
  logic [1:0]  port_we;
  logic [7:0]  port_addr [2];
  logic [61:0] port_wdata;
  logic        port_wdata_clk;
  logic [63:0] sram_rdata [2];
  logic        fetch_pending;
  logic        fetch_bypass;
  logic        fetch_sram;
  logic        word_bypass;
  logic        word_sram;
  logic [61:0] bypass_word;

  assign flush = clear | ~rst_n;

  // UNIT CLOCK
  // Every write, read and retire belongs to a held block. A low in_ready keeps
  // the clock on until the flag has risen again after a clear.
  assign unit_enable = flush | row_valid | (held != 5'd0) | ~in_ready | (ready_seen != in_ready);

  ufr_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // ROW ACCEPTANCE
  // The lane input register passes every in_valid, so a row counts only if
  // in_ready was high in the cycle it stood at the port.
  assign row_accept = row_valid & ready_seen;

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  // STAGING
  // Each staged row has its own clock gate, so a row is written without a hold
  // multiplexer. The staging is the row's input register: while in_ready is
  // high the slot that the next row will take is free, so it loads the port in
  // every such cycle, valid or not, and the row counts a cycle later through
  // row_valid. The gates run on the lane clock, since the unit clock opens
  // only with row_valid.
  for (genvar r = 0; r < 8; r++) begin : g_row
    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_ready & (fill_row_next == 3'(r))),
      .test_enable (test_mode),
      .gated_clk   (staged_clk[r])
    );

    always_ff @(posedge staged_clk[r]) begin
      staged[93*r +: 93] <= in_data;
    end
  end

  assign fill_row_next   = fill_row + 3'(row_accept);
  assign fill_ahead_next = fill_ahead ^ (row_accept & (fill_row == 3'd7)) ^ (write_go & write_last);
  assign held_next       = held + 5'(row_accept & (fill_row == 3'd0)) - 5'(block_retire);

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      fill_row   <= '0;
      fill_ahead <= 1'b0;
      held       <= '0;
    end else begin
      fill_row   <= fill_row_next;
      fill_ahead <= fill_ahead_next;
      held       <= held_next;
    end
  end

  // IN_READY
  // A row may already be on its way from the port, so while in_ready is high
  // there must be room for two more rows. Row q < 4 needs the previous block's
  // word 8 + q (column C) written, and this cycle's write is not counted.
  logic       room_first;
  logic       room_second;
  logic       room_ahead;
  logic [2:0] second_row;

  assign room_ahead = fill_ahead | (row_accept & (fill_row == 3'd7));
  assign second_row = fill_row_next + 3'd1;

  always_comb begin
    room_first = fill_row_next[2] | ~room_ahead | (write_index > 4'd8 + {2'b0, fill_row_next[1:0]});
    if (fill_row_next == 3'd0) begin
      room_first = room_first & (held_next < MAX_HELD);
    end
    if (fill_row_next == 3'd7) begin
      room_second = ~room_ahead & (write_index > 4'd8) & (held_next < MAX_HELD);
    end else begin
      room_second = second_row[2] | ~room_ahead | (write_index > 4'd8 + {2'b0, second_row[1:0]});
    end
  end

  assign ready_next = room_first & (~in_ready | room_second);

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // SRAM WRITE
  // Words leave in address order A0 A1 .. C3, word (c, q) once row q + 4 is in.
  assign write_complete = fill_ahead | (fill_row > {1'b0, write_index[1:0]} + 3'd4);
  assign write_last     = write_index == 4'd11;
  assign write_word     = column_word[write_index];

  for (genvar c = 0; c < 3; c++) begin : g_column
    for (genvar q = 0; q < 4; q++) begin : g_pair
      assign column_word[4*c+q] = {staged[93*(q+4) + 31*c +: 31], staged[93*q + 31*c +: 31]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      write_block <= '0;
      write_index <= '0;
    end else if (write_go) begin
      write_block <= write_block + 5'(write_last);
      write_index <= write_last ? 4'd0 : write_index + 4'd1;
    end
  end

  // BUTTERFLY READ
  // A word already in its SRAM is read there. The word being written is handed
  // over from the write data instead, so a waiting butterfly costs no port cycle.
  assign read_in_sram   = (read_block != write_block) | (read_index < write_index);
  assign word_available = read_in_sram | write_complete;
  assign read_go        = word_fetch & read_in_sram;
  assign bypass         = word_fetch & ~read_in_sram;
  assign read_last      = read_index == 4'd11;

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      read_block <= '0;
      read_index <= '0;
    end else if (word_fetch) begin
      read_block <= read_block + 5'(read_last);
      read_index <= read_last ? 4'd0 : read_index + 4'd1;
    end
  end

  // PORT ARBITRATION
  // A read wins over a write on the same SRAM, and the write waits in the staging.
  assign write_go = write_complete & ~(read_go & (read_block[0] == write_block[0]));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sram_ce[s]   = 1'b0;
      sram_we[s]   = 1'b0;
      sram_addr[s] = {write_block[4:1], write_index};
      if (read_go & (read_block[0] == 1'(s))) begin
        sram_ce[s]   = 1'b1;
        sram_addr[s] = {read_block[4:1], read_index};
      end else if (write_go & (write_block[0] == 1'(s))) begin
        sram_ce[s] = 1'b1;
        sram_we[s] = 1'b1;
      end
    end
  end

  // SRAM REQUEST REGISTER
  // The request is registered before it reaches the SRAM gates, because the
  // fetch decision comes through the butterfly's program counter and a clock
  // gate's clock arrives ahead of the flops. Accesses happen one cycle after
  // the decision, reads and writes alike, so the arbitration above still holds.
  always_ff @(posedge unit_clk) begin
    if (flush) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      port_ce <= sram_ce;
      port_we <= sram_we;
    end
    port_addr[0] <= sram_addr[0];
    port_addr[1] <= sram_addr[1];
  end

  // The write word is loaded whenever one is ready, a write or not, so the
  // enable comes from staging flops alone.
  ufr_clock_gate u_wdata_gate (
    .clk         (unit_clk),
    .enable      (write_complete),
    .test_enable (test_mode),
    .gated_clk   (port_wdata_clk)
  );

  always_ff @(posedge port_wdata_clk) begin
    port_wdata <= write_word;
  end

  ufr_sram_256x64 u_sram0 (
    .clk       (unit_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (port_ce[0]),
    .we        (port_we[0]),
    .addr      (port_addr[0]),
    .wdata     ({1'b0, port_wdata[61:31], 1'b0, port_wdata[30:0]}),
    .rdata     (sram_rdata[0])
  );

  ufr_sram_256x64 u_sram1 (
    .clk       (unit_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (port_ce[1]),
    .we        (port_we[1]),
    .addr      (port_addr[1]),
    .wdata     ({1'b0, port_wdata[61:31], 1'b0, port_wdata[30:0]}),
    .rdata     (sram_rdata[1])
  );

  // WORD DELIVERY
  // A word reaches the butterfly two cycles after its fetch. A handed-over
  // word is the one written in the cycle of its fetch, so it is taken from
  // the write register a cycle later.
  always_ff @(posedge unit_clk) begin
    if (flush) begin
      fetch_pending <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      fetch_pending <= word_fetch;
      word_valid    <= fetch_pending;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word_fetch) begin
      fetch_bypass <= bypass;
      fetch_sram   <= read_block[0];
    end
    if (fetch_pending) begin
      word_bypass <= fetch_bypass;
      word_sram   <= fetch_sram;
    end
    if (fetch_pending & fetch_bypass) begin
      bypass_word <= port_wdata;
    end
  end

  always_comb begin
    if (word_bypass) begin
      word_data = bypass_word;
    end else if (word_sram) begin
      word_data = {sram_rdata[1][62:32], sram_rdata[1][30:0]};
    end else begin
      word_data = {sram_rdata[0][62:32], sram_rdata[0][30:0]};
    end
  end

  assign busy = held != 5'd0;

endmodule
