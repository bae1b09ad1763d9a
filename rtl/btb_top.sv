// Top level of the stream BTB: four slices, the prefill partition and the thread steering between them.
module btb_top
  import btb_pkg::*;
  import btb_top_pkg::*;
(
  // FETCH TARGET QUEUE
  input  logic         ftq_redir_valid,
  output logic         ftq_redir_ready,
  input  logic         ftq_redir_tid,
  input  logic [41:0]  ftq_redir_addr,
  output logic         ftq_pred_valid,
  input  logic [1:0]   ftq_pred_ready,   // one bit a thread
  output logic         ftq_pred_tid,
  output logic         ftq_pred_hit,
  output logic [41:0]  ftq_pred_start,
  output logic [5:0]   ftq_pred_length,
  output logic [2:0]   ftq_pred_exit,
  output logic [41:0]  ftq_pred_next,
  output logic [41:0]  ftq_pred_target,

  // CACHE FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [41:0]  fill_addr,
  input  logic [511:0] fill_data,

  // RETIRE
  input  logic [1:0]   ret_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ret_tid,       // for other units of the core
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [83:0]  ret_pc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]  ret_target,    // for other units of the core
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   ret_type,
  input  logic [1:0]   ret_taken,

  // CONTROL
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  input  logic         ctl_aresetn,

  // CLOCK, RESET AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk_en,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]  scan_in,       // bits 1:0 wait for the top's chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [44:0]  scan_out
);

  // RESET AND CLOCKS
  logic reset_n_q;
  logic aclk;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The gate takes aclk_en straight from the port, so that aclk rises on the
  // same clk edge as the AXI4-Lite master's clock.
  btb_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_en),
    .test_enable (scan_en),
    .gated_clk   (aclk)
  );

  // SLICE NETS
  logic [SLICES-1:0]         lk_valid;
  logic [SLICES-1:0]         lk_tid;
  logic [SLICES-1:0][41:0]   lk_addr;
  logic [SLICES-1:0]         rsp_valid;
  logic [SLICES-1:0]         rsp_tid;
  logic [SLICES-1:0]         rsp_hit;
  logic [SLICES-1:0][41:0]   rsp_start;
  logic [SLICES-1:0][5:0]    rsp_length;
  logic [SLICES-1:0][2:0]    rsp_exit;
  logic [SLICES-1:0][41:2]   rsp_next;
  logic [SLICES-1:0][41:2]   rsp_target;
  prediction_t [SLICES-1:0]  rsp;
  logic [SLICES-1:0][WAYS-1:0] slice_fail;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rsp[s].hit       = rsp_hit[s];
      rsp[s].start     = rsp_start[s];
      rsp[s].length    = rsp_length[s];
      rsp[s].exit_type = rsp_exit[s];
      rsp[s].next      = {rsp_next[s], 2'b00};
      rsp[s].target    = {rsp_target[s], 2'b00};
    end
  end

  // PREFILL NETS
  logic [3:0]   pw_valid;
  logic [3:0]   pw_last;
  logic [3:0]   pw_credit;
  logic [31:0]  pw_set;
  logic [255:0] pw_entry;
  logic [7:0]   prefill_fail;
  logic [31:0]  ret_merged;
  logic [31:0]  ret_dropped;

  // BIST AND CORE STATE
  logic [4:0]   partition_idle;   // slices 0 to 3, then prefill
  logic         core_ready;
  logic         steer_enable;
  logic         redirect_ready;
  logic         bist_starting;
  logic         flush;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic [15:0]  bist_cycles;
  logic         bist_run;
  logic         bist_sel;
  logic         bist_valid;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [2:0]   bist_background;
  logic         bist_data;
  logic         bist_cmp;
  logic         bist_clear;

  btb_top_bist u_bist (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .port_rst_n      (rst_n),
    .start_request   (bist_start),
    .partition_idle  (partition_idle),
    .core_ready      (core_ready),
    .steer_enable    (steer_enable),
    .redirect_ready  (redirect_ready),
    .starting        (bist_starting),
    .flush         (flush),
    .running         (bist_running),
    .done            (bist_done),
    .cycles          (bist_cycles),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear)
  );

  // STEERING
  logic [THREADS-1:0][1:0]   queue_count;
  logic [THREADS-1:0]        queue_filled_kept;
  logic [THREADS-1:0]        queue_filled_taken;
  logic [THREADS-1:0]        queue_push;
  logic [THREADS-1:0]        queue_pop;
  logic [THREADS-1:0]        queue_flush;
  logic [THREADS-1:0]        queue_in_flight;
  logic [THREADS-1:0]        queue_offered;
  prediction_t [THREADS-1:0] queue_data;
  prediction_t [THREADS-1:0] queue_head;

  btb_top_steer u_steer (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .enable      (steer_enable),
    .flush         (flush),
    .redir_valid (ftq_redir_valid),
    .redir_ready (ftq_redir_ready),
    .redir_tid   (ftq_redir_tid),
    .redir_addr  (ftq_redir_addr),
    .rsp_valid   (rsp_valid),
    .rsp_tid     (rsp_tid),
    .rsp         (rsp),
    .lk_valid    (lk_valid),
    .lk_tid      (lk_tid),
    .lk_addr     (lk_addr),
    .queue_count (queue_count),
    .queue_push  (queue_push),
    .queue_data  (queue_data),
    .queue_flush (queue_flush),
    .in_flight   (queue_in_flight)
  );

  btb_top_pred_queue u_queue0 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .push_possible (queue_in_flight[0]),
    .pop_possible  (queue_offered[0]),
    .flush         (queue_flush[0]),
    .push          (queue_push[0]),
    .push_data     (queue_data[0]),
    .pop           (queue_pop[0]),
    .count         (queue_count[0]),
    .filled_kept   (queue_filled_kept[0]),
    .filled_taken  (queue_filled_taken[0]),
    .head          (queue_head[0])
  );

  btb_top_pred_queue u_queue1 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .push_possible (queue_in_flight[1]),
    .pop_possible  (queue_offered[1]),
    .flush         (queue_flush[1]),
    .push          (queue_push[1]),
    .push_data     (queue_data[1]),
    .pop           (queue_pop[1]),
    .count         (queue_count[1]),
    .filled_kept   (queue_filled_kept[1]),
    .filled_taken  (queue_filled_taken[1]),
    .head          (queue_head[1])
  );

  logic [THREADS-1:0] flush_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      flush_next[t] = (ftq_redir_valid && ftq_redir_ready && (ftq_redir_tid == t[0])) || bist_starting;
    end
  end

  btb_top_pred_port u_pred_port (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .head          (queue_head),
    .filled_kept   (queue_filled_kept),
    .filled_taken  (queue_filled_taken),
    .flush         (queue_flush),
    .flush_next    (flush_next),
    .pop           (queue_pop),
    .offered_now     (queue_offered),
    .ftq_pred_valid  (ftq_pred_valid),
    .ftq_pred_ready  (ftq_pred_ready),
    .ftq_pred_tid    (ftq_pred_tid),
    .ftq_pred_hit    (ftq_pred_hit),
    .ftq_pred_start  (ftq_pred_start),
    .ftq_pred_length (ftq_pred_length),
    .ftq_pred_exit   (ftq_pred_exit),
    .ftq_pred_next   (ftq_pred_next),
    .ftq_pred_target (ftq_pred_target)
  );

  // CONTROL REGISTERS
  // Core state is read across to aclk directly, since both clocks come from
  // clk. core_ready falls on the edge that registers rst_n low, so reads
  // answer SLVERR from the next cycle on and the port stays off the read data.
  btb_top_axi u_axi (
    .aclk         (aclk),
    .ctl_aresetn  (ctl_aresetn),
    .ctl_awvalid  (ctl_awvalid),
    .ctl_awready  (ctl_awready),
    .ctl_awaddr   (ctl_awaddr),
    .ctl_wvalid   (ctl_wvalid),
    .ctl_wready   (ctl_wready),
    .ctl_wdata    (ctl_wdata),
    .ctl_wstrb    (ctl_wstrb),
    .ctl_bvalid   (ctl_bvalid),
    .ctl_bready   (ctl_bready),
    .ctl_bresp    (ctl_bresp),
    .ctl_arvalid  (ctl_arvalid),
    .ctl_arready  (ctl_arready),
    .ctl_araddr   (ctl_araddr),
    .ctl_rvalid   (ctl_rvalid),
    .ctl_rready   (ctl_rready),
    .ctl_rdata    (ctl_rdata),
    .ctl_rresp    (ctl_rresp),
    .core_ready   (core_ready),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_cycles  (bist_cycles),
    .slice_fail   (slice_fail),
    .prefill_fail (prefill_fail),
    .ret_merged   (ret_merged),
    .ret_dropped  (ret_dropped),
    .bist_start   (bist_start)
  );

  // SLICES
  btb_slice u_slice0 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .lk_valid        (lk_valid[0]),
    .lk_tid          (lk_tid[0]),
    .lk_addr         (lk_addr[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_tid         (rsp_tid[0]),
    .rsp_hit         (rsp_hit[0]),
    .rsp_start       (rsp_start[0]),
    .rsp_length      (rsp_length[0]),
    .rsp_exit        (rsp_exit[0]),
    .rsp_next        (rsp_next[0]),
    .rsp_target      (rsp_target[0]),
    .pw_valid        (pw_valid[0]),
    .pw_set          (pw_set[7:0]),
    .pw_entry        (pw_entry[63:0]),
    .pw_last         (pw_last[0]),
    .pw_credit       (pw_credit[0]),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (slice_fail[0]),
    .bist_idle       (partition_idle[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[8:2]),
    .scan_out        (scan_out[8:2])
  );

  btb_slice u_slice1 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .lk_valid        (lk_valid[1]),
    .lk_tid          (lk_tid[1]),
    .lk_addr         (lk_addr[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_tid         (rsp_tid[1]),
    .rsp_hit         (rsp_hit[1]),
    .rsp_start       (rsp_start[1]),
    .rsp_length      (rsp_length[1]),
    .rsp_exit        (rsp_exit[1]),
    .rsp_next        (rsp_next[1]),
    .rsp_target      (rsp_target[1]),
    .pw_valid        (pw_valid[1]),
    .pw_set          (pw_set[15:8]),
    .pw_entry        (pw_entry[127:64]),
    .pw_last         (pw_last[1]),
    .pw_credit       (pw_credit[1]),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (slice_fail[1]),
    .bist_idle       (partition_idle[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:9]),
    .scan_out        (scan_out[15:9])
  );

  btb_slice u_slice2 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .lk_valid        (lk_valid[2]),
    .lk_tid          (lk_tid[2]),
    .lk_addr         (lk_addr[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_tid         (rsp_tid[2]),
    .rsp_hit         (rsp_hit[2]),
    .rsp_start       (rsp_start[2]),
    .rsp_length      (rsp_length[2]),
    .rsp_exit        (rsp_exit[2]),
    .rsp_next        (rsp_next[2]),
    .rsp_target      (rsp_target[2]),
    .pw_valid        (pw_valid[2]),
    .pw_set          (pw_set[23:16]),
    .pw_entry        (pw_entry[191:128]),
    .pw_last         (pw_last[2]),
    .pw_credit       (pw_credit[2]),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (slice_fail[2]),
    .bist_idle       (partition_idle[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[22:16]),
    .scan_out        (scan_out[22:16])
  );

  btb_slice u_slice3 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .lk_valid        (lk_valid[3]),
    .lk_tid          (lk_tid[3]),
    .lk_addr         (lk_addr[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_tid         (rsp_tid[3]),
    .rsp_hit         (rsp_hit[3]),
    .rsp_start       (rsp_start[3]),
    .rsp_length      (rsp_length[3]),
    .rsp_exit        (rsp_exit[3]),
    .rsp_next        (rsp_next[3]),
    .rsp_target      (rsp_target[3]),
    .pw_valid        (pw_valid[3]),
    .pw_set          (pw_set[31:24]),
    .pw_entry        (pw_entry[255:192]),
    .pw_last         (pw_last[3]),
    .pw_credit       (pw_credit[3]),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (slice_fail[3]),
    .bist_idle       (partition_idle[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[29:23]),
    .scan_out        (scan_out[29:23])
  );

  // PREFILL
  logic [14:0] prefill_scan_out;
  logic [14:0] prefill_scan_tail;   // last stage of the prefill's chains
  logic        prefill_fill_ready;
  logic        line_valid;
  logic [1:0]  record_valid;

  // Nothing is taken while rst_n is low at the port, so the readies and the
  // line's valid take rst_n straight from the pin, ahead of its register.
  // Retire records wait for core ready, so that the merge buffer counts none
  // before the sweeps end and cannot hold the partitions busy.
  assign ftq_redir_ready = redirect_ready && rst_n;
  assign fill_ready      = prefill_fill_ready && rst_n;
  assign line_valid      = fill_valid && rst_n;
  assign record_valid    = ret_valid & {2{core_ready}};

  btb_prefill u_prefill (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .fill_valid      (line_valid),
    .fill_ready      (prefill_fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .ret_valid       (record_valid),
    .ret_pc          (ret_pc),
    .ret_type        (ret_type),
    .ret_taken       (ret_taken),
    .ret_merged      (ret_merged),
    .ret_dropped     (ret_dropped),
    .pw_valid        (pw_valid),
    .pw_last         (pw_last),
    .pw_credit       (pw_credit),
    .pw_set          (pw_set),
    .pw_entry        (pw_entry),
    .bist_run        (bist_run),
    .bist_sel        (bist_sel),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (prefill_fail),
    .bist_idle       (partition_idle[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[44:30]),
    .scan_out        (prefill_scan_out)
  );

  // TOP SCAN CHAINS
  // Chains 0 and 1 are stitched after placement; until then their outputs are 0.
  assign scan_out[1:0] = 2'd0;

  // SCAN OUTPUT STAGE
  // The prefill's chains end in one flop of the top each, placed near the
  // west edge, because the wire across the die is longer than the scan
  // outputs' port budget allows.
  always_ff @(posedge clk) begin
    prefill_scan_tail <= prefill_scan_out;
  end

  assign scan_out[44:30] = prefill_scan_tail;

endmodule
