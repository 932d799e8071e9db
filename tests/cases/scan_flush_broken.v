// ============================================================================
// scan_flush_broken.v
// Eight short chains, one with a flip-flop held out of shift
// ============================================================================

module cqw_top (clk, ctl_clk, sns_clk, rst_n, ctl_rst_n, sns_rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input ctl_clk;
 input sns_clk;
 input rst_n;
 input ctl_rst_n;
 input sns_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire zero;
 wire chain_0_0;
 wire chain_0_1;
 wire chain_1_0;
 wire chain_1_1;
 wire chain_2_0;
 wire chain_2_1;
 wire chain_2_lockup;
 wire chain_3_0;
 wire chain_3_1;
 wire chain_4_0;
 wire chain_4_1;
 wire chain_5_0;
 wire chain_5_1;
 wire chain_6_0;
 wire chain_6_1;
 wire chain_7_0;
 wire chain_7_1;

 TIELOx1_ASAP7_75t_L u_tie (.L(zero));
 SDFHx1_ASAP7_75t_L u_flop_0_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_0));
 SDFHx1_ASAP7_75t_L u_flop_0_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_0_0), .QN(chain_0_1));
 SDFHx1_ASAP7_75t_L u_flop_0_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_0_1), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L u_flop_1_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_0));
 SDFHx1_ASAP7_75t_L u_flop_1_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_1_0), .QN(chain_1_1));
 SDFHx1_ASAP7_75t_L u_flop_1_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_1_1), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L u_flop_2_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_0));
 SDFHx1_ASAP7_75t_L u_flop_2_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_2_0), .QN(chain_2_1));
 DLLx1_ASAP7_75t_L u_lockup_2 (.CLK(clk), .D(chain_2_1), .Q(chain_2_lockup));
 SDFHx1_ASAP7_75t_L u_flop_2_2 (.CLK(ctl_clk), .D(zero), .SE(scan_en), .SI(chain_2_lockup), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L u_flop_3_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_0));
 SDFHx1_ASAP7_75t_L u_flop_3_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_3_0), .QN(chain_3_1));
 SDFHx1_ASAP7_75t_L u_flop_3_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_3_1), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L u_flop_4_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_0));
 SDFHx1_ASAP7_75t_L u_flop_4_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_4_0), .QN(chain_4_1));
 SDFHx1_ASAP7_75t_L u_flop_4_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_4_1), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L u_flop_5_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_0));
 SDFHx1_ASAP7_75t_L u_flop_5_1 (.CLK(clk), .D(zero), .SE(zero), .SI(chain_5_0), .QN(chain_5_1));
 SDFHx1_ASAP7_75t_L u_flop_5_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_5_1), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L u_flop_6_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_0));
 SDFHx1_ASAP7_75t_L u_flop_6_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_6_0), .QN(chain_6_1));
 SDFHx1_ASAP7_75t_L u_flop_6_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_6_1), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L u_flop_7_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_0));
 SDFHx1_ASAP7_75t_L u_flop_7_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_7_0), .QN(chain_7_1));
 SDFHx1_ASAP7_75t_L u_flop_7_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_7_1), .QN(scan_out[7]));
endmodule
