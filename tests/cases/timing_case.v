module case_part (clk, in, out);
 input clk;
 input in;
 output out;
 wire in_q;
 wire slow;
 wire [63:0] rd;
 DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk), .D(in), .QN(in_q));
 BUFx2_ASAP7_75t_L addr_driver (.A(in_q), .Y(slow));
 fakeram_256x64 ram (.clk(clk), .ce_in(slow), .we_in(in_q),
    .addr_in({in_q, in_q, in_q, in_q, in_q, in_q, in_q, slow}), .rd_out(rd));
 DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(rd[0]), .QN(out));
endmodule

module case_top (clk, in, out);
 input clk;
 input in;
 output out;
 wire middle;
 case_part u_first (.clk(clk), .in(in), .out(middle));
 case_part u_second (.clk(clk), .in(middle), .out(out));
endmodule
