// ----------------------------------------------------------------------------
// views_good.v   Good netlist, written by view_cases.py
// ----------------------------------------------------------------------------

module views_case (clk, rst_n, ctrl_clk, ctrl_rst_n, axi_awvalid, axi_awready, axi_wdata, irq, scan_en, scan_in, scan_out, mf_db_valid, mf_db_ready, mf_db_queue, l2_ack_valid, l2_fence_valid, sig_req_addr, wgd_disp_valid, wgd_disp_desc, wgd_credit_valid, wgd_cpl_id);
  input clk;
  input rst_n;
  input ctrl_clk;
  input ctrl_rst_n;
  input axi_awvalid;
  output axi_awready;
  input [1:0] axi_wdata;
  output irq;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input mf_db_valid;
  output mf_db_ready;
  input [1:0] mf_db_queue;
  input l2_ack_valid;
  output l2_fence_valid;
  output [4:3] sig_req_addr;
  output wgd_disp_valid;
  output [2:0] wgd_disp_desc;
  input wgd_credit_valid;
  input [1:0] wgd_cpl_id;

  DFFHQNx1_ASAP7_75t_L \in_1_reg  (.CLK(clk), .D(rst_n), .QN(in_1));
  DFFHQNx1_ASAP7_75t_L \in_3_reg  (.CLK(clk), .D(ctrl_rst_n), .QN(in_3));
  DFFHQNx1_ASAP7_75t_L \in_4_reg  (.CLK(ctrl_clk), .D(axi_awvalid), .QN(in_4));
  DFFHQNx1_ASAP7_75t_L \in_5_reg  (.CLK(ctrl_clk), .D(axi_wdata[1]), .QN(in_5));
  DFFHQNx1_ASAP7_75t_L \in_6_reg  (.CLK(ctrl_clk), .D(axi_wdata[0]), .QN(in_6));
  DFFHQNx1_ASAP7_75t_L \in_7_reg  (.CLK(clk), .D(scan_en), .QN(in_7));
  DFFHQNx1_ASAP7_75t_L \in_8_reg  (.CLK(clk), .D(scan_in[1]), .QN(in_8));
  DFFHQNx1_ASAP7_75t_L \in_9_reg  (.CLK(clk), .D(scan_in[0]), .QN(in_9));
  DFFHQNx1_ASAP7_75t_L \in_10_reg  (.CLK(clk), .D(mf_db_valid), .QN(in_10));
  DFFHQNx1_ASAP7_75t_L \in_12_reg  (.CLK(clk), .D(mf_db_queue[0]), .QN(in_12));
  DFFHQNx1_ASAP7_75t_L \in_13_reg  (.CLK(clk), .D(l2_ack_valid), .QN(in_13));
  DFFHQNx1_ASAP7_75t_L \in_14_reg  (.CLK(clk), .D(wgd_credit_valid), .QN(in_14));
  DFFHQNx1_ASAP7_75t_L \in_15_reg  (.CLK(clk), .D(wgd_cpl_id[1]), .QN(in_15));
  DFFHQNx1_ASAP7_75t_L \in_16_reg  (.CLK(clk), .D(wgd_cpl_id[0]), .QN(in_16));
  DFFHQNx1_ASAP7_75t_L \out_0_reg  (.CLK(ctrl_clk), .D(out_0), .QN(axi_awready));
  DFFHQNx1_ASAP7_75t_L \out_1_reg  (.CLK(ctrl_clk), .D(out_1), .QN(irq));
  DFFHQNx1_ASAP7_75t_L \out_2_reg  (.CLK(clk), .D(out_2), .QN(scan_out[1]));
  DFFHQNx1_ASAP7_75t_L \out_3_reg  (.CLK(clk), .D(out_3), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_L \out_4_reg  (.CLK(clk), .D(out_4), .QN(mf_db_ready));
  DFFHQNx1_ASAP7_75t_L \out_5_reg  (.CLK(clk), .D(out_5), .QN(l2_fence_valid));
  DFFHQNx1_ASAP7_75t_L \out_6_reg  (.CLK(clk), .D(out_6), .QN(sig_req_addr[4]));
  TIELOx1_ASAP7_75t_L tie_7 (.L(sig_req_addr[3]));
  DFFHQNx1_ASAP7_75t_L \out_8_reg  (.CLK(clk), .D(out_8), .QN(wgd_disp_valid));
  DFFHQNx1_ASAP7_75t_L \out_9_reg  (.CLK(clk), .D(out_9), .QN(wgd_disp_desc[2]));
  TIEHIx1_ASAP7_75t_L tie_10 (.H(tie_10_net));
  INVx1_ASAP7_75t_L tie_10_inverter (.A(tie_10_net), .Y(tie_10_inverted));
  BUFx2_ASAP7_75t_L tie_10_buffer (.A(tie_10_inverted), .Y(wgd_disp_desc[1]));
  DFFHQNx1_ASAP7_75t_L \out_11_reg  (.CLK(clk), .D(out_11), .QN(wgd_disp_desc[0]));
endmodule
