// Sixteen-entry stream FIFO from the fabric clock to the core clock.
module ufr_async_fifo (
  input  logic         fab_clk,
  input  logic         core_clk,
  input  logic         test_mode,
  input  logic         write_clear,  // fabric side: zero the write pointer during a flush
  input  logic         write_valid,
  input  logic [128:0] write_data,
  output logic [4:0]   write_free,
  input  logic         flush,        // core side: drop every entry and the output register
  output logic         read_valid,
  output logic [128:0] read_data,
  input  logic         read_ready
);

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    for (int i = 4; i >= 0; i--) begin
      to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // Pointers cross in Gray code. A flush copies the synchronized write pointer
  // into the read pointer, and the write pointer is zeroed only while that
  // flush runs, so the read side never sees it jump while reading.

  logic [4:0]   write_gray;
  logic [4:0]   read_gray_seen;
  logic [4:0]   write_binary;
  logic [128:0] entry [16];
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_seen;
  logic [4:0]   read_binary;
  logic [3:0]   read_index;    // low bits of read_binary, kept as a register
  logic [4:0]   seen_binary;
  logic         empty;
  logic         load;
  logic         output_gated_clk;

  // WRITE SIDE

  assign write_binary = to_binary(write_gray);
  assign write_free   = 5'd16 - (write_binary - to_binary(read_gray_seen));

  always_ff @(posedge fab_clk) begin
    if (write_clear) begin
      write_gray <= 5'd0;
    end else if (write_valid) begin
      write_gray <= to_gray(write_binary + 5'd1);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic         gated_clk;
    logic [128:0] stored;

    ufr_clock_gate u_gate (
      .clk         (fab_clk),
      .enable      (write_valid & (write_binary[3:0] == 4'(i))),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  ufr_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk (fab_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // READ SIDE
  ufr_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_binary = {read_gray[4], read_index};
  assign seen_binary = to_binary(write_gray_seen);
  assign empty       = read_gray == write_gray_seen;
  assign load        = (~read_valid | read_ready) & ~empty & ~flush;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      read_gray  <= write_gray_seen;
      read_index <= seen_binary[3:0];
      read_valid <= 1'b0;
    end else if (load) begin
      read_gray  <= to_gray(read_binary + 5'd1);
      read_index <= read_index + 4'd1;
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  ufr_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (output_gated_clk)
  );

  // The entry select comes from read_index, because decoding it from the Gray
  // pointer put four XOR levels ahead of the 129-bit mux, which made it the
  // slowest path of the FIFO at the slow corner.
  always_ff @(posedge output_gated_clk) begin
    read_data <= entry[read_index];
  end

endmodule
