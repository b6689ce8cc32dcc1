// Synchronizer model that delays each bit by two or three cycles at random.
module ufr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [63:0]      state;

  // Every instance draws from its own generator, seeded from +seed and its path.
  initial begin
    int unsigned seed;
    string       path;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = {32'h9e37_79b9, seed};
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
    end
    if (state == 64'd0) state = 64'd1;
  end

  // A bit takes the late copy when its draw is set, which is the first flop
  // resolving to the old value on the edge where the input changed.
  always_ff @(posedge clk) begin
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    state  <= next;
    stage1 <= d;
    stage2 <= stage1;
    for (int i = 0; i < WIDTH; i++) begin
      q[i] <= next[i + 8] ? stage2[i] : stage1[i];
    end
  end

endmodule
