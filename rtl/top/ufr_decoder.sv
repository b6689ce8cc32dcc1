// Stream decoder for configuration packets and round rows.
module ufr_decoder #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             beat_valid,
  input  logic [128:0]     beat,             // TLAST on top, fields already reduced
  output logic             beat_ready,
  input  logic             fabric_abort,
  input  logic             rows_open,        // lanes cleared, rows may flow
  input  logic             lanes_free,       // previous round has left the lanes
  output logic             round_start,
  output logic             round_abort,
  output logic             round_received,
  output logic [LANES-1:0] lane_mask,
  output logic [30:0]      coset,
  output logic             eq_begin,
  output logic             eq_abort,
  output logic [4:0]       challenge_count,
  output logic [20:0]      packet_block_count,
  output logic             challenge_valid,
  output logic [4:0]       challenge_index,
  output logic [30:0]      challenge_value,
  output logic             block_dealt,
  output logic             row_valid,
  output logic [92:0]      row_data,
  output logic [2:0]       row_lane,
  output logic             row_first,
  input  logic             row_ready,
  output logic             err_protocol
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] PACKET = 2'd1;
  localparam logic [1:0] ROUND  = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  localparam logic [1:0] EXPECT_MASK      = 2'd0;
  localparam logic [1:0] EXPECT_COSET     = 2'd1;
  localparam logic [1:0] EXPECT_CHALLENGE = 2'd2;

  function automatic logic [4:0] bit_length(input logic [19:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_lane(input logic [LANES-1:0] mask);
    lowest_lane = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_lane = 3'(i);
      end
    end
  endfunction

  function automatic logic [2:0] lane_after(input logic [LANES-1:0] mask, input logic [2:0] lane);
    lane_after = lowest_lane(mask);
    for (int i = LANES - 1; i >= 0; i--) begin
      if (mask[i] && (3'(i) > lane)) begin
        lane_after = 3'(i);
      end
    end
  endfunction

  // BEAT FIELDS
  logic [31:0]      header;
  logic [31:0]      value;
  logic             last;
  logic             is_row;
  logic             is_block_count;
  logic             is_mask;
  logic             is_coset;
  logic             is_challenge;
  logic [5:0]       header_offset;
  logic [4:0]       beat_challenge;
  logic             count_legal;
  logic [LANES-1:0] mask_cut;
  logic [20:0]      value_minus_one;

  assign header          = beat[127:96];
  assign value           = beat[31:0];
  assign last            = beat[128];
  assign is_row          = header == 32'h0;
  assign is_block_count  = header == 32'h1;
  assign is_mask         = header == 32'h2;
  assign is_coset        = header == 32'h3;
  assign is_challenge    = (header >= 32'h10) & (header <= 32'h23);
  assign header_offset   = header[5:0] - 6'h10;
  assign beat_challenge  = header_offset[4:0];
  assign count_legal     = (value != 32'h0) & (value <= 32'h0010_0000);
  assign mask_cut        = value[LANES-1:0];
  assign value_minus_one = value[20:0] - 21'd1;

  // STATE
  logic [1:0]       state;
  logic [1:0]       expect_beat;
  logic [4:0]       next_challenge;
  logic             packet_clean;
  logic [4:0]       count_n;
  logic [20:0]      block_count;
  logic [2:0]       lane_current;
  logic [2:0]       lane_following;
  logic [2:0]       row_index;
  logic [20:0]      block_index;
  logic             last_block;

  // STALLS
  logic waiting_drain;
  logic waiting_rows;
  logic consume;

  assign waiting_drain = is_block_count & (state == DONE) & ~lanes_free;
  assign waiting_rows  = is_row & (state == ROUND) & ~(rows_open & row_ready);
  assign consume       = beat_valid & ~fabric_abort & ~waiting_drain & ~waiting_rows;
  assign beat_ready    = consume;

  // BEAT DECISION
  logic start_packet;
  logic packet_step;
  logic accept;
  logic row_deal;
  logic last_row;
  logic error;
  logic abort_now;

  assign last_row = last_block & (row_index == 3'd7);

  always_comb begin
    start_packet = 1'b0;
    packet_step  = 1'b0;
    accept       = 1'b0;
    row_deal     = 1'b0;
    error        = 1'b0;
    abort_now    = 1'b0;

    if (consume) begin
      if (is_block_count) begin
        error        = (state == PACKET) | (state == ROUND) | ~count_legal | last;
        abort_now    = state == ROUND;
        start_packet = count_legal & ~last;
      end else begin
        case (state)
          IDLE: begin
            error = 1'b1;
          end
          PACKET: begin
            case (expect_beat)
              EXPECT_MASK: begin
                packet_step = is_mask & (mask_cut != '0) & ~last;
              end
              EXPECT_COSET: begin
                packet_step = is_coset & (last == (count_n == 5'd0));
              end
              default: begin
                packet_step = is_challenge & (beat_challenge == next_challenge)
                            & (last == (next_challenge == 5'd0));
              end
            endcase
            accept = packet_step & last;
            error  = ~packet_step;
          end
          ROUND: begin
            row_deal  = is_row & (last == last_row);
            error     = ~row_deal;
            abort_now = ~row_deal;
          end
          default: begin
            error = 1'b1;
          end
        endcase
      end
    end else if (fabric_abort) begin
      error     = (state == ROUND) | (state == PACKET);
      abort_now = state == ROUND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      expect_beat    <= EXPECT_MASK;
      next_challenge <= 5'd0;
      packet_clean   <= 1'b0;
      err_protocol   <= 1'b0;
      row_index      <= 3'd0;
      block_index    <= 21'd0;
      last_block     <= 1'b0;
      lane_current   <= 3'd0;
    end else begin
      if (start_packet) begin
        state        <= PACKET;
        expect_beat  <= EXPECT_MASK;
        packet_clean <= (state != PACKET) & (state != ROUND);
      end else if (consume && is_block_count) begin
        state <= IDLE;
      end else if (packet_step) begin
        if (accept) begin
          state <= ROUND;
        end
        if (expect_beat == EXPECT_MASK) begin
          expect_beat <= EXPECT_COSET;
        end else begin
          expect_beat    <= EXPECT_CHALLENGE;
          next_challenge <= (expect_beat == EXPECT_COSET) ? count_n - 5'd1 : next_challenge - 5'd1;
        end
      end else if (row_deal && last_row) begin
        state <= DONE;
      end else if (error && (state != DONE)) begin
        state <= IDLE;
      end else if (fabric_abort && (state == PACKET)) begin
        state <= IDLE;
      end

      if (error) begin
        err_protocol <= 1'b1;
      end else if (accept && packet_clean) begin
        err_protocol <= 1'b0;
      end

      if (accept) begin
        row_index    <= 3'd0;
        block_index  <= 21'd0;
        last_block   <= block_count == 21'd1;
        lane_current <= lowest_lane(lane_mask);
      end else if (row_deal) begin
        row_index <= row_index + 3'd1;
        if (row_index == 3'd7) begin
          block_index  <= block_index + 21'd1;
          last_block   <= block_index + 21'd2 == block_count;
          lane_current <= lane_following;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_following <= lane_after(lane_mask, lane_current);
  end

  // CONFIGURATION REGISTERS
  logic count_gated_clk;
  logic mask_gated_clk;
  logic coset_gated_clk;

  ufr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_packet | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (count_gated_clk)
  );

  ufr_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      ((packet_step & (expect_beat == EXPECT_MASK)) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (mask_gated_clk)
  );

  ufr_clock_gate u_coset_gate (
    .clk         (clk),
    .enable      ((packet_step & (expect_beat == EXPECT_COSET)) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (coset_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (!rst_n) begin
      block_count <= 21'd0;
      count_n     <= 5'd0;
    end else begin
      block_count <= value[20:0];
      count_n     <= bit_length(value_minus_one[19:0]);
    end
  end

  always_ff @(posedge mask_gated_clk) begin
    if (!rst_n) begin
      lane_mask <= '0;
    end else begin
      lane_mask <= mask_cut;
    end
  end

  always_ff @(posedge coset_gated_clk) begin
    if (!rst_n) begin
      coset <= 31'd0;
    end else begin
      coset <= value[30:0];
    end
  end

  // OUTPUTS
  assign round_start        = accept;
  assign round_abort        = abort_now;
  assign round_received     = row_deal & last_row;

  assign eq_begin           = start_packet;
  assign eq_abort           = ~start_packet & ((error & ((state != DONE) | is_block_count))
                                            | (fabric_abort & (state == PACKET)));
  assign challenge_count    = bit_length(value_minus_one[19:0]);
  assign packet_block_count = value[20:0];
  assign challenge_valid    = packet_step & (expect_beat == EXPECT_CHALLENGE);
  assign challenge_index    = beat_challenge;
  assign challenge_value    = value[30:0];
  assign block_dealt        = row_deal & (row_index == 3'd0);

  assign row_valid          = row_deal;
  assign row_data           = {beat[94:64], beat[62:32], beat[30:0]};
  assign row_lane           = lane_current;
  assign row_first          = row_index == 3'd0;

endmodule
