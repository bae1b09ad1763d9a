module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;   // shift clock, 100 MHz

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         aclk_en;
  logic         scan_en;
  logic         scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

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

  // CHAIN STATE
  bit        sent     [CHAINS][$];
  bit [31:0] pattern  [CHAINS];
  int        checked  [CHAINS];
  int        wrong    [CHAINS];
  int        unknown  [CHAINS];
  int        first_bad [CHAINS];

  function automatic bit next_bit(int chain);
    bit out;
    out = pattern[chain][0];
    pattern[chain] = pattern[chain] >> 1;
    if (out) pattern[chain] ^= 32'h8020_0003;
    return out;
  endfunction

  // SHIFT
  // Each chain gets its own pseudo-random sequence, twice as long as the
  // longest chain. A bit driven before negative edge n leaves the chain
  // before negative edge n + length, inverted if the chain inverts.
  int longest;
  int cycles;
  int failed;

  initial begin
    {ftq_redir_valid, ftq_redir_tid, ftq_redir_addr, ftq_pred_ready} = '0;
    {fill_valid, fill_addr, fill_data} = '0;
    {ret_valid, ret_tid, ret_pc, ret_target, ret_type, ret_taken} = '0;
    {ctl_awvalid, ctl_awaddr, ctl_wvalid, ctl_wdata, ctl_wstrb, ctl_bready} = '0;
    {ctl_arvalid, ctl_araddr, ctl_rready} = '0;
    ctl_aresetn = 1'b1;
    rst_n       = 1'b1;
    aclk_en     = 1'b0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]   = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
      first_bad[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = 2 * longest + 64;
    $display("[0] %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== expected) wrong[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected)
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] < longest || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
        $display("FAIL  scan chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 checked[chain], wrong[chain], unknown[chain], first_bad[chain]);
      end else begin
        $display("pass  scan chain %0d: %0d flops, %0s, %0d bits checked", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain]);
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
