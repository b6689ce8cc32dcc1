module ufr_lane (core_clk, lane_en, test_mode, in_valid, acc_valid);
  input core_clk;
  input lane_en;
  input test_mode;
  input in_valid;
  output acc_valid;
  wire gated_clk;
  wire leaf_clk;
  wire first;
  wire second;

  ICGx1_ASAP7_75t_R \u_ctl.u_root_gate.u_icg  (.CLK(core_clk), .ENA(lane_en), .SE(test_mode), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R leaf_buffer (.A(gated_clk), .Y(leaf_clk));
  DFFHQNx1_ASAP7_75t_R \u_in.valid$_DFF_P_  (.CLK(leaf_clk), .D(in_valid), .QN(first));
  DFFHQNx1_ASAP7_75t_R \u_acc.valid$_DFF_P_  (.CLK(leaf_clk), .D(first), .QN(second));
  DFFHQNx1_ASAP7_75t_R \u_acc.out$_DFF_P_  (.CLK(leaf_clk), .D(second), .QN(acc_valid));
endmodule
