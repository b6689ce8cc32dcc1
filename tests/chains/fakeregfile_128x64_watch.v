// Extension SRAM model that reports each enabled edge and each rising enable.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  fakeregfile_128x64_model u_model (
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

  // Reported to the log for run.sh, as in the buffer SRAM model.
  always @(posedge wclk or posedge rclk or posedge wen_in or posedge ren_in) begin
    if (wen_in || ren_in)
      $display("SRAM %m wen_in %b ren_in %b", wen_in, ren_in);
  end

endmodule
