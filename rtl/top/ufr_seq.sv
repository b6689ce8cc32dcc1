// Round sequencer for lane enables, lane clearing and the drain.
module ufr_seq #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             round_start,
  input  logic             round_abort,
  input  logic             round_received,
  input  logic [LANES-1:0] lane_mask,
  input  logic             bus_empty,
  input  logic             lane_event,
  input  logic             lanes_idle,
  input  logic             buffer_free,
  output logic             rows_open,
  output logic             lanes_free,
  output logic             start_valid,
  output logic             drain,
  output logic             flush,
  output logic [LANES-1:0] lane_enable
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] PREPARE  = 3'd1;
  localparam logic [2:0] GAP      = 3'd2;
  localparam logic [2:0] RUN      = 3'd3;
  localparam logic [2:0] SETTLE   = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;

  localparam logic [4:0] PREPARE_CYCLES  = 5'd3;   // lane_en at every lane before cfg_start
  localparam logic [4:0] GAP_CYCLES      = 5'd5;   // cfg_start to the first row, at least 4
  localparam logic [4:0] DRAIN_CYCLES    = 5'd24;  // drain to the last acc_valid and 8 more
  localparam logic [4:0] START_HOLD      = 5'd16;  // every lane on after its cfg_start
  localparam logic [4:0] ABORT_HOLD      = 5'd12;  // every lane on after an abort
  localparam logic [3:0] QUIET_CYCLES    = 4'd6;   // last lane event to a trusted lanes_idle

  logic [2:0] state;
  logic [4:0] count;
  logic [4:0] all_hold;
  logic [3:0] quiet;
  logic       drain_ready;

  // lane_idle reaches lanes_idle one cycle late and an event reaches
  // lane_event one cycle late, so six quiet cycles sample lane_idle at least
  // four cycles after the last event at any lane port.
  assign drain_ready = bus_empty & (quiet >= QUIET_CYCLES) & lanes_idle & buffer_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= 5'd0;
      all_hold    <= 5'd0;
      quiet       <= 4'd0;
      start_valid <= 1'b0;
      drain       <= 1'b0;
      flush       <= 1'b0;
      lane_enable <= '0;
    end else begin
      start_valid <= 1'b0;
      drain       <= 1'b0;
      flush       <= 1'b0;

      if (lane_event) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end

      if (all_hold != 5'd0) begin
        all_hold <= all_hold - 5'd1;
      end

      if (round_start) begin
        state <= PREPARE;
        count <= 5'd0;
      end else if (round_abort) begin
        state    <= IDLE;
        flush    <= 1'b1;
        all_hold <= ABORT_HOLD;
      end else begin
        case (state)
          PREPARE: begin
            all_hold <= START_HOLD;
            if (count != PREPARE_CYCLES) begin
              count <= count + 5'd1;
            end else if (bus_empty) begin
              state       <= GAP;
              count       <= 5'd0;
              start_valid <= 1'b1;
            end
          end
          GAP: begin
            all_hold <= START_HOLD;
            if (count == GAP_CYCLES) begin
              state <= RUN;
            end else begin
              count <= count + 5'd1;
            end
          end
          RUN: begin
            if (round_received) begin
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (drain_ready) begin
              state <= DRAINING;
              count <= 5'd0;
              drain <= 1'b1;
            end
          end
          DRAINING: begin
            if (count == DRAIN_CYCLES) begin
              state <= IDLE;
            end else begin
              count <= count + 5'd1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end

      if ((state == PREPARE) || (state == GAP) || (all_hold != 5'd0)) begin
        lane_enable <= '1;
      end else if ((state == RUN) || (state == SETTLE) || (state == DRAINING)) begin
        lane_enable <= lane_mask;
      end else begin
        lane_enable <= '0;
      end
    end
  end

  assign rows_open  = state == RUN;
  assign lanes_free = state == IDLE;

endmodule
