// Buffer SRAM model that reports each enabled edge and each rising enable.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  fakeram_256x64_model u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  // The lane can be a separately built block, which the bench cannot
  // reach by name, so the report goes to the log and run.sh reads it
  // against the shift window.
  always @(posedge clk or posedge ce_in or posedge we_in) begin
    if (ce_in || we_in)
      $display("SRAM %m ce_in %b we_in %b", ce_in, we_in);
  end

endmodule
