// INVERTED INPUTS
// FAx1 inverts both outputs and is self-dual, so on inverted inputs it gives
// the true carry and sum.
(* techmap_celltype = "$fa" *)
module _90_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A;
  input [WIDTH-1:0] B;
  input [WIDTH-1:0] C;
  output [WIDTH-1:0] X;
  output [WIDTH-1:0] Y;

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    wire a, b, c;
    \$_NOT_ a_inverter (.A(A[i]), .Y(a));
    \$_NOT_ b_inverter (.A(B[i]), .Y(b));
    \$_NOT_ c_inverter (.A(C[i]), .Y(c));
    FAx1_ASAP7_75t_L adder (.A(a), .B(b), .CI(c), .CON(X[i]), .SN(Y[i]));
  end
endmodule

// INVERTED OUTPUTS
// An adder that feeds one of the first form inverts after the cell, so that
// the two inverters between them cancel.
(* techmap_celltype = "$__fa_inverted" *)
module _90_fa_inverted (A, B, C, X, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A;
  input [WIDTH-1:0] B;
  input [WIDTH-1:0] C;
  output [WIDTH-1:0] X;
  output [WIDTH-1:0] Y;

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    wire carry, sum;
    FAx1_ASAP7_75t_L adder (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry), .SN(sum));
    \$_NOT_ carry_inverter (.A(carry), .Y(X[i]));
    \$_NOT_ sum_inverter (.A(sum), .Y(Y[i]));
  end
endmodule
