module btb_top (ftq_redir_valid, ftq_redir_ready, ftq_redir_tid, ftq_redir_addr, ftq_pred_valid,
    ftq_pred_ready, ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit,
    ftq_pred_next, ftq_pred_target, fill_valid, fill_ready, fill_addr, fill_data, ret_valid, ret_tid,
    ret_pc, ret_target, ret_type, ret_taken, ctl_awvalid, ctl_awready, ctl_awaddr, ctl_wvalid,
    ctl_wready, ctl_wdata, ctl_wstrb, ctl_bvalid, ctl_bready, ctl_bresp, ctl_arvalid, ctl_arready,
    ctl_araddr, ctl_rvalid, ctl_rready, ctl_rdata, ctl_rresp, ctl_aresetn, clk, rst_n, aclk_en,
    scan_en, scan_mode, scan_in, scan_out);
 input ftq_redir_valid;
 output ftq_redir_ready;
 input ftq_redir_tid;
 input [41:0] ftq_redir_addr;
 output ftq_pred_valid;
 input [1:0] ftq_pred_ready;
 output ftq_pred_tid;
 output ftq_pred_hit;
 output [41:0] ftq_pred_start;
 output [5:0] ftq_pred_length;
 output [2:0] ftq_pred_exit;
 output [41:0] ftq_pred_next;
 output [41:0] ftq_pred_target;
 input fill_valid;
 output fill_ready;
 input [41:0] fill_addr;
 input [511:0] fill_data;
 input [1:0] ret_valid;
 input [1:0] ret_tid;
 input [83:0] ret_pc;
 input [83:0] ret_target;
 input [5:0] ret_type;
 input [1:0] ret_taken;
 input ctl_awvalid;
 output ctl_awready;
 input [11:0] ctl_awaddr;
 input ctl_wvalid;
 output ctl_wready;
 input [31:0] ctl_wdata;
 input [3:0] ctl_wstrb;
 output ctl_bvalid;
 input ctl_bready;
 output [1:0] ctl_bresp;
 input ctl_arvalid;
 output ctl_arready;
 input [11:0] ctl_araddr;
 output ctl_rvalid;
 input ctl_rready;
 output [31:0] ctl_rdata;
 output [1:0] ctl_rresp;
 input ctl_aresetn;
 input clk;
 input rst_n;
 input aclk_en;
 input scan_en;
 input scan_mode;
 input [44:0] scan_in;
 output [44:0] scan_out;
 wire first_q;
 wire first_inverted;
 wire third_q;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 INVx1_ASAP7_75t_L invert (.A(first_q), .Y(first_inverted));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_inverted), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(third_q));
 SDFHx1_ASAP7_75t_L fourth (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(third_q), .QN(scan_out[1]));
endmodule
