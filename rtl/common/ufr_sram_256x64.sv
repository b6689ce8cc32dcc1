// Single-port 256x64 buffer SRAM with its own port clock gate.
module ufr_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ce,        // access in this cycle
  input  logic        we,        // write when ce is high, else read
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata      // valid in the cycle after a read
);

  logic enable;
  logic sram_clk;

  // Enables are forced low in shift, where the request flops carry scan data.
  assign enable = ce & ~scan_en;

  ufr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (we & enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
