// One-read one-write 128x64 register file with a clock gate on each port.
module ufr_rf_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata      // valid in the cycle after a read
);

  logic write_enable;
  logic read_enable;
  logic write_clk;
  logic read_clk;

  // Enables are forced low in shift, where the request flops carry scan data.
  assign write_enable = wen & ~scan_en;
  assign read_enable  = ren & ~scan_en;

  ufr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  ufr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
