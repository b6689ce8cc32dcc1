module ufr_lane(core_clk, scan_en, test_mode, a, b, c, acc_valid);
  input core_clk;
  wire core_clk;
  input scan_en;
  wire scan_en;
  input test_mode;
  wire test_mode;
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  output acc_valid;
  wire acc_valid;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire \u_acc.entry_clk ;
  wire \u_acc.leaf_clk ;
  wire [1:0] tie;
  ICGx1_ASAP7_75t_R \u_acc.u_gate.u_icg  (
    .CLK(core_clk),
    .ENA(a),
    .GCLK(\u_acc.entry_clk ),
    .SE(test_mode)
  );
  BUFx2_ASAP7_75t_L clkbuf_0 (
    .A(\u_acc.entry_clk ),
    .Y(\u_acc.leaf_clk )
  );
  XOR2x2_ASAP7_75t_L _11_ (
    .A(a),
    .B(b),
    .Y(_01_)
  );
  NAND2x1_ASAP7_75t_L _12_ (
    .A(_01_),
    .B(c),
    .Y(_02_)
  );
  INVx1_ASAP7_75t_L _13_ (
    .A(_01_),
    .Y(_03_)
  );
  BUFx2_ASAP7_75t_L hold1 (
    .A(_03_),
    .Y(_04_)
  );
  INVx1_ASAP7_75t_L _14_ (
    .A(_05_),
    .Y(_07_)
  );
  INVx1_ASAP7_75t_L _15_ (
    .A(_06_),
    .Y(_08_)
  );
  TIELOx1_ASAP7_75t_L _16_ (
    .L(tie[0])
  );
  SDFHx1_ASAP7_75t_L \u_acc.g_entry[0].entry_sum[0]$_DFF_P_  (
    .CLK(\u_acc.leaf_clk ),
    .D(_02_),
    .QN(_05_),
    .SE(scan_en),
    .SI(tie[0])
  );
  SDFHx1_ASAP7_75t_L \u_bfly.u_mul.tree_sum[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_04_),
    .QN(_06_),
    .SE(scan_en),
    .SI(tie[1])
  );
  assign tie[1] = tie[0];
  assign acc_valid = _07_;
endmodule
