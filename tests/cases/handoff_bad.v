module handoff_bad (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire a_q;
 DFFHQNx1_ASAP7_75t_L a_reg (.CLK(clk), .D(a), .QN(a_q));
 DFFHQNx1_ASAP7_75t_L y_reg (.CLK(clk), .D(a_q), .QN(y));
endmodule
