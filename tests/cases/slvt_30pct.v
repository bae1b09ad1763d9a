module btb_top (clk, a, b, y);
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

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(a), .QN(n1));
 DFFHQNx1_ASAP7_75t_SL second (.CLK(clk), .D(b), .QN(n2));
 NAND2xp5_ASAP7_75t_L nand (.A(n1), .B(n2), .Y(n3));
 INVx1_ASAP7_75t_SL invert (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L buffer_0 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_SL buffer_1 (.A(n5), .Y(n6));
 NOR2xp33_ASAP7_75t_L nor (.A(n6), .B(n1), .Y(n7));
 INVx1_ASAP7_75t_L invert_1 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_L buffer_2 (.A(n8), .Y(y));
 DFFHQNx1_ASAP7_75t_L third (.CLK(clk), .D(n8), .QN());
endmodule
