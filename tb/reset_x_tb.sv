module reset_x_tb;

  localparam real PERIOD_NS   = 0.9009;
  localparam int  RESET_CYCLES = 4;     // rst_n, clk cycles
  localparam int  ARESET_EDGES = 2;     // ctl_aresetn, aclk edges within them
  localparam int  WATCH_CYCLES = 300;   // past the SRAM sweep of at most 270 cycles

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         aclk_en;
  logic         scan_en;
  logic         scan_mode;
  logic [44:0]  scan_in;
  wire  [44:0]  scan_out;

  logic         ftq_redir_valid;
  wire          ftq_redir_ready;
  logic         ftq_redir_tid;
  logic [41:0]  ftq_redir_addr;
  wire          ftq_pred_valid;
  logic [1:0]   ftq_pred_ready;
  wire          ftq_pred_tid;
  wire          ftq_pred_hit;
  wire  [41:0]  ftq_pred_start;
  wire  [5:0]   ftq_pred_length;
  wire  [2:0]   ftq_pred_exit;
  wire  [41:0]  ftq_pred_next;
  wire  [41:0]  ftq_pred_target;
  logic         fill_valid;
  wire          fill_ready;
  logic [41:0]  fill_addr;
  logic [511:0] fill_data;
  logic [1:0]   ret_valid;
  logic [1:0]   ret_tid;
  logic [83:0]  ret_pc;
  logic [83:0]  ret_target;
  logic [5:0]   ret_type;
  logic [1:0]   ret_taken;
  logic         ctl_awvalid;
  wire          ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  wire          ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  wire          ctl_bvalid;
  logic         ctl_bready;
  wire  [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  wire          ctl_arready;
  logic [11:0]  ctl_araddr;
  wire          ctl_rvalid;
  logic         ctl_rready;
  wire  [31:0]  ctl_rdata;
  wire  [1:0]   ctl_rresp;
  logic         ctl_aresetn;

  btb_top dut (
    .ftq_redir_valid (ftq_redir_valid),
    .ftq_redir_ready (ftq_redir_ready),
    .ftq_redir_tid   (ftq_redir_tid),
    .ftq_redir_addr  (ftq_redir_addr),
    .ftq_pred_valid  (ftq_pred_valid),
    .ftq_pred_ready  (ftq_pred_ready),
    .ftq_pred_tid    (ftq_pred_tid),
    .ftq_pred_hit    (ftq_pred_hit),
    .ftq_pred_start  (ftq_pred_start),
    .ftq_pred_length (ftq_pred_length),
    .ftq_pred_exit   (ftq_pred_exit),
    .ftq_pred_next   (ftq_pred_next),
    .ftq_pred_target (ftq_pred_target),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .ret_valid       (ret_valid),
    .ret_tid         (ret_tid),
    .ret_pc          (ret_pc),
    .ret_target      (ret_target),
    .ret_type        (ret_type),
    .ret_taken       (ret_taken),
    .ctl_awvalid     (ctl_awvalid),
    .ctl_awready     (ctl_awready),
    .ctl_awaddr      (ctl_awaddr),
    .ctl_wvalid      (ctl_wvalid),
    .ctl_wready      (ctl_wready),
    .ctl_wdata       (ctl_wdata),
    .ctl_wstrb       (ctl_wstrb),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_bresp       (ctl_bresp),
    .ctl_arvalid     (ctl_arvalid),
    .ctl_arready     (ctl_arready),
    .ctl_araddr      (ctl_araddr),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .ctl_aresetn     (ctl_aresetn),
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk_en         (aclk_en),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8 + 45;

  function automatic logic control(int index);
    case (index)
      0: return ftq_redir_ready;
      1: return ftq_pred_valid;
      2: return fill_ready;
      3: return ctl_awready;
      4: return ctl_wready;
      5: return ctl_bvalid;
      6: return ctl_arready;
      7: return ctl_rvalid;
      default: return scan_out[index - 8];
    endcase
  endfunction

  function automatic string control_name(int index);
    string names [8] = '{"ftq_redir_ready", "ftq_pred_valid", "fill_ready", "ctl_awready", "ctl_wready",
                         "ctl_bvalid", "ctl_arready", "ctl_rvalid"};
    if (index < 8) return names[index];
    return $sformatf("scan_out[%0d]", index - 8);
  endfunction

  // RESET
  // Inputs are idle and both resets are low from time zero for four clk
  // edges, of which aclk_en passes every other one to aclk, so ctl_aresetn
  // sees exactly two aclk edges.
  int unknown_count [CONTROLS];
  int unknown_first [CONTROLS];
  int unknown_last  [CONTROLS];
  int edges;
  int failed;

  initial begin
    {ftq_redir_valid, ftq_redir_tid, ftq_redir_addr, ftq_pred_ready} = '0;
    {fill_valid, fill_addr, fill_data} = '0;
    {ret_valid, ret_tid, ret_pc, ret_target, ret_type, ret_taken} = '0;
    {ctl_awvalid, ctl_awaddr, ctl_wvalid, ctl_wdata, ctl_wstrb, ctl_bready} = '0;
    {ctl_arvalid, ctl_araddr, ctl_rready} = '0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b0;
    ctl_aresetn = 1'b0;
    aclk_en     = 1'b1;

    edges = 0;
    while (edges < RESET_CYCLES) begin
      @(posedge clk);
      edges++;
      #(PERIOD_NS / 4);
      aclk_en = ~aclk_en;
    end
    rst_n       = 1'b1;
    ctl_aresetn = 1'b1;
    $display("[%0d] rst_n low at %0d clk edges, ctl_aresetn low at %0d aclk edges", edges, RESET_CYCLES, ARESET_EDGES);

    // WATCH
    for (int index = 0; index < CONTROLS; index++) unknown_first[index] = -1;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      aclk_en = ~aclk_en;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control(index))) begin
          if (unknown_first[index] < 0) unknown_first[index] = cycle;
          unknown_last[index] = cycle;
          unknown_count[index]++;
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("FAIL  %0s unknown in %0d of %0d cycles after reset, first %0d, last %0d",
                 control_name(index), unknown_count[index], WATCH_CYCLES, unknown_first[index], unknown_last[index]);
      end else begin
        $display("pass  %0s known in all %0d cycles after reset", control_name(index), WATCH_CYCLES);
      end
    end
    if (failed == 0) $display("RESET X PASS: %0d control outputs", CONTROLS);
    else $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    $finish;
  end

endmodule
