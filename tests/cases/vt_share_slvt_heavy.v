// ============================================================================
// vt_share_slvt_heavy.v
// Netlist with four SLVT cells in ten
// ============================================================================

module vt_share_slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
 XOR2x1_ASAP7_75t_SL u_xor (.A(n3), .B(a), .Y(n4));
 INVx1_ASAP7_75t_L u_inv2 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L u_buf2 (.A(n5), .Y(n6));
 NOR2x1_ASAP7_75t_L u_nor (.A(n6), .B(b), .Y(n7));
 INVx1_ASAP7_75t_L u_inv3 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n8), .QN(y));
 TAPCELL_ASAP7_75t_L u_tap ();
 BUFx2_ASAP7_75t_L u_buf3 (.A(a), .Y());
endmodule
