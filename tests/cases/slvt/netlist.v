// Three of eight cells are SLVT, over the quarter allowed
module slvt_heavy (clk, a, b, y);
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

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
 OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(n5));
 XOR2xp5_ASAP7_75t_SL u_xor (.A(n5), .B(n1), .Y(n6));
 INVx1_ASAP7_75t_L u_output (.A(n6), .Y(y));
 DFFHQNx1_ASAP7_75t_R \state_q$_DFF_P_  (.CLK(clk), .D(n6), .QN());
endmodule
