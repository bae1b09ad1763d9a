module bist_netlist_tb;

  `include "bist_srams.svh"

  localparam real PERIOD_NS       = 0.9009;
  localparam int  RESET_CYCLES    = 8;       // both resets, clk cycles
  localparam int  READY_LIMIT     = 2000;    // clk cycles from reset to core_ready
  localparam int  BIST_OPERATIONS = 9728;
  localparam int  BIST_LIMIT      = 9900;    // clk cycles of a run, start to done
  localparam int  POLL_CYCLES     = 250;
  localparam int  AXI_LIMIT       = 64;      // aclk edges for one transfer

  localparam bit [11:0] ADDR_CONFIG    = 12'h004;
  localparam bit [11:0] ADDR_STATUS    = 12'h008;
  localparam bit [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam bit [11:0] ADDR_CYCLES    = 12'h014;
  localparam bit [11:0] ADDR_FAIL_S0   = 12'h020;
  localparam bit [11:0] ADDR_FAIL_PF   = 12'h030;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         aclk_en;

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

  // The core ports stay idle, and the scan ports are tied off at the
  // widths that the netlist gives them.
  btb_top dut (
    .ftq_redir_valid (1'b0),
    .ftq_redir_ready (),
    .ftq_redir_tid   (1'b0),
    .ftq_redir_addr  ('0),
    .ftq_pred_valid  (),
    .ftq_pred_ready  (2'b11),
    .ftq_pred_tid    (),
    .ftq_pred_hit    (),
    .ftq_pred_start  (),
    .ftq_pred_length (),
    .ftq_pred_exit   (),
    .ftq_pred_next   (),
    .ftq_pred_target (),
    .fill_valid      (1'b0),
    .fill_ready      (),
    .fill_addr       ('0),
    .fill_data       ('0),
    .ret_valid       (2'b00),
    .ret_tid         ('0),
    .ret_pc          ('0),
    .ret_target      ('0),
    .ret_type        ('0),
    .ret_taken       ('0),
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
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CLOCKS
  // aclk_en and the master's outputs change a tenth of a period after each
  // clk edge, while the clock gate's latch is closed.
  int cycle = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    aclk_en = 1'b0;
    forever begin
      @(posedge clk);
      cycle++;
      #(PERIOD_NS / 10);
      aclk_en = ~aclk_en;
    end
  end

  task automatic clk_next(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(PERIOD_NS / 10);
    end
  endtask

  // AXI4-LITE MASTER
  // Handshakes are sampled in the second half of a cycle that ends in an
  // aclk edge, where the block's outputs have settled.
  bit          aw_taken;
  bit          w_taken;
  bit          b_taken;
  bit          ar_taken;
  bit          r_taken;
  logic [1:0]  seen_resp;
  logic [31:0] seen_data;
  int          failed = 0;

  task automatic aclk_next();
    do @(negedge clk); while (aclk_en !== 1'b1);
    aw_taken  = ctl_awvalid && ctl_awready === 1'b1;
    w_taken   = ctl_wvalid && ctl_wready === 1'b1;
    b_taken   = ctl_bready && ctl_bvalid === 1'b1;
    ar_taken  = ctl_arvalid && ctl_arready === 1'b1;
    r_taken   = ctl_rready && ctl_rvalid === 1'b1;
    seen_resp = b_taken ? ctl_bresp : ctl_rresp;
    seen_data = ctl_rdata;
    clk_next();
  endtask

  function automatic void stuck(string what);
    $display("FAIL  [%0d] %s", cycle, what);
    $display("BIST NETLIST FAIL: the run did not finish");
    $finish;
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output logic [1:0] resp);
    int edges = 0;
    {ctl_awvalid, ctl_awaddr} = {1'b1, address};
    {ctl_wvalid, ctl_wdata, ctl_wstrb} = {1'b1, data, strobe};
    ctl_bready = 1'b1;
    do begin
      aclk_next();
      if (aw_taken) ctl_awvalid = 1'b0;
      if (w_taken) ctl_wvalid = 1'b0;
      if (++edges > AXI_LIMIT) stuck($sformatf("write of %h got no response", address));
    end while (!b_taken);
    resp       = seen_resp;
    ctl_bready = 1'b0;
  endtask

  task automatic axi_read(bit [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int edges = 0;
    {ctl_arvalid, ctl_araddr} = {1'b1, address};
    ctl_rready = 1'b1;
    do begin
      aclk_next();
      if (ar_taken) ctl_arvalid = 1'b0;
      if (++edges > AXI_LIMIT) stuck($sformatf("read of %h got no response", address));
    end while (!r_taken);
    data       = seen_data;
    resp       = seen_resp;
    ctl_rready = 1'b0;
  endtask

  // A read is compared whole, and its response must be OKAY.
  task automatic read_expect(string name, bit [11:0] address, bit [31:0] expected, string run);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (data !== expected || resp !== 2'b00) begin
      failed++;
      $display("FAIL  %s %s: read %h resp %b, expected %h resp 00", run, name, data, resp, expected);
    end else begin
      $display("pass  %s %s: %h", run, name, data);
    end
  endtask

  // FAULTS
  // A run plants a stuck bit in every SRAM of its half: those whose fail bit
  // and register number add up to the run's parity. The bit and its value
  // differ from SRAM to SRAM.
  function automatic bit faulty(int sram, int half);
    return half >= 0 && (SRAM_REGISTER[sram] + SRAM_BIT[sram]) % 2 == half;
  endfunction

  function automatic bit [11:0] fail_address(int register);
    return register < SLICES ? ADDR_FAIL_S0 + 12'(4 * register) : ADDR_FAIL_PF;
  endfunction

  function automatic string fail_name(int register);
    return register < SLICES ? $sformatf("BIST_FAIL_S%0d", register) : "BIST_FAIL_PF";
  endfunction

  int planted [$];    // SRAM of each armed fault

  task automatic plant(int half);
    planted.delete();
    btb_fault_pkg::disarm();
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (!faulty(sram, half)) continue;
      btb_fault_pkg::arm(SRAM_SCOPE[sram], SRAM_WAY[sram], SRAM_WIDTH[sram], (7 * sram + 3) % SRAM_WIDTH[sram],
                         1'(sram % 2));
      planted.push_back(sram);
    end
  endtask

  // An instance path without escapes and the blanks that end them.
  function automatic string bare(string path);
    string result = "";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ") result = {result, string'(path[i])};
    return result;
  endfunction

  // Every fault must have changed words read from exactly the macro it was
  // planted for.
  task automatic check_faults(string run);
    int missed = 0;
    foreach (btb_fault_pkg::faults[k]) begin
      btb_fault_pkg::fault_t fault;
      string                 where;
      string                 wanted;
      fault  = btb_fault_pkg::faults[k];
      where  = bare(fault.matched);
      wanted = SRAM_PATH[planted[k]];
      if (fault.corrupted == 0 || where.len() < wanted.len()
          || where.substr(where.len() - wanted.len(), where.len() - 1) != wanted) begin
        missed++;
        $display("FAIL  %s fault for %s changed %0d words in '%s'", run, wanted, fault.corrupted, fault.matched);
      end
    end
    if (missed != 0) failed++;
    else $display("pass  %s every fault changed words read from its own SRAM", run);
  endtask

  // BIST RUN
  task automatic bist_run(string run, int half);
    logic [31:0] data;
    logic [1:0]  resp;
    bit [31:0]   expected [SLICES + 1];
    int          start;
    int          polls;

    plant(half);
    expected = '{default: 32'h0};
    for (int sram = 0; sram < SRAMS; sram++)
      if (faulty(sram, half)) expected[SRAM_REGISTER[sram]][SRAM_BIT[sram]] = 1'b1;
    $display("[%0d] %s: %0d of %0d SRAMs faulty", cycle, run, planted.size(), SRAMS);

    axi_write(ADDR_BIST_CTRL, 32'h1, 4'h1, resp);
    if (resp !== 2'b00) begin
      failed++;
      $display("FAIL  %s start answered %b", run, resp);
    end
    start = cycle;
    clk_next(POLL_CYCLES);
    read_expect("STATUS while running", ADDR_STATUS, 32'h3, run);
    polls = 0;
    do begin
      clk_next(POLL_CYCLES);
      axi_read(ADDR_STATUS, data, resp);
      polls++;
      if (cycle - start > 2 * BIST_LIMIT) stuck($sformatf("%s not done, STATUS %h", run, data));
    end while (data[2] !== 1'b1);
    $display("[%0d] %s done after %0d polls", cycle, run, polls);

    axi_read(ADDR_CYCLES, data, resp);
    if (resp !== 2'b00 || data > BIST_LIMIT || data < BIST_OPERATIONS) begin
      failed++;
      $display("FAIL  %s BIST_CYCLES %0d resp %b, expected %0d to %0d", run, data, resp,
               BIST_OPERATIONS, BIST_LIMIT);
    end else begin
      $display("pass  %s BIST_CYCLES %0d", run, data);
    end
    for (int register = 0; register <= SLICES; register++)
      read_expect(fail_name(register), fail_address(register), expected[register], run);
    read_expect("STATUS", ADDR_STATUS, {28'h0, planted.size() == 0, 3'b101}, run);
    if (planted.size() != 0) check_faults(run);
    btb_fault_pkg::disarm();
  endtask

  // SEQUENCE
  // A clean run, then two runs whose faulty SRAMs are complementary, so
  // that every fail bit is read both set and clear.
  logic [31:0] status;
  logic [1:0]  resp;

  initial begin
    {ctl_awvalid, ctl_awaddr, ctl_wvalid, ctl_wdata, ctl_wstrb, ctl_bready} = '0;
    {ctl_arvalid, ctl_araddr, ctl_rready} = '0;
    rst_n       = 1'b0;
    ctl_aresetn = 1'b0;
    $display("[0] %0d SRAMs, %0d slices of %0d ways, %0d prefill fail bits", SRAMS, SLICES, WAYS, PREFILL_BITS);

    clk_next(RESET_CYCLES);
    rst_n       = 1'b1;
    ctl_aresetn = 1'b1;
    do begin
      axi_read(ADDR_STATUS, status, resp);
      if (cycle > READY_LIMIT) stuck($sformatf("core_ready never rose, STATUS %h", status));
    end while (status[0] !== 1'b1);
    $display("[%0d] core ready", cycle);
    axi_read(ADDR_CONFIG, status, resp);
    if (status[4:0] !== 5'(WAYS) || status[18:16] !== 3'(SLICES) || resp !== 2'b00) begin
      failed++;
      $display("FAIL  CONFIG %h resp %b, the netlist has %0d slices of %0d ways", status, resp, SLICES, WAYS);
    end else begin
      $display("pass  CONFIG %h: %0d slices of %0d ways", status, SLICES, WAYS);
    end

    bist_run("clean run", -1);
    bist_run("run A", 0);
    bist_run("run B", 1);

    if (failed == 0) $display("BIST NETLIST PASS: %0d SRAMs over three runs in %0d cycles", SRAMS, cycle);
    else $display("BIST NETLIST FAIL: %0d checks failed", failed);
    $finish;
  end

endmodule
