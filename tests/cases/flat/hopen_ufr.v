module hopen_ufr (core_clk, core_rst_n, fab_clk, fab_rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready,
    res_data, res_valid, res_last, res_ready, err_protocol, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input fab_clk;
  input fab_rst_n;
  input [127:0] s_axis_tdata;
  input s_axis_tvalid;
  input s_axis_tlast;
  output s_axis_tready;
  output [31:0] res_data;
  output res_valid;
  output res_last;
  input res_ready;
  output err_protocol;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire trunk;
  wire spine;
  wire [5:0] late;
  wire enable;
  wire enable_next;
  wire [1:0] acc_valid;
  wire [1:0] station;
  wire reduce;
  wire fab_leaf;
  wire entry;
  wire pointer;

  BUFx8_ASAP7_75t_R trunk_buffer (.A(core_clk), .Y(trunk));
  BUFx8_ASAP7_75t_R spine_buffer (.A(trunk), .Y(spine));

  DFFHQNx1_ASAP7_75t_R \u_seq.lane_en$_DFF_P_  (.CLK(spine), .D(enable_next), .QN(enable));
  DFFHQNx1_ASAP7_75t_R \u_seq.next$_DFF_P_  (.CLK(spine), .D(enable), .QN(enable_next));
  DFFHQNx1_ASAP7_75t_R \u_dist.station[0]$_DFF_P_  (.CLK(late[2]), .D(acc_valid[0]), .QN(station[0]));
  DFFHQNx1_ASAP7_75t_R \u_dist.station[1]$_DFF_P_  (.CLK(late[2]), .D(acc_valid[1]), .QN(station[1]));

  ufr_lane \g_lane[0].u_lane  (.core_clk(spine), .lane_en(enable), .test_mode(test_mode), .in_valid(station[0]), .acc_valid(acc_valid[0]));
  ufr_lane \g_lane[1].u_lane  (.core_clk(spine), .lane_en(enable), .test_mode(test_mode), .in_valid(station[1]), .acc_valid(acc_valid[1]));

  // The reduction flop sits at the end of a long branch of the tree.
  BUFx2_ASAP7_75t_R late_buffer_0 (.A(spine), .Y(late[0]));
  BUFx2_ASAP7_75t_R late_buffer_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R late_buffer_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R late_buffer_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R late_buffer_4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R late_buffer_5 (.A(late[4]), .Y(late[5]));
  DFFHQNx1_ASAP7_75t_R \u_reduce.sum$_DFF_P_  (.CLK(late[5]), .D(reduce), .QN(reduce));

  BUFx4_ASAP7_75t_R fab_buffer (.A(fab_clk), .Y(fab_leaf));
  DFFHQNx1_ASAP7_75t_R \u_fifo.g_entry[0].stored[0]$_DFF_P_  (.CLK(fab_leaf), .D(entry), .QN(entry));
  DFFHQNx1_ASAP7_75t_R \u_sync.stage1$_DFF_P_  (.CLK(fab_leaf), .D(station[1]), .QN(pointer));
endmodule
