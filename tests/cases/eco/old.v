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
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _21_;
  wire \r_count[0] ;
  wire \r_count[1] ;
  wire r_flag;
  wire gated_clk;
  wire \u_blk.dout ;
  INVx1_ASAP7_75t_L _30_ (
    .A(\r_count[0] ),
    .Y(_10_)
  );
  XOR2x2_ASAP7_75t_L _31_ (
    .A(_10_),
    .B(b),
    .Y(_11_)
  );
  INVx1_ASAP7_75t_L _32_ (
    .A(\r_count[1] ),
    .Y(_12_)
  );
  NAND2x1_ASAP7_75t_L _33_ (
    .A(_12_),
    .B(c),
    .Y(_13_)
  );
  BUFx2_ASAP7_75t_L _34_ (
    .A(_10_),
    .Y(_14_)
  );
  BUFx2_ASAP7_75t_L _35_ (
    .A(b),
    .Y(_15_)
  );
  AO21x1_ASAP7_75t_L _36_ (
    .A1(_10_),
    .A2(_12_),
    .B(c),
    .Y(_16_)
  );
  TIELOx1_ASAP7_75t_L _37_ (
    .L(_21_)
  );
  SDFHx1_ASAP7_75t_L \r_count[0]$_SDFFE_PP0P_  (
    .CLK(gated_clk),
    .D(_11_),
    .QN(\r_count[0] ),
    .SE(scan_en),
    .SI(\r_count[0] )
  );
  SDFHx1_ASAP7_75t_L \r_count[1]$_SDFFE_PP0P_  (
    .CLK(gated_clk),
    .D(_13_),
    .QN(\r_count[1] ),
    .SE(scan_en),
    .SI(\r_count[1] )
  );
  SDFHx1_ASAP7_75t_L \r_flag$_DFF_P_  (
    .CLK(clk),
    .D(_14_),
    .QN(r_flag),
    .SE(scan_en),
    .SI(r_flag)
  );
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(_15_),
    .GCLK(gated_clk),
    .SE(test_mode)
  );
  blk u_blk (
    .clk(clk),
    .din({ _12_, _10_ }),
    .dout(\u_blk.dout ),
    .scan_en(scan_en)
  );
  assign y = _16_;
  assign z = { _21_, \u_blk.dout  };
endmodule
