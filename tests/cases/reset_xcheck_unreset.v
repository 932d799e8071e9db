// ============================================================================
// reset_xcheck_unreset.v
// Netlist whose credit valid has no reset
// ============================================================================

module cqw_top (clk, ctl_clk, sns_clk, rst_n, ctl_rst_n, sns_rst_n, scan_en, test_mode, scan_in, cpl_ready, crd_valid, m_axi_awvalid, m_axi_bready, m_axi_wvalid, ot_alarm, pay_ready, s_axil_arready, s_axil_awready, s_axil_bvalid, s_axil_rvalid, s_axil_wready, crd_slot, s_axil_bresp, s_axil_rresp, scan_out);
 input clk;
 input ctl_clk;
 input sns_clk;
 input rst_n;
 input ctl_rst_n;
 input sns_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output cpl_ready;
 output crd_valid;
 output m_axi_awvalid;
 output m_axi_bready;
 output m_axi_wvalid;
 output ot_alarm;
 output pay_ready;
 output s_axil_arready;
 output s_axil_awready;
 output s_axil_bvalid;
 output s_axil_rvalid;
 output s_axil_wready;
 output [8:0] crd_slot;
 output [1:0] s_axil_bresp;
 output [1:0] s_axil_rresp;
 output [7:0] scan_out;

 wire zero;
 wire reset_n;
 wire credit_next;

 TIELOx1_ASAP7_75t_L u_tie (.L(zero));
 INVx1_ASAP7_75t_L u_reset_inv (.A(rst_n), .Y(reset_n));
 DFFHQNx1_ASAP7_75t_L u_pay_ready (.CLK(clk), .D(reset_n), .QN(pay_ready));
 INVx1_ASAP7_75t_L u_credit_inv (.A(crd_valid), .Y(credit_next));
 DFFHQNx1_ASAP7_75t_L u_credit_valid (.CLK(clk), .D(credit_next), .QN(crd_valid));

 assign cpl_ready = zero;
 assign m_axi_awvalid = zero;
 assign m_axi_bready = zero;
 assign m_axi_wvalid = zero;
 assign ot_alarm = zero;
 assign s_axil_arready = zero;
 assign s_axil_awready = zero;
 assign s_axil_bvalid = zero;
 assign s_axil_rvalid = zero;
 assign s_axil_wready = zero;
 assign crd_slot[0] = zero;
 assign crd_slot[1] = zero;
 assign crd_slot[2] = zero;
 assign crd_slot[3] = zero;
 assign crd_slot[4] = zero;
 assign crd_slot[5] = zero;
 assign crd_slot[6] = zero;
 assign crd_slot[7] = zero;
 assign crd_slot[8] = zero;
 assign s_axil_bresp[0] = zero;
 assign s_axil_bresp[1] = zero;
 assign s_axil_rresp[0] = zero;
 assign s_axil_rresp[1] = zero;
 assign scan_out[0] = zero;
 assign scan_out[1] = zero;
 assign scan_out[2] = zero;
 assign scan_out[3] = zero;
 assign scan_out[4] = zero;
 assign scan_out[5] = zero;
 assign scan_out[6] = zero;
 assign scan_out[7] = zero;
endmodule
