// Eight carry-save accumulators with a one-cycle accumulate step and a serial drain.
module ufr_acc (
  input  logic        clk,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        term_valid,
  input  logic [2:0]  term_point,    // registered at the multiplier output
  input  logic [31:0] term_data,
  input  logic        term_last,
  input  logic        drain,
  output logic        acc_valid,
  output logic [50:0] acc_data,
  output logic        busy
);

  // A lane adds at most 2^20 terms below p < 2^31 to an entry between clears,
  // so every sum stays below 2^51 and the entries are cut to that width.
  localparam int WIDTH = 51;

  logic        unit_enable;
  logic        unit_clk;
  logic        drain_active;
  logic [2:0]  drain_index;
  logic        block_done;             // last term of a block written
  logic [2:0]  select;
  logic [WIDTH-1:0] sum [8];
  logic [WIDTH-1:0] carry [8];
  logic [WIDTH-1:0] selected_sum;
  logic [WIDTH-1:0] selected_carry;
  logic [WIDTH-1:0] term;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] drained;

  // UNIT CLOCK
  assign unit_enable = clear | term_valid | drain | drain_active | acc_valid;

  ufr_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // ENTRY SELECT
  // The drain borrows the accumulate mux, since terms never arrive while the lane is idle.
  assign select         = drain_active ? drain_index : term_point;
  assign selected_sum   = sum[select];
  assign selected_carry = carry[select];

  // 3:2 COMPRESSION
  assign term       = WIDTH'(term_data);
  assign next_sum   = selected_sum ^ selected_carry ^ term;
  assign majority   = (selected_sum & selected_carry) | (selected_sum & term) | (selected_carry & term);
  assign block_done = term_valid & term_last;

  // ENTRIES
  // Entries have no hold mux. Each one is written only when its own gate opens.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [WIDTH-1:0] entry_sum;
    logic [WIDTH-1:0] entry_carry;

    assign entry_enable = clear | (term_valid & (term_point == 3'(k)));

    ufr_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sum   <= clear ? '0 : next_sum;
      entry_carry <= clear ? '0 : {majority[WIDTH-2:0], 1'b0};
    end

    assign sum[k]   = entry_sum;
    assign carry[k] = entry_carry;
  end

  // DRAIN CONTROL
  always_ff @(posedge unit_clk) begin
    if (clear) begin
      drain_active <= 1'b0;
      drain_index  <= '0;
      acc_valid    <= 1'b0;
    end else begin
      if (drain) begin
        drain_active <= 1'b1;
      end else if (drain_index == 3'd7) begin
        drain_active <= 1'b0;
      end
      if (drain_active) begin
        drain_index <= drain_index + 3'd1;
      end
      acc_valid <= drain_active;
    end
  end

  // DRAIN ADDER
  logic drain_clk;

  ufr_clock_gate u_drain_gate (
    .clk         (unit_clk),
    .enable      (drain_active),
    .test_enable (test_mode),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drained <= selected_sum + selected_carry;
  end

  assign acc_data = drained;

  assign busy = term_valid | drain_active | acc_valid;

endmodule
