// Stream input register and fabric-side reset handshakes.
module ufr_stream_in (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         core_request,        // core side asks to enter reset
  input  logic         flush_acknowledge,   // core side is emptying the FIFO
  output logic         fabric_request,      // fabric side is in reset
  output logic         core_acknowledge,    // s_axis_tready is down for the core request
  output logic         write_clear,         // zero the write pointer while the core side flushes
  output logic         write_valid,
  output logic [128:0] write_data,          // fields reduced mod p, TLAST on top
  input  logic [4:0]   write_free
);

  localparam logic [30:0] P = 31'd2013265921;

  function automatic logic [30:0] reduce(input logic [30:0] value);
    reduce = (value >= P) ? value - P : value;
  endfunction

  // SYNCHRONIZERS
  logic pin_running;
  logic core_request_seen;
  logic flush_acknowledge_seen;

  ufr_sync u_pin_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (pin_running)
  );

  ufr_sync u_request_sync (
    .clk (fab_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  ufr_sync u_flush_sync (
    .clk (fab_clk),
    .d   (flush_acknowledge),
    .q   (flush_acknowledge_seen)
  );

  // HANDSHAKES
  // The fabric request stays up until the core side is flushing and the write
  // pointer has been zeroed under that flush, and tready stays down until the
  // flush has finished. Zeroing the pointer gives both sides a known state.
  logic hold;
  logic write_cleared;

  assign write_clear = fabric_request & flush_acknowledge_seen;

  // The acknowledge stays low through a fabric reset, so that a core reset
  // sequence that starts from an unknown state sees a known acknowledge and
  // restarts.
  always_ff @(posedge fab_clk) begin
    fabric_request   <= ~pin_running | (fabric_request & ~(flush_acknowledge_seen & write_cleared));
    write_cleared    <= write_clear;
    core_acknowledge <= core_request_seen & pin_running;
  end

  assign hold = ~pin_running | fabric_request | flush_acknowledge_seen | core_request_seen;

  // INPUT REGISTER
  logic         ready_register;
  logic         ready_taken;
  logic         valid_taken;
  logic         accepted;
  logic [127:0] data_taken;
  logic         last_taken;

  assign s_axis_tready = ready_register & pin_running & ~core_request_seen;
  assign accepted      = valid_taken & ready_taken;

  // The port register holds through a multiplexer on s_axis_tvalid rather
  // than a clock gate. Behind a clock gate, Verilator lets it take pin values
  // that a testbench drives right after the same edge.
  always_ff @(posedge fab_clk) begin
    if (s_axis_tvalid) begin
      data_taken <= s_axis_tdata;
      last_taken <= s_axis_tlast;
    end
    valid_taken <= s_axis_tvalid;
    ready_taken <= s_axis_tready;
  end

  // READY
  // A beat taken at the next edge is written one edge later, so the room
  // left after the pending write and a possible beat must be at least one.
  logic [5:0] room_left;

  assign room_left = {1'b0, write_free} - 6'(accepted) - 6'(ready_register);

  always_ff @(posedge fab_clk) begin
    if (hold) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~room_left[5] & (room_left != 6'd0);
    end
  end

  // FIELD REDUCTION
  logic [31:0] header;
  logic        row_beat;
  logic        value_beat;

  assign header     = data_taken[127:96];
  assign row_beat   = header == 32'h0;
  assign value_beat = (header == 32'h3) | ((header >= 32'h10) & (header <= 32'h23));

  assign write_valid = accepted & ~hold;

  always_comb begin
    write_data = {last_taken, data_taken};
    if (row_beat | value_beat) begin
      write_data[30:0] = reduce(data_taken[30:0]);
    end
    if (row_beat) begin
      write_data[62:32] = reduce(data_taken[62:32]);
      write_data[94:64] = reduce(data_taken[94:64]);
    end
  end

endmodule
