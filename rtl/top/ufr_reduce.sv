// Cross-lane sum, final reduction mod p and the result port.
module ufr_reduce #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [LANES-1:0] lane_mask,
  input  logic [LANES-1:0] acc_valid,
  input  logic [50:0]      acc_data [LANES],
  output logic             buffer_free,
  output logic [31:0]      res_data,
  output logic             res_valid,
  output logic             res_last,
  input  logic             res_ready
);

  localparam int COLUMNS = (LANES + 1) / 2;

  localparam logic [31:0] P = 32'd2013265921;

  // REDUCTION CHAIN
  // Columns drain one cycle apart, so each column adds its lanes to the
  // partial sum of the column before it in the same cycle. Each block of a
  // round goes to one lane, so the sum over the lanes stays below
  // 2^20 * p < 2^51, as a single lane's does.
  logic [50:0]        chain_sum [COLUMNS];
  logic [COLUMNS-1:0] chain_valid;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int  NORTH     = c;
    localparam int  SOUTH     = c + COLUMNS;
    localparam bit  HAS_SOUTH = SOUTH < LANES;

    logic [50:0] north_term;
    logic [50:0] south_term;
    logic [50:0] previous_sum;
    logic        previous_valid;
    logic        column_valid;
    logic        gated_clk;
    logic        north_mask;     // column copy of the lane mask
    logic        south_mask;

    // The mask changes only while the lanes are quiet before a round, so a
    // copy one cycle late in each column gates the same terms.
    always_ff @(posedge clk) begin
      north_mask <= lane_mask[NORTH];
    end

    // LANE OUTPUT REGISTERS
    // The drained values enter a station register before the add, so a lane
    // output path holds only the route to the spine, as its budget assumes.
    logic        north_valid;
    logic        south_valid;
    logic [50:0] north_data;
    logic [50:0] south_data;
    logic        north_gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        north_valid <= 1'b0;
      end else begin
        north_valid <= acc_valid[NORTH];
      end
    end

    ufr_clock_gate u_north_gate (
      .clk         (clk),
      .enable      (acc_valid[NORTH]),
      .test_enable (test_mode),
      .gated_clk   (north_gated_clk)
    );

    always_ff @(posedge north_gated_clk) begin
      north_data <= acc_data[NORTH];
    end

    assign north_term = (north_valid & north_mask) ? north_data : 51'd0;

    if (HAS_SOUTH) begin : g_south
      logic south_gated_clk;

      always_ff @(posedge clk) begin
        south_mask <= lane_mask[SOUTH];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          south_valid <= 1'b0;
        end else begin
          south_valid <= acc_valid[SOUTH];
        end
      end

      ufr_clock_gate u_south_gate (
        .clk         (clk),
        .enable      (acc_valid[SOUTH]),
        .test_enable (test_mode),
        .gated_clk   (south_gated_clk)
      );

      always_ff @(posedge south_gated_clk) begin
        south_data <= acc_data[SOUTH];
      end

      assign south_term = (south_valid & south_mask) ? south_data : 51'd0;
    end else begin : g_south
      assign south_mask  = 1'b0;
      assign south_valid = 1'b0;
      assign south_data  = 51'd0;
      assign south_term  = 51'd0;
    end

    if (c == 0) begin : g_previous
      assign previous_sum   = 51'd0;
      assign previous_valid = 1'b0;
    end else begin : g_previous
      assign previous_sum   = chain_valid[c-1] ? chain_sum[c-1] : 51'd0;
      assign previous_valid = chain_valid[c-1];
    end

    assign column_valid = previous_valid | (north_valid & north_mask) | (south_valid & south_mask);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[c] <= 1'b0;
      end else begin
        chain_valid[c] <= column_valid;
      end
    end

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_valid),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [50:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= previous_sum + north_term + south_term;
    end

    assign chain_sum[c] = stored;
  end

  // FINAL REDUCTION
  // With x = a*2^27 + b and a = 15q + s, x = s*2^27 + b - q mod p. For
  // a < 2^24 the quotient q = floor(a/15) is floor((a*K + K) / 2^24) with
  // K = (2^24 - 1)/15 = 273*4097, and s = (a + q) mod 16. The first stage
  // multiplies by 273, the second by 4097 and adds K.
  logic [50:0] total;
  logic        total_valid;
  logic [23:0] high_part;
  logic [28:0] times_17;
  logic [32:0] times_273;

  assign total       = chain_sum[COLUMNS-1];
  assign total_valid = chain_valid[COLUMNS-1];
  assign high_part   = total[50:27];
  assign times_17    = 29'(high_part) + (29'(high_part) << 4);
  assign times_273   = 33'(times_17) + (33'(high_part) << 8);

  // STAGE 1: PARTIAL PRODUCT
  logic        first_valid;
  logic [32:0] first_product;
  logic [26:0] first_low;
  logic [3:0]  first_high;
  logic        first_gated_clk;

  ufr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (test_mode),
    .gated_clk   (first_gated_clk)
  );

  always_ff @(posedge first_gated_clk) begin
    first_product <= times_273;
    first_low     <= total[26:0];
    first_high    <= high_part[3:0];
  end

  // STAGE 2: QUOTIENT
  localparam logic [44:0] QUOTIENT_K = 45'h111111;

  logic        second_valid;
  logic [44:0] quotient_full;
  logic [20:0] second_quotient;
  logic [26:0] second_low;
  logic [3:0]  second_high;
  logic        second_gated_clk;

  assign quotient_full = 45'(first_product) + (45'(first_product) << 12) + QUOTIENT_K;

  ufr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_mode),
    .gated_clk   (second_gated_clk)
  );

  always_ff @(posedge second_gated_clk) begin
    second_quotient <= quotient_full[44:24];
    second_low      <= first_low;
    second_high     <= first_high;
  end

  // REMAINDER
  logic [3:0]  remainder_high;
  logic [31:0] remainder;
  logic [31:0] remainder_wrapped;
  logic [30:0] reduced;

  assign remainder_high    = second_high + second_quotient[3:0];
  assign remainder         = {1'b0, remainder_high, second_low} - {11'b0, second_quotient};
  assign remainder_wrapped = {1'b0, remainder_high, second_low} + P - {11'b0, second_quotient};
  assign reduced           = remainder[31] ? remainder_wrapped[30:0] : remainder[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= total_valid;
      second_valid <= first_valid;
    end
  end

  // OUTPUT BUFFER
  logic [30:0] buffer [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  held;
  logic        load;
  logic        take;

  for (genvar j = 0; j < 8; j++) begin : g_buffer
    logic        gated_clk;
    logic [30:0] stored;

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (second_valid & (write_index == 3'(j))),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= reduced;
    end

    assign buffer[j] = stored;
  end

  // RESULT PORT
  // Words leave in bit-reversed point order (0, 4, 2, 6, 1, 5, 3, 7), so
  // read_index steps through the entries by a bit-reversed increment and
  // read_count is the number of words already sent. Entries are written in
  // index order, so the entry to send holds this round's value only once
  // the writes so far (held plus read_count) exceed its index.
  logic [2:0] read_count;
  logic [2:0] next_count;
  logic [3:0] written;
  logic       entry_written;

  assign read_count    = {read_index[0], read_index[1], read_index[2]};
  assign next_count    = read_count + 3'd1;
  assign written       = held + 4'(read_count);
  assign entry_written = written > 4'(read_index);

  // res_ready drives the load of the output register directly, which
  // valid/ready needs at full rate.
  assign load = ~res_valid | res_ready;
  assign take = load & (held != 4'd0) & entry_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      held        <= 4'd0;
      res_valid   <= 1'b0;
      res_last    <= 1'b0;
    end else begin
      if (second_valid) begin
        write_index <= write_index + 3'd1;
      end

      held <= held + 4'(second_valid) - 4'(take);

      if (take) begin
        read_index <= {next_count[0], next_count[1], next_count[2]};
        res_valid  <= 1'b1;
        res_last   <= read_index == 3'd7;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  logic result_gated_clk;

  ufr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (result_gated_clk)
  );

  always_ff @(posedge result_gated_clk) begin
    res_data <= {1'b0, buffer[read_index]};
  end

  assign buffer_free = (held == 4'd0) & ~(|chain_valid) & ~first_valid & ~second_valid;

endmodule
