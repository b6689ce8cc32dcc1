// Core reset sequence and the core side of the reset handshakes.
module ufr_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_request,     // fabric side is in reset
  input  logic core_acknowledge,   // fabric side has dropped s_axis_tready
  output logic core_request,
  output logic flush_acknowledge,
  output logic result_rst_n,       // result path, straight from the pin synchronizer
  output logic logic_rst_n,        // everything behind the FIFO read side
  output logic lane_hold,          // keeps every lane_en high
  output logic fifo_flush,
  output logic fabric_abort        // one pulse when a fabric reset is seen
);

  localparam logic [2:0] RUN      = 3'd0;
  localparam logic [2:0] REQUEST  = 3'd1;
  localparam logic [2:0] RESET    = 3'd2;
  localparam logic [2:0] RELEASE  = 3'd3;
  localparam logic [2:0] WAIT_LOW = 3'd4;

  localparam logic [3:0] RESET_CYCLES = 4'd15;  // core logic reset after the acknowledge
  localparam logic [3:0] HOLD_CYCLES  = 4'd12;  // lane_en after the lanes leave reset

  // SYNCHRONIZERS
  logic pin_running;
  logic fabric_request_seen;
  logic acknowledge_seen;

  ufr_sync u_pin_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (pin_running)
  );

  ufr_sync u_request_sync (
    .clk (core_clk),
    .d   (fabric_request),
    .q   (fabric_request_seen)
  );

  ufr_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  // CORE RESET SEQUENCE
  // The request is a four-phase handshake. A pin reset that arrives while the
  // acknowledge of the previous one is still high waits in WAIT_LOW, so the
  // core logic is never reset before the fabric side has stopped the stream.
  logic [2:0] state;
  logic [3:0] count;
  logic [3:0] hold_count;

  // A low pin with no acknowledge outstanding always restarts the sequence,
  // so the state is known after the minimum reset from any power-up value.
  always_ff @(posedge core_clk) begin
    if (!pin_running && !acknowledge_seen) begin
      state <= REQUEST;
    end else begin
      case (state)
        RUN: begin
          if (!pin_running) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= RESET;
            count <= 4'd0;
          end
        end
        RESET: begin
          if (!pin_running) begin
            count <= 4'd0;
          end else if (count == RESET_CYCLES) begin
            state <= RELEASE;
            count <= 4'd0;
          end else begin
            count <= count + 4'd1;
          end
        end
        RELEASE: begin
          if (!pin_running) begin
            state <= RESET;
            count <= 4'd0;
          end else if (count == 4'd2) begin
            state <= WAIT_LOW;
          end else begin
            count <= count + 4'd1;
          end
        end
        WAIT_LOW: begin
          if (!acknowledge_seen) begin
            state <= RUN;
          end
        end
        default: begin
          state <= REQUEST;
        end
      endcase
    end

    if (state != RUN) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // The result path leaves the synchronizer without a register, so res_valid
  // is low from the third edge after the pin falls.
  assign result_rst_n = pin_running & logic_rst_n;

  // While the fabric side is itself in reset its tready is already down, so
  // the core logic is reset without waiting for the acknowledge.
  always_ff @(posedge core_clk) begin
    core_request <= (state == REQUEST) | (state == RESET) | (state == RELEASE);
    logic_rst_n  <= ~((state == RESET) | ((state == REQUEST) & fabric_request_seen));
    lane_hold    <= (state != RUN) | (hold_count != 4'd0);
  end

  // FABRIC RESET SEEN FROM THE CORE
  // The flush runs while the fabric request is up and two cycles longer, so
  // the last pointer copy is settled before the acknowledge falls.
  logic [1:0] request_delay;
  logic       fabric_flush;

  assign fabric_flush = fabric_request_seen | (|request_delay);

  always_ff @(posedge core_clk) begin
    request_delay     <= {request_delay[0], fabric_request_seen};
    flush_acknowledge <= fabric_flush;
    fabric_abort      <= fabric_request_seen & ~request_delay[0];
    fifo_flush        <= fabric_flush | (state == RESET);
  end

endmodule
