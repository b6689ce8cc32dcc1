module top(clk, scan_en, test_mode, b, c, y, z);
  input clk;
  wire clk;
  input scan_en;
  wire scan_en;
  input test_mode;
  wire test_mode;
  input b;
  wire b;
  input c;
  wire c;
  output y;
  wire y;
  output [1:0] z;
  wire [1:0] z;
  wire _40_;
  wire _41_;
  wire _42_;
  wire _43_;
  wire _44_;
  wire _45_;
  wire _46_;
  wire _47_;
  wire _48_;
  wire \r_count[0] ;
  wire \r_count[1] ;
  wire r_flag;
  wire gated_clk;
  wire \u_blk.dout ;
  // r_count[0] loads (r_count[0] and c) or b, and u_gate is enabled by b nand c
  INVx1_ASAP7_75t_L _60_ (
    .A(\r_count[0] ),
    .Y(_40_)
  );
  AO21x1_ASAP7_75t_L _61_ (
    .A1(_40_),
    .A2(c),
    .B(b),
    .Y(_41_)
  );
  INVx1_ASAP7_75t_L _62_ (
    .A(\r_count[1] ),
    .Y(_42_)
  );
  NAND2x1_ASAP7_75t_L _63_ (
    .A(_42_),
    .B(c),
    .Y(_43_)
  );
  INVx1_ASAP7_75t_L _64_ (
    .A(_40_),
    .Y(_44_)
  );
  INVx1_ASAP7_75t_L _65_ (
    .A(_44_),
    .Y(_45_)
  );
  NAND2x1_ASAP7_75t_L _66_ (
    .A(b),
    .B(c),
    .Y(_46_)
  );
  AO21x1_ASAP7_75t_L _67_ (
    .A1(_40_),
    .A2(_42_),
    .B(c),
    .Y(_47_)
  );
  TIELOx1_ASAP7_75t_L _68_ (
    .L(_48_)
  );
  SDFHx1_ASAP7_75t_L \r_count[0]$_SDFF_PP0_  (
    .CLK(gated_clk),
    .D(_41_),
    .QN(\r_count[0] ),
    .SE(scan_en),
    .SI(\r_count[0] )
  );
  SDFHx1_ASAP7_75t_L \r_count[1]$_SDFF_PP0_  (
    .CLK(gated_clk),
    .D(_43_),
    .QN(\r_count[1] ),
    .SE(scan_en),
    .SI(\r_count[1] )
  );
  SDFHx1_ASAP7_75t_L \r_flag$_DFF_P_  (
    .CLK(clk),
    .D(_45_),
    .QN(r_flag),
    .SE(scan_en),
    .SI(r_flag)
  );
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(_46_),
    .GCLK(gated_clk),
    .SE(test_mode)
  );
  blk u_blk (
    .clk(clk),
    .din({ _42_, _40_ }),
    .dout(\u_blk.dout ),
    .scan_en(scan_en)
  );
  assign y = _47_;
  assign z = { _48_, \u_blk.dout  };
endmodule
