// Integrated clock gate on the kit's ICG cell.
module ufr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // test_mode: opens the gate for scan
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
