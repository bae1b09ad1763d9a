module btb_tb;
  import btb_model_pkg::*;
  import btb_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CONFIG      = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h010;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h014;
  localparam bit [11:0] REG_FAIL_S0     = 12'h020;
  localparam bit [11:0] REG_FAIL_PF     = 12'h030;
  localparam bit [11:0] REG_MERGED      = 12'h040;
  localparam bit [11:0] REG_DROPPED     = 12'h044;

  localparam bit [2:0] OKAY   = 3'b000;
  localparam bit [2:0] SLVERR = 3'b010;
  localparam bit [2:0] DECERR = 3'b011;
  localparam bit [2:0] LOST   = 3'b100;   // the bench's own: ended by ctl_aresetn

  localparam bit [31:0] ID_VALUE = 32'h4254_4201;

  // ADDRESS PLAN
  // Each area keeps to its own slice sets and footprint sets, so areas never evict each other.
  localparam addr_t CODE_BASE  = 42'h15A_3C40_0000;   // 16 KB: slice sets 00-3f, footprint sets 00-1f
  localparam int    CODE_LINES = 256;
  localparam addr_t BURST_BASE = 42'h0C3_0000_8000;   // slice sets 80-8f, footprint sets 40-47
  localparam addr_t PARK_BASE  = 42'h2F0_0001_C000;   // slice set c0, footprint set e0
  localparam addr_t TEST_BASE  = 42'h05B_ED00_A000;   // slice sets a0-bf, footprint sets 50-6f
  localparam addr_t RACE_BASE  = 42'h1D2_6B04_4080;   // slice 2 sets 40-43, footprint sets 20-21 and a0-a1
  localparam addr_t RACE_ALIAS = 42'h000_0401_0000;   // a line of another region whose tag folds alike
  localparam addr_t SUSTAIN_BASE = 42'h0C3_0000_9000; // slice sets 90-9f, footprint sets 48-4f
  localparam addr_t RING_BASE    = 42'h0A1_2345_7000; // slice sets 70-71, footprint set 38
  localparam addr_t QUEUE_BASE   = 42'h1E5_9A30_F000; // slice sets f0-f4, footprint sets 78-7a and f8-fa
  localparam addr_t MERGE_BASE   = 42'h05B_ED00_B000; // slice sets b0-b7, footprint sets 58-5b
  localparam addr_t KEEP_BASE    = 42'h05B_ED00_BC00; // slice set bc of each slice, footprint set 5e
  localparam addr_t STALL_BASE   = 42'h05B_ED00_A400; // never filled, so every lookup misses
  localparam int    SUSTAIN_LINES = 64;

  localparam int TIMEOUT = 4000;

  // Ways of a slice in groups of four, the width of one line's write
  localparam int GROUPS = WAYS / LINE_STREAMS;

  // Seven background passes of four operations a word, then March C- of ten
  localparam int BIST_OPERATIONS = 7 * 4 * 256 + 10 * 256;
  localparam int BIST_LIMIT      = 9900;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         aclk_en;
  logic         scan_en;
  logic         scan_mode;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  logic         ftq_redir_valid;
  logic         ftq_redir_ready;
  logic         ftq_redir_tid;
  logic [41:0]  ftq_redir_addr;
  logic         ftq_pred_valid;
  logic [1:0]   ftq_pred_ready;
  logic         ftq_pred_tid;
  logic         ftq_pred_hit;
  logic [41:0]  ftq_pred_start;
  logic [5:0]   ftq_pred_length;
  logic [2:0]   ftq_pred_exit;
  logic [41:0]  ftq_pred_next;
  logic [41:0]  ftq_pred_target;

  logic         fill_valid;
  logic         fill_ready;
  logic [41:0]  fill_addr;
  logic [511:0] fill_data;

  logic [1:0]   ret_valid;
  logic [1:0]   ret_tid;
  logic [83:0]  ret_pc;
  logic [83:0]  ret_target;
  logic [5:0]   ret_type;
  logic [1:0]   ret_taken;

  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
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

  // BENCH STATE
  real       period_ns;
  string     test;
  btb_model  model;
  longint    cycle;
  longint    max_cycles;
  longint    trace_from;   // cycles to print with +trace_from= and +trace_to=
  longint    trace_to;
  int        errors;
  bit [63:0] rng;
  bit        checks_on;
  longint    commit_lag;   // lines accepted this many cycles ago count as written
  event      drive_ev;

  // Values seen at the last clk edge, for the drivers.
  bit        redir_taken;
  bit        fill_taken;
  bit        edge_is_aclk;
  bit        aw_taken;
  bit        w_taken;
  bit        b_taken;
  bit        ar_taken;
  bit        r_taken;
  bit [1:0]  seen_bresp;
  bit [1:0]  seen_rresp;
  bit [31:0] seen_rdata;

  // Port checks
  bit        mid_valid;
  logic      mid_fill_ready;
  logic      mid_redir_ready;
  logic      mid_rst_n;
  bit        held_valid;
  bit [136:0] held_pred;
  bit        redir_prev_taken;
  bit        redir_prev_tid;
  bit        prev_edge_aclk;
  bit [38:0] prev_ctl;
  int        ctl_reset_edges;
  int        ctl_quiet;
  bit        axi_strict;       // check the slave's reset cycle by cycle
  bit        aclk_sampled_low; // the last aclk edge sampled ctl_aresetn low
  bit        aclk_released;    // the last aclk edge was the first to sample it high again
  int        axi_transfers;    // address, data and response transfers seen

  // Threads as the monitor sees them
  bit        thread_stopped [2];
  bit        thread_first   [2];
  addr_t     thread_expect  [2];
  longint    thread_last    [2];
  longint    last_redirect_cycle [2];
  pred_t     last_pred      [2];
  pred_t     first_pred     [2];
  int        pred_count     [2];
  int        first_count    [2];
  int        hit_count;
  int        miss_count;
  bit        measure_interval;
  int        interval_max;
  int        interval_count;
  bit        record_cycles;
  longint    pred_cycles [2][$];

  // Service of a thread whose ready bit stays 1
  longint    ready_since    [2];   // first cycle of the current run of ready cycles
  bit        idle_redirect  [2];   // redirected while stopped, so nothing was in flight
  int        first_latency_min;
  int        first_latency_max;
  int        first_latency_count;
  int        gap_count;
  int        offer_switches;
  bit        measure_gaps;
  int        gap_max        [2];
  int        gap_samples    [2];
  bit        bist_quiet     [2];   // from a BIST start until the thread's next redirect

  // Resets and BIST as the monitor sees them
  bit        in_reset;
  longint    rst_fall_cycle;
  longint    rst_rise_cycle;
  longint    redir_rise_cycle;
  longint    fill_rise_cycle;
  bit        rst_released;
  bit        bist_on;
  bit        stop_on_bist;
  int        ret_uncounted;
  bit        ret_unknown_mode;
  longint    first_redirect_cycle;
  longint    first_fill_cycle;
  longint    fill_cycles [$];
  int        fill_count;

  // Port rules in reset and around redirects
  int        reset_low_cycles;
  bit [1:0]  holding;             // threads known to hold an untaken prediction
  bit        offer_open;          // the last edge passed an offer without taking it
  bit        offer_redirect;      // and took a redirect of the other thread
  bit [136:0] offer_seen;
  int        kept_cases;

  // Driver locks and modes
  bit        redir_busy;
  bit        fill_busy;
  bit        ret_busy;
  bit        axi_w_busy;
  bit        axi_r_busy;
  int        pred_ready_mode [2];   // per thread: 0 always ready, 1 random, 2 held low
  int        ready_low_left  [2];
  bit        traffic_on;

  // Line images
  bit [511:0] image [addr_t];

  // A variable bound keeps the simulator from unrolling slot loops around large functions,
  // which made the compiled bench grow past any use.
  int         line_slots;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps the stimulus equal in every simulator.
  function automatic bit [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int bound);
    return int'(random32() % bound);
  endfunction

  function automatic bit [511:0] line_data(addr_t line);
    addr_t key;
    key = {line[41:6], 6'd0};
    if (image.exists(key)) return image[key];
    if (key >= BURST_BASE && key < BURST_BASE + 42'(64 * 32)) return code_line(key, BURST_BASE, 32);
    return code_line(key, CODE_BASE, CODE_LINES);
  endfunction

  function automatic bit [2:0] exit_at(addr_t pc);
    addr_t target;
    return decode(slot_word(line_data(pc), int'(pc[5:2])), pc, target);
  endfunction

  // CLOCKS
  // Drivers act a tenth of a period after each edge; aclk_en changes there too, while
  // the clock gate's latch is closed.
  initial begin
    clk       = 1'b0;
    period_ns = 0.9009;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    aclk_en = 1'b0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      mid_fill_ready  = fill_ready;
      mid_redir_ready = ftq_redir_ready;
      mid_rst_n       = rst_n;
      mid_valid       = checks_on;
      #(period_ns * 0.05);
      aclk_en = ~aclk_en;
      -> drive_ev;
    end
  end

  task automatic next();
    @(drive_ev);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(drive_ev);
  endtask

  task automatic aclk_next();
    do @(drive_ev); while (!edge_is_aclk);
  endtask

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test);
      $display("BENCH FAIL");
      $finish;
    end

    redir_taken  = ftq_redir_valid === 1'b1 && ftq_redir_ready === 1'b1;
    fill_taken   = fill_valid === 1'b1 && fill_ready === 1'b1;
    edge_is_aclk = aclk_en;
    aw_taken     = aclk_en && ctl_aresetn && ctl_awvalid && ctl_awready === 1'b1;
    w_taken      = aclk_en && ctl_aresetn && ctl_wvalid && ctl_wready === 1'b1;
    b_taken      = aclk_en && ctl_aresetn && ctl_bvalid === 1'b1 && ctl_bready;
    ar_taken     = aclk_en && ctl_aresetn && ctl_arvalid && ctl_arready === 1'b1;
    r_taken      = aclk_en && ctl_aresetn && ctl_rvalid === 1'b1 && ctl_rready;
    axi_transfers += int'(aw_taken) + int'(w_taken) + int'(b_taken) + int'(ar_taken) + int'(r_taken);
    seen_bresp   = ctl_bresp;
    seen_rresp   = ctl_rresp;
    seen_rdata   = ctl_rdata;

    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d redir %b%b t%0d %h | pred %b%b t%0d hit %b start %h len %0d exit %0d next %h | fill %b%b | ret %b",
               cycle, ftq_redir_valid, ftq_redir_ready, ftq_redir_tid, ftq_redir_addr, ftq_pred_valid, ftq_pred_ready,
               ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit, ftq_pred_next, fill_valid,
               fill_ready, ret_valid);
    if (checks_on) begin
      check_ready_registers();
      check_axi_outputs();
      check_reset_window();
      check_held_prediction();
      check_reset_ports();
      check_kept_offer();
      check_port_busy();
      check_offer();
      if (ftq_pred_valid && ftq_pred_ready[ftq_pred_tid]) check_prediction();
      if (fill_taken) take_fill();
      take_retire();
      if (redir_taken) take_redirect();
      if (!in_reset) model.commit_before(cycle - commit_lag);
    end
    for (int t = 0; t < 2; t++) if (ftq_pred_ready[t] !== 1'b1) ready_since[t] = cycle + 1;

    redir_prev_taken = redir_taken;
    redir_prev_tid   = ftq_redir_tid;
  end

  // fill_ready and ftq_redir_ready are registers gated by the rst_n pin: they hold from just
  // after an edge to the next edge, although the bench moves fill_valid and the redirect in
  // between, unless rst_n moves too.
  function automatic void check_ready_registers();
    if (!mid_valid || rst_n !== mid_rst_n) return;
    if (fill_ready !== mid_fill_ready) fail("fill_ready changed within a cycle");
    if (ftq_redir_ready !== mid_redir_ready) fail("ftq_redir_ready changed within a cycle");
  endfunction

  // The block's aclk must rise with the master's: its outputs change only after aclk edges.
  function automatic void check_axi_outputs();
    bit [38:0] now;
    now = {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid,
           ctl_bvalid ? ctl_bresp : 2'b00, ctl_rvalid ? {ctl_rresp, ctl_rdata} : 34'd0};
    if (!ctl_aresetn) ctl_quiet = 3;
    else if (ctl_quiet > 0) ctl_quiet--;
    if (!prev_edge_aclk && (axi_strict || ctl_quiet == 0) && now !== prev_ctl)
      fail($sformatf("AXI4-Lite outputs changed after a clk edge that is no aclk edge (%h to %h)", prev_ctl, now));
    prev_ctl       = now;
    prev_edge_aclk = aclk_en;

    // Every aclk edge that samples ctl_aresetn low clears the outputs, and the first edge
    // that samples it high sets the readies again.
    if (axi_strict && aclk_sampled_low && {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid} !== 5'b0)
      fail($sformatf("AXI4-Lite readies and valids %b after an aclk edge that sampled ctl_aresetn low",
                     {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid}));
    if (axi_strict && aclk_released && {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid} !== 5'b11100)
      fail($sformatf("AXI4-Lite readies and valids %b after the first aclk edge that sampled ctl_aresetn high",
                     {ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid}));
    if (aclk_en) begin
      aclk_released    = aclk_sampled_low && ctl_aresetn;
      aclk_sampled_low = !ctl_aresetn;
    end

    if (aclk_en) begin
      if (!ctl_aresetn) ctl_reset_edges++;
      else ctl_reset_edges = 0;
      if (ctl_reset_edges >= 2 && (ctl_awready || ctl_wready || ctl_arready || ctl_bvalid || ctl_rvalid))
        fail("an AXI4-Lite ready or valid is 1 during ctl_aresetn");
    end
  endfunction

  // From the third edge of rst_n until the sweep ends no port is ready and nothing is offered.
  function automatic void check_reset_window();
    if (!in_reset) return;
    if (!rst_released) begin
      if (cycle >= rst_fall_cycle + 3 && (ftq_redir_ready || fill_ready)) fail("a ready is 1 during rst_n");
      if (cycle >= rst_fall_cycle + 3 && ftq_pred_valid) fail("ftq_pred_valid is 1 during rst_n");
      return;
    end
    if (ftq_pred_valid) fail("ftq_pred_valid is 1 during the sweep");
    if (ftq_redir_ready && redir_rise_cycle < 0) redir_rise_cycle = cycle;
    if (fill_ready && fill_rise_cycle < 0) fill_rise_cycle = cycle;
    if (redir_rise_cycle >= 0 && fill_rise_cycle >= 0) begin
      note($sformatf("ftq_redir_ready %0d and fill_ready %0d cycles after rst_n rose", redir_rise_cycle - rst_rise_cycle,
                     fill_rise_cycle - rst_rise_cycle));
      if (redir_rise_cycle - rst_rise_cycle > 272 || fill_rise_cycle - rst_rise_cycle > 272)
        fail("a port was ready later than 270 cycles after rst_n");
      in_reset = 1'b0;
    end else if (cycle - rst_rise_cycle > 300) begin
      fail("the ports are not ready 300 cycles after rst_n rose");
      in_reset = 1'b0;
    end
  endfunction

  // An offered prediction stays until taken, unless its thread was redirected or the other
  // thread's oldest prediction replaced it after a cycle in which its own ready bit was 0.
  // A redirect of the other thread in that cycle removes the replacement, so the port may
  // then fall idle.
  function automatic void check_held_prediction();
    bit [136:0] now;
    now = {ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit,
           ftq_pred_next, ftq_pred_target};
    if (held_valid && !in_reset && !bist_on && !(redir_prev_taken && redir_prev_tid == held_pred[136])) begin
      if (!ftq_pred_valid) begin
        if (!redir_prev_taken)
          fail($sformatf("an offered prediction of thread %0d was withdrawn without a redirect (last redirect of it taken at %0d, pred_ready %b)",
                         held_pred[136], last_redirect_cycle[held_pred[136]], ftq_pred_ready));
      end else if (ftq_pred_tid != held_pred[136]) offer_switches++;
      else if (now != held_pred) fail($sformatf("an offered prediction of thread %0d changed before it was taken",
                                                held_pred[136]));
    end
    held_valid = ftq_pred_valid && !ftq_pred_ready[ftq_pred_tid];
    held_pred  = now;
  endfunction

  // Both readies are 0 in every cycle with rst_n low at the port, from the first one on, and
  // the prediction port from the third.
  function automatic void check_reset_ports();
    if (rst_n !== 1'b0) return;
    reset_low_cycles++;
    if (ftq_redir_ready !== 1'b0 || fill_ready !== 1'b0)
      fail($sformatf("readies in reset: ftq_redir_ready %b and fill_ready %b in cycle %0d of rst_n low", ftq_redir_ready,
                     fill_ready, cycle - rst_fall_cycle + 1));
    if (redir_taken) fail($sformatf("readies in reset: a redirect was taken in cycle %0d of rst_n low",
                                    cycle - rst_fall_cycle + 1));
    if (fill_taken) fail($sformatf("readies in reset: a line was taken in cycle %0d of rst_n low",
                                   cycle - rst_fall_cycle + 1));
    if (cycle >= rst_fall_cycle + 2 && ftq_pred_valid !== 1'b0)
      fail($sformatf("readies in reset: ftq_pred_valid %b in cycle %0d of rst_n low", ftq_pred_valid,
                     cycle - rst_fall_cycle + 1));
  endfunction

  // A redirect removes the predictions of its own thread only. If it is taken while the other
  // thread's offer waits on the port, that thread is the only one with a prediction in the
  // next cycle, so the same offer must still be there.
  function automatic void check_kept_offer();
    bit [136:0] now;
    now = {ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit,
           ftq_pred_next, ftq_pred_target};
    if (offer_open && offer_redirect && !in_reset && !bist_on) begin
      kept_cases++;
      if (ftq_pred_valid !== 1'b1)
        fail($sformatf("kept offer: the offer of thread %0d at %h fell after a redirect of thread %0d",
                       offer_seen[136], offer_seen[134:93], !offer_seen[136]));
      else if (now != offer_seen)
        fail($sformatf("kept offer: the offer of thread %0d at %h became thread %0d at %h after a redirect of thread %0d",
                       offer_seen[136], offer_seen[134:93], ftq_pred_tid, ftq_pred_start, !offer_seen[136]));
    end
    offer_open     = ftq_pred_valid === 1'b1 && ftq_pred_ready[ftq_pred_tid] !== 1'b1;
    offer_redirect = redir_taken && ftq_redir_tid !== ftq_pred_tid;
    offer_seen     = now;
  endfunction

  // A thread whose offer was not taken still holds that prediction until it is taken or the
  // thread is redirected, so the port offers in every cycle in which such a thread exists.
  function automatic void check_port_busy();
    if (in_reset || bist_on) begin
      holding = '0;
      return;
    end
    if (holding != 2'b00 && ftq_pred_valid !== 1'b1)
      fail($sformatf("no offer while thread %0d holds a prediction that was offered and not taken",
                     holding[0] ? 0 : 1));
    if (ftq_pred_valid === 1'b1) holding[ftq_pred_tid] = ftq_pred_ready[ftq_pred_tid] !== 1'b1;
    if (redir_taken) holding[ftq_redir_tid] = 1'b0;
  endfunction

  // Every offer, taken or not, is the oldest prediction of its thread. After a BIST start a
  // thread offers nothing until it is redirected.
  function automatic void check_offer();
    int t;
    if (ftq_pred_valid !== 1'b1 || in_reset) return;
    t = int'(ftq_pred_tid);
    if (bist_quiet[t]) begin
      fail($sformatf("thread %0d offered a prediction at %h after a BIST start and before its next redirect", t,
                     ftq_pred_start));
      return;
    end
    if (bist_on) return;
    if (thread_stopped[t]) fail($sformatf("thread %0d offered a prediction at %h while stopped", t, ftq_pred_start));
    else if (ftq_pred_start != thread_expect[t])
      fail($sformatf("an offer of thread %0d starts at %h, but its oldest prediction starts at %h", t,
                     ftq_pred_start, thread_expect[t]));
  endfunction

  // A thread whose ready bit stays 1 has its oldest prediction taken within two cycles of the
  // prediction reaching the head of its queue. The head is seen through the lookup rhythm: the
  // first prediction after a redirect of a stopped thread comes a fixed time after the
  // redirect, and each later one four cycles after the one before, or five after a lost slice
  // tie. So the first may come at most three cycles later than the quickest seen in the run,
  // and a later one at most seven cycles after the one before, once the bit has been 1 long
  // enough to drain the queue.
  function automatic void check_service(int t);
    int latency;
    int gap;
    if (in_reset || bist_on) return;
    if (thread_first[t]) begin
      if (!idle_redirect[t] || ready_since[t] > last_redirect_cycle[t]) return;
      latency = int'(cycle - last_redirect_cycle[t]);
      first_latency_count++;
      if (first_latency_min < 0 || latency < first_latency_min) first_latency_min = latency;
      if (latency > first_latency_max) first_latency_max = latency;
      if (latency > first_latency_min + 3)
        fail($sformatf("thread %0d, ready since the redirect, took %0d cycles to its first prediction, the quickest took %0d",
                       t, latency, first_latency_min));
      return;
    end
    if (ready_since[t] + 8 > thread_last[t]) return;
    gap = int'(cycle - thread_last[t]);
    gap_count++;
    if (measure_gaps) begin
      if (gap > gap_max[t]) gap_max[t] = gap;
      gap_samples[t]++;
    end
    if (gap > 7) fail($sformatf("thread %0d waited %0d cycles for a prediction with its ready bit at 1", t, gap));
  endfunction

  function automatic void check_prediction();
    pred_t seen;
    pred_t expected;
    int    t;
    t              = int'(ftq_pred_tid);
    seen.hit       = ftq_pred_hit;
    seen.start     = ftq_pred_start;
    seen.length    = ftq_pred_length;
    seen.exit_type = ftq_pred_exit;
    seen.next      = ftq_pred_next;
    seen.target    = ftq_pred_target;
    if (in_reset) return;

    if (thread_stopped[t]) begin
      fail($sformatf("thread %0d predicted while stopped: %s", t, pred_text(seen)));
    end else if (seen.start != thread_expect[t]) begin
      fail($sformatf("thread %0d prediction starts at %h, expected %h%s", t, seen.start, thread_expect[t],
                     thread_first[t] ? " (the redirect address)" : ""));
    end
    if (!model.agrees(seen.start, seen, expected))
      fail($sformatf("thread %0d prediction differs from the model\n  seen     %s\n  expected %s", t,
                     pred_text(seen), pred_text(expected)));

    check_service(t);
    if (!thread_first[t] && measure_interval && t == 0) begin
      if (int'(cycle - thread_last[t]) > interval_max) interval_max = int'(cycle - thread_last[t]);
      interval_count++;
    end
    if (record_cycles) pred_cycles[t].push_back(cycle);
    if (thread_first[t]) begin
      first_pred[t] = seen;
      first_count[t]++;
    end
    thread_last[t]   = cycle;
    thread_first[t]  = 1'b0;
    thread_expect[t] = seen.next;
    if (stops(seen.exit_type)) thread_stopped[t] = 1'b1;
    last_pred[t] = seen;
    pred_count[t]++;
    if (seen.hit) hit_count++;
    else miss_count++;
  endfunction

  function automatic void take_redirect();
    int t;
    if (in_reset && !rst_released) fail("a redirect was taken during rst_n");
    t = int'(ftq_redir_tid);
    idle_redirect[t]  = thread_stopped[t];
    bist_quiet[t]     = 1'b0;
    thread_expect[t]  = ftq_redir_addr;
    thread_stopped[t] = 1'b0;
    thread_first[t]   = 1'b1;
    last_redirect_cycle[t] = cycle;
    if (first_redirect_cycle < 0) first_redirect_cycle = cycle;
  endfunction

  function automatic void take_fill();
    if (in_reset && !rst_released) begin
      if (cycle >= rst_fall_cycle + 3) fail("a fill was taken during rst_n");
      return;
    end
    if (!model.footprint_known(fill_addr)) fail($sformatf("bench: fill of %h whose footprint is uncertain", fill_addr));
    model.fill(fill_addr, fill_data, cycle);
    fill_cycles.push_back(cycle);
    fill_count++;
    if (first_fill_cycle < 0) first_fill_cycle = cycle;
  endfunction

  // Footprint records count while the core is ready, count as dropped during BIST, and are
  // ignored during reset and the sweep.
  function automatic void take_retire();
    for (int r = 0; r < 2; r++) begin
      addr_t pc;
      pc = ret_pc[42*r +: 42];
      if (!model.is_footprint_record(ret_valid[r], ret_taken[r], ret_type[3*r +: 3])) continue;
      if (ret_unknown_mode) begin
        ret_uncounted++;
        model.forget(pc);
      end else if (in_reset) begin
        continue;
      end else if (ftq_redir_ready) begin
        model.merge(pc);
      end else if (bist_on) begin
        model.drop(pc, 1'b1);
      end
    end
  endfunction

  // DRIVERS
  task automatic redirect(bit tid, addr_t addr);
    int waited;
    while (redir_busy) next();
    redir_busy      = 1'b1;
    ftq_redir_valid = 1'b1;
    ftq_redir_tid   = tid;
    ftq_redir_addr  = addr;
    waited          = 0;
    do begin
      next();
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("redirect of thread %0d to %h not taken", tid, addr));
        break;
      end
    end while (!redir_taken);
    ftq_redir_valid = 1'b0;
    ftq_redir_addr  = {random32()[9:0], random32()};
    redir_busy      = 1'b0;
  endtask

  // Bits 5:0 of the fill address carry noise, since the block ignores them.
  task automatic fill(addr_t line, bit [511:0] data);
    int waited;
    while (fill_busy) next();
    fill_busy  = 1'b1;
    fill_valid = 1'b1;
    fill_addr  = {line[41:6], 6'(random32())};
    fill_data  = data;
    waited     = 0;
    do begin
      next();
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("fill of %h not taken", line));
        break;
      end
    end while (!fill_taken);
    fill_valid = 1'b0;
    fill_addr  = {random32()[9:0], random32()};
    fill_busy  = 1'b0;
  endtask

  task automatic fill_line(addr_t line);
    fill(line, line_data(line));
  endtask

  // Two records a cycle; the type follows the instruction at the address, or conditional
  // where there is no branch.
  task automatic retire_records(addr_t pcs[$], bit taken = 1'b1);
    while (ret_busy) next();
    ret_busy = 1'b1;
    while (pcs.size() > 0) begin
      ret_valid = '0;
      for (int r = 0; r < 2 && pcs.size() > 0; r++) begin
        addr_t    pc;
        bit [2:0] kind;
        pc   = pcs.pop_front();
        kind = exit_at(pc);
        ret_valid[r]           = 1'b1;
        ret_tid[r]             = random32()[0];
        ret_pc[42*r +: 42]     = pc;
        ret_target[42*r +: 42] = {random32()[9:0], random32()};
        ret_type[3*r +: 3]     = kind == EXIT_NONE ? EXIT_COND : kind;
        ret_taken[r]           = taken;
      end
      next();
    end
    ret_valid = '0;
    ret_busy  = 1'b0;
  endtask

  task automatic retire_one(addr_t pc, bit [2:0] kind, bit taken);
    while (ret_busy) next();
    ret_busy            = 1'b1;
    ret_valid           = 2'b01;
    ret_pc[41:0]        = pc;
    ret_type[2:0]       = kind;
    ret_taken[0]        = taken;
    next();
    ret_valid = '0;
    ret_busy  = 1'b0;
  endtask

  task automatic retire_lane(int lane, addr_t pc, bit [2:0] kind, bit taken);
    while (ret_busy) next();
    ret_busy                  = 1'b1;
    ret_valid                 = 2'b00;
    ret_valid[lane]           = 1'b1;
    ret_pc[42*lane +: 42]     = pc;
    ret_type[3*lane +: 3]     = kind;
    ret_taken[lane]           = taken;
    next();
    ret_valid = '0;
    ret_busy  = 1'b0;
  endtask

  // Records go out a few regions at a time, with a pause after each group, so that the
  // merge buffer never runs out of entries.
  task automatic mark(addr_t pcs[$]);
    addr_t group[$];
    addr_t regions[$];
    while (pcs.size() > 0) begin
      addr_t pc;
      bit    known;
      pc    = pcs[0];
      known = 1'b0;
      foreach (regions[i]) if (regions[i] == pc[41:9]) known = 1'b1;
      if (!known && regions.size() == 3) begin
        retire_records(group);
        wait_cycles(24);
        group.delete();
        regions.delete();
      end
      if (!known) regions.push_back(pc[41:9]);
      group.push_back(pcs.pop_front());
    end
    retire_records(group);
    wait_cycles(24);
  endtask

  task automatic mark_line(addr_t line, bit [15:0] slots);
    addr_t pcs[$];
    for (int slot = 0; slot < line_slots; slot++) if (slots[slot]) pcs.push_back(slot_pc(line, slot));
    mark(pcs);
  endtask

  // Marks a line's exits, fills it and waits until it is written.
  task automatic install(addr_t line, bit [511:0] data, bit [15:0] slots);
    image[{line[41:6], 6'd0}] = data;
    mark_line(line, slots);
    fill(line, data);
  endtask

  task automatic settle(int count = 120);
    wait_cycles(count);
    model.commit_all();
  endtask

  // Redirects a thread and returns the first prediction from the new address.
  task automatic probe(bit tid, addr_t addr, output pred_t seen);
    int count_before;
    int waited;
    count_before = first_count[tid];
    redirect(tid, addr);
    waited = 0;
    while (first_count[tid] == count_before) begin
      next();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no prediction of thread %0d after a redirect to %h", tid, addr));
        break;
      end
    end
    seen = first_pred[tid];
  endtask

  task automatic expect_pred(pred_t seen, bit hit, int length, bit [2:0] kind, addr_t next_addr, string what);
    if (seen.hit != hit || int'(seen.length) != length || seen.exit_type != kind || seen.next != next_addr)
      fail($sformatf("%s: %s, expected hit %0d length %0d exit %0d next %h", what, pred_text(seen), hit, length,
                     kind, next_addr));
  endtask

  // Stops a thread on the return at slot 0 of its parking line.
  task automatic park(bit tid, int slice = -1);
    pred_t seen;
    addr_t line;
    line = PARK_BASE + 42'(64 * (slice < 0 ? int'(tid) : slice));
    probe(tid, line, seen);
    expect_pred(seen, 1'b1, 1, EXIT_RETURN, '0, "parking");
    wait_cycles(8);
    if (!thread_stopped[tid]) fail($sformatf("thread %0d did not stop on its parking line", tid));
  endtask

  task automatic install_parking();
    for (int s = 0; s < 4; s++) begin
      bit [511:0] data;
      addr_t      line;
      line = PARK_BASE + 42'(64 * s);
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(5, 5, slot);
      data[31:0] = op_return();
      image[line] = data;
    end
    mark({slot_pc(PARK_BASE, 0), slot_pc(PARK_BASE + 64, 0), slot_pc(PARK_BASE + 128, 0),
          slot_pc(PARK_BASE + 192, 0)});
    for (int s = 0; s < 4; s++) fill_line(PARK_BASE + 42'(64 * s));
    settle(60);
  endtask

  // AXI4-LITE MASTER
  // The master runs on aclk edges only: it samples at an aclk edge and drives a tenth of a
  // clk period after it.
  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [2:0] resp,
                           input int order = 0, input int hold_b = 0);
    bit addr_done;
    bit data_done;
    int waited;
    while (axi_w_busy) next();
    axi_w_busy = 1'b1;
    resp       = LOST;
    aclk_next();
    if (order != 2) begin
      ctl_awvalid = 1'b1;
      ctl_awaddr  = addr;
    end
    if (order != 1) begin
      ctl_wvalid = 1'b1;
      ctl_wdata  = data;
      ctl_wstrb  = strb;
    end
    addr_done = 1'b0;
    data_done = 1'b0;
    waited    = 0;
    while (!(addr_done && data_done)) begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_write();
        return;
      end
      if (ctl_awvalid && aw_taken) begin
        addr_done   = 1'b1;
        ctl_awvalid = 1'b0;
      end
      if (ctl_wvalid && w_taken) begin
        data_done  = 1'b1;
        ctl_wvalid = 1'b0;
      end
      if (order == 1 && addr_done && !data_done && !ctl_wvalid) begin
        ctl_wvalid = 1'b1;
        ctl_wdata  = data;
        ctl_wstrb  = strb;
      end
      if (order == 2 && data_done && !addr_done && !ctl_awvalid) begin
        ctl_awvalid = 1'b1;
        ctl_awaddr  = addr;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write of %h not taken", addr));
        axi_abort_write();
        return;
      end
    end
    repeat (hold_b) begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_write();
        return;
      end
      if (ctl_bvalid !== 1'b1) fail("bvalid fell before bready");
    end
    ctl_bready = 1'b1;
    do begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_write();
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write of %h got no response", addr));
        break;
      end
    end while (!b_taken);
    resp       = {1'b0, seen_bresp};
    ctl_bready = 1'b0;
    axi_w_busy = 1'b0;
  endtask

  task automatic axi_abort_write();
    ctl_awvalid = 1'b0;
    ctl_wvalid  = 1'b0;
    ctl_bready  = 1'b0;
    axi_w_busy  = 1'b0;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [2:0] resp, input int hold_r = 0,
                          input bit now = 1'b0);
    int waited;
    while (axi_r_busy) next();
    axi_r_busy  = 1'b1;
    resp        = LOST;
    data        = '0;
    if (!now) aclk_next();
    ctl_arvalid = 1'b1;
    ctl_araddr  = addr;
    waited      = 0;
    do begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_read();
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h not taken", addr));
        axi_abort_read();
        return;
      end
    end while (!ar_taken);
    ctl_arvalid = 1'b0;
    repeat (hold_r) begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_read();
        return;
      end
    end
    ctl_rready = 1'b1;
    do begin
      aclk_next();
      if (!ctl_aresetn) begin
        axi_abort_read();
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h got no response", addr));
        break;
      end
    end while (!r_taken);
    data       = seen_rdata;
    resp       = {1'b0, seen_rresp};
    ctl_rready = 1'b0;
    axi_r_busy = 1'b0;
  endtask

  task automatic axi_abort_read();
    ctl_arvalid = 1'b0;
    ctl_rready  = 1'b0;
    axi_r_busy  = 1'b0;
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] value, bit [2:0] resp_expected = OKAY, bit [31:0] care = '1,
                             bit now = 1'b0);
    bit [31:0] data;
    bit [2:0]  resp;
    axi_read(addr, data, resp, 0, now);
    if (resp !== resp_expected || (data & care) !== (value & care))
      fail($sformatf("read of %h gave %h resp %0d, expected %h resp %0d", addr, data, resp, value & care,
                     resp_expected));
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit [2:0] resp_expected);
    bit [2:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== resp_expected)
      fail($sformatf("write of %h to %h gave resp %0d, expected %0d", data, addr, resp, resp_expected));
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    bit [2:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic check_counters(string where);
    bit [31:0] merged;
    bit [31:0] dropped;
    read_reg(REG_MERGED, merged);
    read_reg(REG_DROPPED, dropped);
    if (merged != model.merged || dropped != model.dropped)
      fail($sformatf("%s: RET_MERGED %0d RET_DROPPED %0d, expected %0d and %0d", where, merged, dropped,
                     model.merged, model.dropped));
  endtask

  // Reads every word offset of the first 320 bytes and the last 16, and compares each with the
  // register map. During rst_n the core registers answer SLVERR and the others as usual.
  task automatic check_register_map(bit during_reset);
    bit [11:0] offsets[$];
    for (int offset = 0; offset < 'h140; offset += 4) offsets.push_back(12'(offset));
    for (int offset = 'hff0; offset < 'h1000; offset += 4) offsets.push_back(12'(offset));
    foreach (offsets[i]) begin
      bit [11:0] addr;
      bit [31:0] value;
      bit [2:0]  resp;
      bit        core_state;
      addr       = offsets[i];
      value      = '0;
      resp       = OKAY;
      core_state = 1'b1;
      case (addr)
        REG_ID: begin
          value      = ID_VALUE;
          core_state = 1'b0;
        end
        REG_CONFIG: begin
          value      = {13'd0, 3'd4, 3'd0, 5'(LINE_STREAMS), 3'd0, 5'(WAYS)};
          core_state = 1'b0;
        end
        REG_STATUS: begin
          value      = during_reset ? 32'h0 : 32'h1;
          core_state = 1'b0;
        end
        REG_BIST_CTRL, REG_BIST_CYCLES, REG_FAIL_S0, REG_FAIL_S0 + 12'h4, REG_FAIL_S0 + 12'h8,
        REG_FAIL_S0 + 12'hc, REG_FAIL_PF: value = '0;
        REG_MERGED:  value = model.merged;
        REG_DROPPED: value = model.dropped;
        default: begin
          resp       = DECERR;
          core_state = 1'b0;
        end
      endcase
      if (during_reset && core_state) begin
        value = '0;
        resp  = SLVERR;
      end
      read_expect(addr | 12'(below(4)), value, resp);
    end
  endtask

  // RESETS
  task automatic core_reset_start();
    in_reset         = 1'b1;
    rst_released     = 1'b0;
    rst_fall_cycle   = cycle + 1;
    redir_rise_cycle = -1;
    fill_rise_cycle  = -1;
    rst_n            = 1'b0;
  endtask

  task automatic core_reset_end();
    rst_n                = 1'b1;
    rst_released         = 1'b1;
    rst_rise_cycle       = cycle + 1;
    first_redirect_cycle = -1;
    first_fill_cycle     = -1;
    model.clear_tables();
    model.reset_counters();
    bist_on = 1'b0;
    for (int t = 0; t < 2; t++) begin
      thread_stopped[t] = 1'b1;
      thread_first[t]   = 1'b1;
    end
  endtask

  task automatic core_reset(int length = 4);
    core_reset_start();
    wait_cycles(length);
    core_reset_end();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (in_reset) begin
      next();
      if (++waited > 400) begin
        fail("the block did not become ready after reset");
        in_reset = 1'b0;
      end
    end
  endtask

  // Aligned, the reset falls and rises just after aclk edges; otherwise it falls in the
  // current clk cycle. Either way it is low at exactly aclk_cycles aclk edges.
  task automatic axi_reset(int aclk_cycles = 2, bit aligned = 1'b1);
    if (aligned) aclk_next();
    ctl_aresetn = 1'b0;
    axi_abort_write();
    axi_abort_read();
    if (aligned) repeat (aclk_cycles) aclk_next();
    else wait_cycles(2 * aclk_cycles);
    ctl_aresetn = 1'b1;
  endtask

  // BIST
  task automatic bist_run(bit [31:0] fail_expected [5], output int cycles);
    bit [31:0] status;
    bit [31:0] value;
    bit [2:0]  resp;
    bit        seen_running;
    int        polls;
    bist_on = 1'b1;
    axi_write(REG_BIST_CTRL, 32'h1, 4'hf, resp);
    if (resp !== OKAY) fail($sformatf("BIST start answered %0d", resp));
    bist_quiet = '{1'b1, 1'b1};
    wait_cycles(4);
    for (int t = 0; t < 2; t++) thread_stopped[t] = 1'b1;
    seen_running = 1'b0;
    polls        = 0;
    do begin
      read_reg(REG_STATUS, status);
      if (status[1]) seen_running = 1'b1;
      if (status[1] && status[2]) fail("STATUS shows bist_running and bist_done together");
      if (status[1] && (ftq_redir_ready || fill_ready)) fail("a port is ready while BIST runs");
      wait_cycles(80);
      if (++polls > 200) begin
        fail("BIST did not finish");
        break;
      end
    end while (!status[2]);
    if (!seen_running) fail("STATUS never showed bist_running");
    model.clear_tables();
    bist_on = 1'b0;
    read_reg(REG_BIST_CYCLES, value);
    cycles = int'(value);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles < BIST_OPERATIONS || cycles > BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, outside %0d to %0d", cycles, BIST_OPERATIONS, BIST_LIMIT));
    for (int r = 0; r < 5; r++) begin
      read_reg(r < 4 ? REG_FAIL_S0 + 12'(4 * r) : REG_FAIL_PF, value);
      if (value !== fail_expected[r])
        fail($sformatf("BIST fail register %0d reads %h, expected %h", r, value, fail_expected[r]));
    end
    read_reg(REG_STATUS, status);
    if (status !== {28'h0, fail_expected[0] == 0 && fail_expected[1] == 0 && fail_expected[2] == 0 &&
                    fail_expected[3] == 0 && fail_expected[4] == 0, 3'b101})
      fail($sformatf("STATUS after BIST reads %h", status));
    wait_cycles(4);
    if (!ftq_redir_ready || !fill_ready) fail("ports not ready again after BIST");
  endtask

  // PREDICTION READY
  // In random mode thread 0 drops its bit in single cycles, and thread 1 in runs of one
  // to eight cycles, so that an offer of either thread is often passed over.
  initial begin
    @(drive_ev);
    forever begin
      for (int t = 0; t < 2; t++)
        case (pred_ready_mode[t])
          0: ftq_pred_ready[t] = 1'b1;
          1: begin
            if (t == 0) begin
              ftq_pred_ready[t] = below(10) != 0;
            end else begin
              if (ready_low_left[t] > 0) ready_low_left[t]--;
              else if (below(12) == 0) ready_low_left[t] = 1 + below(8);
              ftq_pred_ready[t] = ready_low_left[t] == 0;
            end
          end
          default: ftq_pred_ready[t] = 1'b0;
        endcase
      next();
    end
  end

  // TRAFFIC
  // Threads wander over the code area with random redirects, and restart soon after a stop.
  task automatic thread_traffic(bit tid, int mean_gap);
    int since;
    since = 0;
    while (traffic_on) begin
      next();
      since++;
      if (thread_stopped[tid] && since > 3 + below(8) || since > mean_gap / 2 + below(mean_gap)) begin
        redirect(tid, CODE_BASE + 42'(4 * below(CODE_LINES * 16)));
        if (below(8) == 0) redirect(tid, CODE_BASE + 42'(4 * below(CODE_LINES * 16)));
        since = 0;
      end
    end
  endtask

  // The footprint sets of the code area are split by region parity. In each half period one
  // group takes retire records and the other takes fills, with a pause between, so a fill
  // never meets a write-back of its own footprint set.
  int  fill_group;
  int  retire_group;

  function automatic addr_t group_line(int group);
    int region;
    region = 2 * below(CODE_LINES / 16) + group;
    return CODE_BASE + 42'(512 * region + 64 * below(8));
  endfunction

  task automatic fill_traffic(int gap);
    while (traffic_on) begin
      if (fill_group >= 0) fill_line(group_line(fill_group));
      wait_cycles(1 + below(gap));
    end
  endtask

  task automatic retire_traffic();
    while (traffic_on) begin
      if (retire_group >= 0) begin
        addr_t line;
        addr_t pcs[$];
        line = group_line(retire_group);
        repeat (1 + below(4)) begin
          addr_t pc;
          pc = slot_pc(line, below(16));
          for (int tries = 0; tries < 8 && exit_at(pc) == EXIT_NONE; tries++) pc = slot_pc(line, below(16));
          pcs.push_back(pc);
        end
        retire_records(pcs, below(10) != 0);
      end
      wait_cycles(16 + below(8));
    end
  endtask

  task automatic run_epochs(int epochs, int half);
    for (int e = 0; e < 2 * epochs; e++) begin
      fill_group   = e % 2;
      retire_group = 1 - e % 2;
      wait_cycles(half);
      fill_group   = -1;
      retire_group = -1;
      wait_cycles(64);
    end
  endtask

  // Fills every line of the code area with its exits marked a region at a time.
  task automatic prepare_code(int percent);
    for (int region = 0; region < CODE_LINES / 8; region++) begin
      addr_t pcs[$];
      for (int line = 0; line < 8; line++)
        for (int slot = 0; slot < line_slots; slot++) begin
          addr_t pc;
          pc = CODE_BASE + 42'(512 * region + 64 * line + 4 * slot);
          if (exit_at(pc) != EXIT_NONE && below(100) < percent) pcs.push_back(pc);
        end
      retire_records(pcs);
    end
    wait_cycles(40);
    for (int line = 0; line < CODE_LINES; line++) fill_line(CODE_BASE + 42'(64 * line));
  endtask

  // Marks up to four exits in each burst line, so a burst never needs more than four
  // streams a line.
  task automatic prepare_burst();
    addr_t pcs[$];
    for (int line = 0; line < 32; line++) begin
      int count;
      count = 0;
      for (int slot = 0; slot < line_slots && count < 1 + line % 4; slot++) begin
        addr_t pc;
        pc = BURST_BASE + 42'(64 * line + 4 * slot);
        if (exit_at(pc) != EXIT_NONE) begin
          pcs.push_back(pc);
          count++;
        end
      end
    end
    mark(pcs);
  endtask

  // Offers the first count burst lines back to back; gives the cycles per
  // accepted line.
  task automatic measure_burst(input int count, output real interval);
    longint first;
    int     start;
    start = fill_cycles.size();
    for (int line = 0; line < count; line++) fill_line(BURST_BASE + 42'(64 * line));
    first    = fill_cycles[start];
    interval = real'(fill_cycles[fill_cycles.size() - 1] - first) / real'(count - 1);
  endtask

  // Sixteen lines fit the write queues and slice buffers, so they go at one a
  // cycle; thirty-two are paced by the write queues.
  task automatic check_bursts();
    real interval;
    measure_burst(16, interval);
    $display("FIGURE fill_interval_short %0.2f", interval);
    if (interval > 1.0) fail($sformatf("a 16-line burst over the slices took %0.2f cycles a line", interval));
    settle(200);
    measure_burst(32, interval);
    $display("FIGURE fill_interval_long %0.2f", interval);
    if (interval > 1.5) fail($sformatf("a 32-line burst over the slices took %0.2f cycles a line", interval));
  endtask

  // Looks up every stream start of the given lines, and one address past each start.
  task automatic probe_lines(addr_t lines[$]);
    pred_t seen;
    foreach (lines[i]) begin
      addr_t starts[$];
      model.stream_starts(lines[i], starts);
      foreach (starts[j]) begin
        probe(bit'(j % 2), starts[j], seen);
        if (!seen.hit) fail($sformatf("no hit at stream start %h", starts[j]));
        if (starts[j][5:2] != 4'hf) probe(bit'(j % 2), starts[j] + 4, seen);
      end
      if (starts.size() == 0) probe(1'b0, lines[i], seen);
    end
    park(1'b0);
    park(1'b1);
  endtask

  // TESTS
  task automatic test_workload();
    addr_t  lines[$];
    install_parking();
    prepare_burst();
    prepare_code(40);
    settle(600);
    note($sformatf("code area filled, %0d valid entries in the model", model.valid_entries()));

    traffic_on      = 1'b1;
    pred_ready_mode = '{1, 1};
    fill_group      = -1;
    retire_group    = -1;
    // Full load for the power figures: both threads, fills and retires
    // together, between these marks.
    $display("FIGURE load_start_ns %0.1f", $realtime);
    fork
      thread_traffic(1'b0, 160);
      thread_traffic(1'b1, 220);
      fill_traffic(10);
      retire_traffic();
      run_epochs(3, 500);
    join_any
    $display("FIGURE load_end_ns %0.1f", $realtime);
    traffic_on = 1'b0;
    wait_cycles(40);

    // One thread alone with the port always ready gives the launch interval.
    park(1'b1);
    pred_ready_mode  = '{0, 0};
    measure_interval = 1'b1;
    interval_max     = 0;
    interval_count   = 0;
    traffic_on       = 1'b1;
    fork
      thread_traffic(1'b0, 200);
    join_none
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_cycles(20);
    measure_interval = 1'b0;
    $display("FIGURE lookup_interval %0d", interval_max);
    note($sformatf("%0d launch intervals measured", interval_count));
    if (interval_count < 50 || interval_max != 4) fail($sformatf("lookup interval %0d over %0d launches, expected 4",
                                                                interval_max, interval_count));

    park(1'b0);
    park(1'b1);
    settle(200);
    check_bursts();
    settle(200);
    for (int line = 0; line < 32; line++) lines.push_back(BURST_BASE + 42'(64 * line));
    probe_lines(lines);
    settle(40);
    check_counters("workload");
    note($sformatf("%0d predictions, %0d hits, %0d fills", pred_count[0] + pred_count[1], hit_count, fill_count));
    if (hit_count < 500 || miss_count < 100) fail("too few hits or misses for a meaningful workload");
  endtask

  task automatic test_idle();
    install_parking();
    prepare_code(40);
    settle(400);
    traffic_on      = 1'b1;
    pred_ready_mode = '{1, 1};
    fork
      thread_traffic(1'b0, 100);
      thread_traffic(1'b1, 100);
    join_none
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_cycles(20);
    park(1'b0);
    park(1'b1);
    wait_cycles(100);
    btb_fault_pkg::arm_watch("u_slice", -1, 64);
    btb_fault_pkg::arm_watch("u_prefill", -1, 32);
    btb_fault_pkg::arm_watch("u_prefill", -1, 128);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int i = 0; i < 3000; i++) begin
      next();
      if (ftq_pred_valid) fail("a prediction while both threads are stopped");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // No SRAM is enabled while every partition is idle
    foreach (btb_fault_pkg::faults[k])
      if (btb_fault_pkg::faults[k].accesses != 0)
        fail($sformatf("%0d accesses to the %0d-bit SRAMs of %s while idle", btb_fault_pkg::faults[k].accesses,
                       btb_fault_pkg::faults[k].width, btb_fault_pkg::faults[k].scope));

    // Nor clocked: a root gate left open changes no port, only the idle power.
    foreach (btb_fault_pkg::faults[k])
      if (btb_fault_pkg::faults[k].edges != 0)
        fail($sformatf("%0d clock edges at the %0d-bit SRAMs of %s while idle", btb_fault_pkg::faults[k].edges,
                       btb_fault_pkg::faults[k].width, btb_fault_pkg::faults[k].scope));
    btb_fault_pkg::disarm();
    check_counters("idle");
  endtask

  task automatic test_bist();
    bit [31:0] clean [5];
    bit [31:0] value;
    bit [2:0]  resp;
    pred_t     seen;
    int        cycles;
    addr_t     lines[$];
    addr_t     pcs[$];
    addr_t     loop_lines [2];
    addr_t     queued [12];
    bit [15:0] exits [12];
    int        count;
    clean = '{default: 0};

    install_parking();
    for (int line = 0; line < 16; line++) lines.push_back(CODE_BASE + 42'(64 * line));
    foreach (lines[i]) for (int slot = 0; slot < line_slots; slot++)
      if (exit_at(slot_pc(lines[i], slot)) != EXIT_NONE) pcs.push_back(slot_pc(lines[i], slot));
    mark(pcs);
    foreach (lines[i]) fill_line(lines[i]);
    settle(200);
    if (model.valid_entries() < 20) fail("bench: too few entries before BIST");
    probe_lines(lines);

    // Clean run
    read_expect(REG_BIST_CTRL, 32'h0);
    bist_run(clean, cycles);
    write_expect(REG_BIST_CTRL, 32'h1, 4'he, OKAY);
    wait_cycles(20);
    read_expect(REG_STATUS, 32'h5, OKAY, 32'h6);
    lines.push_back(PARK_BASE);
    foreach (lines[i]) begin
      probe(1'b0, lines[i], seen);
      if (seen.hit) fail($sformatf("lookup of %h hit after BIST", lines[i]));
    end
    fill_line(lines[0]);
    settle(60);
    probe(1'b1, lines[0], seen);
    if (seen.hit) fail("a refill after BIST found footprint left from before");

    // Faults
    // Two runs with faults in complementary sets of macros show every fail bit set once and
    // clear once. The sets differ in every slice and are no rotation, reflection or 16-bit
    // spaced packing of one another, so a fail bit read from the wrong macro shows.
    bist_map_run('{12'h1d3, 12'h5c8, 12'h63a, 12'hb21}, 8'h2d, 0);
    bist_map_run('{12'he2c, 12'ha37, 12'h9c5, 12'h4de}, 8'hd2, 1);
    for (int s = 0; s < 4; s++) begin
      probe(bit'(s % 2), CODE_BASE + 42'(64 * s + 8), seen);
      if (seen.hit) fail("a lookup hit after a BIST run with a fault");
    end
    install_parking();
    park(1'b0);
    park(1'b1);

    // BIST during traffic
    // Thread 0 is sent round two lines just before the start, and twelve lines of slice 2 with
    // four streams each are taken at once, so the start meets predictions and a full write
    // queue that drains for some cycles after the prefill is idle. No thread may offer from the start until its next redirect, and none of the
    // queued lines may be written after the test.
    for (int l = 0; l < 2; l++) begin
      bit [511:0] data;
      loop_lines[l] = TEST_BASE + 42'h1000 + 42'(64 * l);
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(8, 8, slot);
      data[32*5 +: 32] = op_jal(slot_pc(loop_lines[l], 5), TEST_BASE + 42'h1000 + 42'(64 * (1 - l) + 4 * l), 0);
      image[loop_lines[l]] = data;
      pcs.push_back(slot_pc(loop_lines[l], 5));
    end
    for (int k = 0; k < 12; k++) begin
      queued[k] = TEST_BASE + 42'h80 + 42'(256 * k);
      exits[k]  = random_exits(4);
      image[queued[k]] = exit_line(queued[k], exits[k], 16'(random32()));
      for (int slot = 0; slot < line_slots; slot++) if (exits[k][slot]) pcs.push_back(slot_pc(queued[k], slot));
    end
    install_parking();
    mark(pcs);
    foreach (lines[i]) if (lines[i] != PARK_BASE) fill_line(lines[i]);
    foreach (loop_lines[l]) fill_line(loop_lines[l]);
    settle(200);
    traffic_on      = 1'b1;
    pred_ready_mode = '{1, 1};
    fork
      thread_traffic(1'b0, 80);
      thread_traffic(1'b1, 80);
      fill_traffic(6);
    join_none
    fill_group = 0;
    wait_cycles(300);

    // Stop offering redirects and fills just before the start, so none waits out the run,
    // but leave lookups in flight and lines in the prefill.
    traffic_on = 1'b0;
    fill_group = -1;
    while (redir_busy || fill_busy) next();
    redirect(1'b0, loop_lines[0]);
    count = pred_count[0];
    wait_cycles(30);
    if (pred_count[0] < count + 4) fail("thread 0 is not predicting before the BIST start");
    fill_line(CODE_BASE + 42'h400);
    fill_line(CODE_BASE + 42'h440);
    foreach (queued[k]) fill_line(queued[k]);
    bist_on = 1'b1;
    axi_write(REG_BIST_CTRL, 32'h1, 4'h1, resp);
    bist_quiet = '{1'b1, 1'b1};
    if (resp !== OKAY) fail("BIST start during traffic refused");
    wait_cycles(4);
    for (int t = 0; t < 2; t++) thread_stopped[t] = 1'b1;
    read_expect(REG_STATUS, 32'h2, OKAY, 32'h6);
    write_expect(REG_BIST_CTRL, 32'h1, 4'hf, SLVERR);
    pcs.delete();
    for (int i = 0; i < 10; i++) pcs.push_back(CODE_BASE + 42'(64 * i + 4));
    retire_records(pcs);
    retire_records(pcs, 1'b0);
    do begin
      read_reg(REG_STATUS, value);
      wait_cycles(50);
    end while (!value[2]);
    model.clear_tables();
    bist_on = 1'b0;
    read_expect(REG_STATUS, 32'hd);
    for (int r = 0; r < 5; r++) read_expect(r < 4 ? REG_FAIL_S0 + 12'(4 * r) : REG_FAIL_PF, 32'h0);
    read_reg(REG_BIST_CYCLES, value);
    $display("FIGURE bist_cycles %0d", value);
    if (value < BIST_OPERATIONS || value > BIST_LIMIT) fail($sformatf("BIST during traffic took %0d cycles", value));
    check_counters("records during BIST");
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      probe(bit'(i % 2), CODE_BASE + 42'(64 * i), seen);
      if (seen.hit) fail("a lookup hit after BIST during traffic");
    end
    for (int k = 0; k < 12; k++)
      for (int slot = 0; slot < line_slots; slot++)
        if (stream_starts_of(exits[k])[slot]) begin
          probe(bit'(slot % 2), slot_pc(queued[k], slot), seen);
          if (seen.hit) fail($sformatf("line %h, queued at the BIST start, hit at slot %0d after BIST", queued[k], slot));
        end
    foreach (loop_lines[l]) begin
      probe(1'b1, loop_lines[l], seen);
      if (seen.hit) fail($sformatf("loop line %h hit after BIST", loop_lines[l]));
    end
    install_parking();
    park(1'b0);
    park(1'b1);
    settle(40);
  endtask

  // Arms one fault in every macro of the given masks and runs BIST. The faults take turns
  // between stuck bits and shorts of two bits that differ in one background alone, so each
  // background pass is the only one to see some of them.
  task automatic bist_map_run(bit [11:0] slice_masks [4], bit [7:0] prefill_mask, int variant);
    bit [31:0] expected [5];
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        int kind;
        int first;
        if (!slice_masks[s][w]) continue;
        kind  = (5 * s + w + variant) % 4;
        first = (7 * w + 3 * s + variant) % 64;
        case (kind)
          0: btb_fault_pkg::arm($sformatf("u_slice%0d", s), w, 64, first, 1'b1);
          1: btb_fault_pkg::arm($sformatf("u_slice%0d", s), w, 64, first, 1'b0);
          default: btb_fault_pkg::arm_short($sformatf("u_slice%0d", s), w, 64, first, first ^ (1 << ((w + s) % 6)),
                                            bit'(w % 2), bit'(kind == 3));
        endcase
      end
      expected[s] = 32'(slice_masks[s]) & ((32'h1 << WAYS) - 1);
    end
    for (int w = 0; w < 4; w++) begin
      int first;
      first = (37 * w + 11 * variant) % 64;
      if (prefill_mask[w]) begin
        if ((w + variant) % 2) btb_fault_pkg::arm_short("u_prefill", w, 128, first, first + 64, bit'(w / 2), bit'(variant));
        else btb_fault_pkg::arm("u_prefill", w, 128, 2 * first + 1, bit'(w / 2));
      end
      first = (5 * w + 3 * variant) % 32;
      if (prefill_mask[4 + w]) begin
        if ((w + variant) % 2) btb_fault_pkg::arm("u_prefill", w, 32, first, bit'(w % 2));
        else btb_fault_pkg::arm_short("u_prefill", w, 32, first, first ^ (1 << ((w + variant) % 5)), bit'(variant),
                                      bit'(w / 2));
      end
    end
    expected[4] = 32'(prefill_mask);
    bist_faults(expected);
  endtask

  // Runs BIST with the armed faults, then disarms them.
  task automatic bist_faults(bit [31:0] fail_expected [5]);
    int cycles;
    bist_run(fail_expected, cycles);
    foreach (btb_fault_pkg::faults[k]) begin
      btb_fault_pkg::fault_t fault;
      string                 kind;
      fault = btb_fault_pkg::faults[k];
      kind = $sformatf("bit %0d stuck at %0d", fault.bit_index, fault.stuck);
      if (fault.bridged) begin
        kind = $sformatf("bits %0d and %0d shorted", fault.bit_index, fault.other_bit);
        if (fault.wired_or) kind = {kind, " as OR"};
        else kind = {kind, " as AND"};
        if (fault.on_write) kind = {kind, " on write"};
        else kind = {kind, " on read"};
      end
      note($sformatf("%s in %s changed %0d words", kind, fault.matched, fault.corrupted));
      if (fault.corrupted == 0) fail($sformatf("bench: the fault in %s %0d changed no word", fault.scope, fault.index));
    end
    btb_fault_pkg::disarm();
  endtask

  // Accesses in the first and last aclk cycle of ctl_aresetn low are no transfers, nor are
  // responses shown in the first, and a BIST start offered then starts nothing. Accesses
  // offered in the first cycle after the reset are taken at once. With mid set the reset
  // falls and rises one clk cycle into an aclk cycle.
  task automatic axi_offer(bit [11:0] write_addr, bit [31:0] data, bit [11:0] read_addr);
    ctl_awvalid = 1'b1;
    ctl_awaddr  = write_addr;
    ctl_wvalid  = 1'b1;
    ctl_wdata   = data;
    ctl_wstrb   = 4'hf;
    ctl_arvalid = 1'b1;
    ctl_araddr  = read_addr;
  endtask

  task automatic axi_quiet();
    ctl_awvalid = 1'b0;
    ctl_wvalid  = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_bready  = 1'b0;
    ctl_rready  = 1'b0;
  endtask

  task automatic check_axi_reset_edges(bit mid);
    bit [31:0] status;
    bit [31:0] data;
    int        transfers;
    int        waited;
    bit [2:0]  taken;
    read_reg(REG_STATUS, status);
    while (axi_w_busy || axi_r_busy) next();
    axi_w_busy = 1'b1;
    axi_r_busy = 1'b1;

    // Responses left waiting
    aclk_next();
    axi_offer(REG_ID, 32'h0, REG_ID);
    taken  = '0;
    waited = 0;
    while (taken != 3'b111 && waited < 20) begin
      aclk_next();
      waited++;
      if (aw_taken) begin
        taken[0]    = 1'b1;
        ctl_awvalid = 1'b0;
      end
      if (w_taken) begin
        taken[1]   = 1'b1;
        ctl_wvalid = 1'b0;
      end
      if (ar_taken) begin
        taken[2]    = 1'b1;
        ctl_arvalid = 1'b0;
      end
    end
    while (!(ctl_bvalid === 1'b1 && ctl_rvalid === 1'b1) && waited < 20) begin
      aclk_next();
      waited++;
    end
    if (waited >= 20) fail("AXI4-Lite accesses before the reset were not answered");

    // First cycle of the reset: both responses taken and a BIST start and a read offered
    if (mid) next();
    ctl_aresetn = 1'b0;
    ctl_bready  = 1'b1;
    ctl_rready  = 1'b1;
    axi_offer(REG_BIST_CTRL, 32'h1, REG_STATUS);
    transfers = axi_transfers;
    aclk_next();
    axi_quiet();
    aclk_next();

    // Last cycle of the reset
    aclk_next();
    if (mid) next();
    axi_offer(REG_BIST_CTRL, 32'h1, REG_STATUS);
    if (mid) begin
      next();
      axi_quiet();
      next();
      ctl_aresetn = 1'b1;
    end else begin
      aclk_next();
      axi_quiet();
      ctl_aresetn = 1'b1;
    end
    aclk_next();
    if (axi_transfers != transfers)
      fail($sformatf("%0d AXI4-Lite transfers were taken during ctl_aresetn", axi_transfers - transfers));

    // First cycle after: a write and a read are taken at the next aclk edge.
    axi_offer(REG_ID, 32'h0, REG_ID);
    aclk_next();
    if (!(aw_taken && w_taken && ar_taken))
      fail($sformatf("an access offered in the first aclk cycle after ctl_aresetn was not taken at once (%b%b%b)",
                     aw_taken, w_taken, ar_taken));
    if (aw_taken) ctl_awvalid = 1'b0;
    if (w_taken) ctl_wvalid = 1'b0;
    if (ar_taken) ctl_arvalid = 1'b0;
    ctl_bready = 1'b1;
    ctl_rready = 1'b1;
    taken  = '0;
    waited = 0;
    while (taken[1:0] != 2'b11 && waited < 20) begin
      aclk_next();
      waited++;
      if (aw_taken) ctl_awvalid = 1'b0;
      if (w_taken) ctl_wvalid = 1'b0;
      if (ar_taken) ctl_arvalid = 1'b0;
      if (b_taken) begin
        taken[0] = 1'b1;
        ctl_bready = 1'b0;
        if (seen_bresp !== 2'b00) fail($sformatf("write after ctl_aresetn answered %0d", seen_bresp));
      end
      if (r_taken) begin
        taken[1] = 1'b1;
        ctl_rready = 1'b0;
        if (seen_rresp !== 2'b00 || seen_rdata !== ID_VALUE)
          fail($sformatf("read of ID after ctl_aresetn gave %h resp %0d", seen_rdata, seen_rresp));
      end
    end
    if (taken[1:0] != 2'b11) fail("accesses after ctl_aresetn got no response");
    axi_quiet();
    axi_w_busy = 1'b0;
    axi_r_busy = 1'b0;

    // Nothing started
    for (int i = 0; i < 40; i++) begin
      next();
      if (!ftq_redir_ready) fail("a BIST start offered during ctl_aresetn started BIST");
    end
    read_expect(REG_STATUS, status);
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [2:0]  resp;
    bit [31:0] config_expected;
    addr_t     pcs[$];
    int        total;
    bit [31:0] merged;
    bit [31:0] dropped;
    config_expected = {13'd0, 3'd4, 3'd0, 5'(LINE_STREAMS), 3'd0, 5'(WAYS)};
    check_register_map(1'b0);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_ID | 12'h003, ID_VALUE);
    read_expect(REG_CONFIG, config_expected);
    read_expect(REG_STATUS, 32'h1);
    read_expect(REG_BIST_CTRL, 32'h0);
    read_expect(REG_BIST_CYCLES, 32'h0);
    for (int r = 0; r < 4; r++) read_expect(REG_FAIL_S0 + 12'(4 * r), 32'h0);
    read_expect(REG_FAIL_PF, 32'h0);
    read_expect(12'h00c, 32'h0, DECERR);
    read_expect(12'h018, 32'h0, DECERR);
    read_expect(12'h034, 32'h0, DECERR);
    read_expect(12'h048, 32'h0, DECERR);
    read_expect(12'hffc, 32'h0, DECERR);

    // Writes in every order
    for (int order = 0; order < 3; order++) begin
      axi_write(REG_ID, 32'hffff_ffff, 4'hf, resp, order, order);
      if (resp !== OKAY) fail($sformatf("write to ID in order %0d answered %0d", order, resp));
      axi_write(12'h100, 32'h1, 4'hf, resp, order);
      if (resp !== OKAY) fail("write to an unlisted offset did not answer OKAY");
    end
    read_expect(REG_ID, ID_VALUE);
    write_expect(REG_BIST_CTRL, 32'h1, 4'he, OKAY);
    write_expect(REG_BIST_CTRL, 32'h0, 4'hf, OKAY);
    write_expect(REG_BIST_CTRL, 32'h100, 4'hf, OKAY);
    wait_cycles(20);
    read_expect(REG_STATUS, 32'h1);

    // Read held by rready, and a read beside a write
    axi_read(REG_CONFIG, value, resp, 5);
    if (value !== config_expected || resp !== OKAY) fail("read of CONFIG held by rready gave the wrong data");
    fork
      read_expect(REG_ID, ID_VALUE);
      write_expect(REG_CONFIG, 32'h0, 4'hf, OKAY);
    join
    fork
      read_expect(REG_STATUS, 32'h1);
      begin
        axi_write(REG_BIST_CYCLES, 32'h5, 4'hf, resp, 1, 3);
        if (resp !== OKAY) fail("write to BIST_CYCLES did not answer OKAY");
      end
    join

    check_axi_reset_edges(1'b0);
    check_axi_reset_edges(1'b1);

    // Retire counters
    model.reset_counters();
    check_counters("after reset");
    retire_one(TEST_BASE + 4, EXIT_COND, 1'b1);
    retire_one(TEST_BASE + 8, EXIT_NONE, 1'b1);
    retire_one(TEST_BASE + 12, EXIT_JUMP, 1'b0);
    retire_one(TEST_BASE + 16, 3'd6, 1'b1);
    retire_one(TEST_BASE + 20, 3'd7, 1'b1);
    retire_one(TEST_BASE + 24, EXIT_INDIRECT, 1'b1);
    retire_lane(1, TEST_BASE + 28, EXIT_NONE, 1'b1);
    retire_lane(1, TEST_BASE + 32, 3'd6, 1'b1);
    retire_lane(1, TEST_BASE + 36, EXIT_CALL, 1'b0);
    retire_lane(1, TEST_BASE + 40, EXIT_RETURN, 1'b1);
    wait_cycles(30);
    check_counters("single records");

    // Sixteen regions in eight cycles overflow the four merge entries.
    for (int i = 0; i < 16; i++) pcs.push_back(TEST_BASE + 42'(512 * (i + 8)) + 42'(4 * i));
    ret_uncounted    = 0;
    ret_unknown_mode = 1'b1;
    retire_records(pcs);
    ret_unknown_mode = 1'b0;
    wait_cycles(60);
    read_reg(REG_MERGED, merged);
    read_reg(REG_DROPPED, dropped);
    total = int'(merged - model.merged) + int'(dropped - model.dropped);
    note($sformatf("16 records over 16 regions: %0d merged, %0d dropped", merged - model.merged,
                   dropped - model.dropped));
    if (total != 16) fail($sformatf("merged and dropped records add up to %0d, not 16", total));
    if (dropped == model.dropped) fail("no record was dropped with sixteen regions in eight cycles");
    if (int'(merged - model.merged) < 4) fail("fewer than four records were merged");
    model.merged  = merged;
    model.dropped = dropped;

    // BIST start rules
    bist_on = 1'b1;
    write_expect(REG_BIST_CTRL, 32'h1, 4'h1, OKAY);
    wait_cycles(10);
    read_expect(REG_STATUS, 32'h2, OKAY, 32'h6);
    write_expect(REG_BIST_CTRL, 32'h1, 4'hf, SLVERR);
    bist_on = 1'b1;
    do begin
      read_reg(REG_STATUS, value);
      wait_cycles(60);
    end while (!value[2]);
    bist_on = 1'b0;
    model.clear_tables();
    read_expect(REG_STATUS, 32'hd);
    read_expect(REG_BIST_CTRL, 32'h0);
    check_counters("after BIST");

    // Footprint in eight sets before a reset, and the same records again during the sweep:
    // the sweep must clear every set and the records must be ignored.
    pcs.delete();
    for (int i = 0; i < 8; i++) begin
      addr_t      line;
      bit [511:0] data;
      line = TEST_BASE + 42'h2_0000 + 42'(512 * i + 64 * i);
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_jal(slot_pc(line, slot), line, 0);
      image[line] = data;
      pcs.push_back(slot_pc(line, 3 + i));
    end
    mark(pcs);
    check_counters("before the reset");

    // Register map with rst_n held low, then after the sweep
    core_reset_start();
    wait_cycles(8);
    check_register_map(1'b1);
    core_reset_end();
    wait_cycles(20);
    retire_records(pcs);
    wait_ready();
    wait_cycles(4);
    check_register_map(1'b0);
    install_parking();
    foreach (pcs[i]) begin
      pred_t seen;
      fill_line({pcs[i][41:6], 6'd0});
      settle(40);
      probe(1'b0, {pcs[i][41:6], 6'd0}, seen);
      if (seen.hit) fail("a fill after the reset found footprint from before it or from the sweep");
    end
    park(1'b0);
  endtask

  task automatic test_redirects();
    pred_t seen;
    addr_t loop [8];
    addr_t pcs[$];
    install_parking();

    // Eight lines that call one another, so every lookup hits.
    for (int i = 0; i < 8; i++) loop[i] = TEST_BASE + 42'(64 * 5 * i);
    for (int i = 0; i < 8; i++) begin
      bit [511:0] data;
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(7, 7, i);
      data[32*(3 + i) +: 32] = op_jal(slot_pc(loop[i], 3 + i), loop[(i + 1) % 8] + 42'(4 * (i % 3)), i % 2 ? 1 : 0);
      data[32*1 +: 32]       = op_branch(slot_pc(loop[i], 1), loop[(i + 3) % 8] + 8, 1);
      image[loop[i]] = data;
      pcs.push_back(slot_pc(loop[i], 3 + i));
    end
    mark(pcs);
    for (int i = 0; i < 8; i++) fill_line(loop[i]);
    settle(100);

    // Two and three redirects during one lookup, at every phase of the loop.
    redirect(1'b1, loop[4]);
    for (int count = 2; count <= 3; count++)
      for (int gap = 0; gap <= 2; gap++)
        for (int phase = 0; phase <= 4; phase++) begin
          int count_before;
          redirect(1'b0, loop[phase]);
          count_before = pred_count[0];
          while (pred_count[0] < count_before + 2) next();
          wait_cycles(phase);
          for (int r = 0; r < count; r++) begin
            redirect(1'b0, loop[(phase + r + 1) % 8] + 42'(4 * r));
            wait_cycles(gap);
          end
          wait_cycles(12);
          if (first_count[0] == 0) fail("no prediction after redirects");
        end

    // A redirect while the queue is full and the port is held.
    for (int t = 0; t < 2; t++) begin
      redirect(bit'(t), loop[2]);
      redirect(bit'(1 - t), loop[6]);
      pred_ready_mode = '{2, 2};
      wait_cycles(30);
      if (!ftq_pred_valid) fail("no prediction offered while the port is held");

      // The port opens in the cycle where the redirect acts: no old prediction may pass.
      redirect(bit'(t), loop[1] + 8);
      pred_ready_mode = '{0, 0};
      ftq_pred_ready  = 2'b11;
      wait_cycles(20);
      if (first_pred[t].start != loop[1] + 8) fail("the first prediction after a redirect with the port held is wrong");
      pred_ready_mode = '{2, 2};
      wait_cycles(30);
      redirect(bit'(t), loop[5] + 4);
      wait_cycles(3);
      redirect(bit'(t), loop[7]);
      wait_cycles(10);
      pred_ready_mode = '{0, 0};
      wait_cycles(20);
      if (first_pred[t].start != loop[7]) fail("the first prediction after the held redirect is wrong");
    end

    // A redirect in the same cycle as the prediction is taken, and random ready.
    pred_ready_mode = '{1, 1};
    for (int i = 0; i < 60; i++) begin
      redirect(bit'(below(2)), loop[below(8)] + 42'(4 * below(12)));
      wait_cycles(below(9));
    end
    pred_ready_mode = '{0, 0};

    // Both threads in one loop contend for the same slices.
    redirect(1'b0, loop[0]);
    redirect(1'b1, loop[0]);
    wait_cycles(200);
    if (pred_count[0] < 20 || pred_count[1] < 20) fail("a thread starved in contention");
    probe(1'b0, loop[3], seen);
    expect_pred(seen, 1'b1, 4 + 3, i_exit(3), loop[4] + 0, "loop line 3");
    park(1'b0);
    park(1'b1);
    check_stalled_thread(loop);
  endtask

  // One thread's ready bit is held at 0 for 400 cycles while it has predictions. The other
  // thread must launch every fourth cycle all the while, and the held predictions must then
  // leave in order from the redirect address. Every loop line starts a new stream, so a lost
  // or repeated prediction breaks the chain of start addresses.
  task automatic check_stalled_thread(addr_t loop [8]);
    for (int stalled = 0; stalled < 2; stalled++) begin
      int runner;
      int count_stalled;
      int count_runner;
      int switches;
      runner = 1 - stalled;
      pred_ready_mode[stalled] = 2;
      pred_ready_mode[runner]  = 0;
      redirect(bit'(stalled), loop[0]);
      redirect(bit'(runner), loop[4]);
      wait_cycles(40);
      count_stalled = pred_count[stalled];
      count_runner  = pred_count[runner];
      switches      = offer_switches;
      gap_max       = '{0, 0};
      gap_samples   = '{0, 0};
      measure_gaps  = 1'b1;
      wait_cycles(400);
      measure_gaps  = 1'b0;
      note($sformatf("thread %0d held: thread %0d took %0d predictions, largest gap %0d over %0d, %0d offers replaced",
                     stalled, runner, pred_count[runner] - count_runner, gap_max[runner], gap_samples[runner],
                     offer_switches - switches));
      if (pred_count[runner] - count_runner < 95 || gap_samples[runner] < 95 || gap_max[runner] != 4)
        fail($sformatf("with thread %0d held, thread %0d took %0d predictions in 400 cycles, largest gap %0d, expected 4",
                       stalled, runner, pred_count[runner] - count_runner, gap_max[runner]));
      if (pred_count[stalled] != count_stalled) fail($sformatf("thread %0d predicted with its ready bit at 0", stalled));

      // Release: the held thread starts at its redirect address and runs on in order.
      pred_ready_mode[stalled] = 0;
      wait_cycles(100);
      if (pred_count[stalled] - count_stalled < 20)
        fail($sformatf("thread %0d took only %0d predictions after its ready bit rose", stalled,
                       pred_count[stalled] - count_stalled));
      if (first_pred[stalled].start != loop[0])
        fail($sformatf("thread %0d resumed at %h, not at its redirect address %h", stalled,
                       first_pred[stalled].start, loop[0]));
      park(1'b0);
      park(1'b1);
    end
  endtask

  function automatic bit [2:0] i_exit(int i);
    return i % 2 ? EXIT_CALL : EXIT_JUMP;
  endfunction

  // Every exit type, with targets for the given line: a branch in slot 1, returns via x1
  // and x5 in slots 2 and 4, an indirect jump and an indirect call in slots 6 and 8, calls
  // via x1 and x5 in slots 10 and 11, and jumps in slots 13 and 14, the last to its own line.
  function automatic bit [511:0] exit_types_line(addr_t line);
    bit [511:0] data;
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(9, 9, slot);
    data[32*1 +: 32]  = op_branch(slot_pc(line, 1), line + 42'h200, 5);
    data[32*2 +: 32]  = op_jalr(0, 1);
    data[32*4 +: 32]  = op_jalr(0, 5);
    data[32*6 +: 32]  = op_jalr(0, 6);
    data[32*8 +: 32]  = op_jalr(1, 7);
    data[32*10 +: 32] = op_jal(slot_pc(line, 10), line - 42'h800, 1);
    data[32*11 +: 32] = op_jal(slot_pc(line, 11), line + 42'h40, 5);
    data[32*13 +: 32] = op_jal(slot_pc(line, 13), line + 42'h80, 2);
    data[32*14 +: 32] = op_jal(slot_pc(line, 14), line, 0);
    return data;
  endfunction

  task automatic test_exits();
    pred_t      seen;
    bit [511:0] data;
    addr_t      line;
    addr_t      calls_line;
    addr_t      full_line;
    addr_t      last_line;
    install_parking();
    line       = TEST_BASE + 42'h400;
    calls_line = TEST_BASE + 42'h480;
    full_line  = TEST_BASE + 42'h4c0;

    // Returns and indirect jumps behind a branch that is not marked. The calls and jumps
    // of this line are not marked, so the slots after the indirect call miss.
    install(line, exit_types_line(line), 16'h0154);
    settle(60);
    probe(1'b0, line, seen);
    expect_pred(seen, 1'b1, 3, EXIT_RETURN, '0, "return via x1");
    if (seen.target != 0) fail("a return predicted a target");
    wait_cycles(60);
    if (!thread_stopped[0]) fail("a return did not stop the thread");
    probe(1'b0, line + 12, seen);
    expect_pred(seen, 1'b1, 2, EXIT_RETURN, '0, "return via x5");
    wait_cycles(40);
    probe(1'b1, line + 20, seen);
    expect_pred(seen, 1'b1, 2, EXIT_INDIRECT, '0, "indirect jump");
    wait_cycles(40);
    probe(1'b1, line + 28, seen);
    expect_pred(seen, 1'b1, 2, EXIT_INDIRECT, '0, "indirect call");
    wait_cycles(40);
    probe(1'b0, line + 36, seen);
    expect_pred(seen, 1'b0, 7, EXIT_NONE, line + 64, "slot after the indirect call, with exits not marked");

    // Calls and jumps of another line, behind its returns and indirect jumps, which are not
    // marked. Slots 9 and 12 are marked adds.
    install(calls_line, exit_types_line(calls_line), 16'h7e00);
    settle(60);
    probe(1'b1, calls_line, seen);
    expect_pred(seen, 1'b1, 11, EXIT_CALL, calls_line - 42'h800, "call after exits not marked");
    probe(1'b0, calls_line + 36, seen);
    expect_pred(seen, 1'b1, 2, EXIT_CALL, calls_line - 42'h800, "call");
    probe(1'b0, calls_line + 44, seen);
    expect_pred(seen, 1'b1, 1, EXIT_CALL, calls_line + 42'h40, "call via x5");
    probe(1'b0, calls_line + 48, seen);
    expect_pred(seen, 1'b1, 2, EXIT_JUMP, calls_line + 42'h80, "jump after a marked add");
    probe(1'b0, calls_line + 56, seen);
    expect_pred(seen, 1'b1, 1, EXIT_JUMP, calls_line, "jump to its own line");
    probe(1'b0, calls_line + 60, seen);
    expect_pred(seen, 1'b0, 1, EXIT_NONE, calls_line + 64, "slot after the last exit");

    // Seven exits and a marked add: the line keeps the streams that end at its first four
    // exits (the branch, both returns and the call), and every later slot misses.
    install(full_line, exit_types_line(full_line), 16'h6e16);
    settle(60);
    probe(1'b1, full_line, seen);
    expect_pred(seen, 1'b1, 2, EXIT_COND, full_line + 42'h200, "first of seven exits");
    probe(1'b1, full_line + 8, seen);
    expect_pred(seen, 1'b1, 1, EXIT_RETURN, '0, "second of seven exits");
    probe(1'b1, full_line + 12, seen);
    expect_pred(seen, 1'b1, 2, EXIT_RETURN, '0, "third of seven exits");
    probe(1'b1, full_line + 20, seen);
    expect_pred(seen, 1'b1, 6, EXIT_CALL, full_line - 42'h800, "fourth of seven exits");
    for (int slot = 11; slot < line_slots; slot++) begin
      probe(bit'(slot % 2), slot_pc(full_line, slot), seen);
      expect_pred(seen, 1'b0, 16 - slot, EXIT_NONE, full_line + 64, "past the fourth of seven exits");
    end
    park(1'b0);

    // A stream with no exit after it is not written, and a miss falls through.
    data = exit_types_line(line + 64);
    data[32*14 +: 32] = op_addi(1, 1, 1);
    data[32*15 +: 32] = op_addi(1, 1, 1);
    install(line + 64, data, 16'h0000);
    settle(60);
    probe(1'b1, line + 64, seen);
    expect_pred(seen, 1'b0, 16, EXIT_NONE, line + 128, "a line with no marked exit");
    probe(1'b1, line + 64 + 60, seen);
    expect_pred(seen, 1'b0, 1, EXIT_NONE, line + 128, "a miss in the last slot");
    park(1'b1);

    // The last line of the address space wraps to zero, and a target below zero wraps too.
    last_line = '1;
    last_line[5:0] = 6'd0;
    probe(1'b0, last_line + 8, seen);
    expect_pred(seen, 1'b0, 14, EXIT_NONE, '0, "miss in the last line");
    wait_cycles(6);
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(3, 3, 1);
    data[32*3 +: 32] = op_branch(slot_pc('0, 3), '1 - 42'h3f, 0);
    install('0, data, 16'h0008);
    settle(60);
    probe(1'b0, '0, seen);
    expect_pred(seen, 1'b1, 4, EXIT_COND, {40'hff_ffff_fff0, 2'b0}, "branch below address zero");
    park(1'b0);
  endtask

  task automatic test_refill();
    pred_t      seen;
    bit [511:0] data;
    addr_t      line;
    addr_t      alias_line;
    addr_t      lines[$];
    line = TEST_BASE + 42'h1800;
    install_parking();

    // Exit 9, then exit 4 learned: the refill splits the stream.
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_branch(slot_pc(line, slot), line + 42'h800 + 42'(4 * slot), slot % 8);
    for (int slot = 0; slot < line_slots; slot++) if (slot % 8 == 2 || slot % 8 == 3) data[32*slot +: 32] = op_jal(slot_pc(line, slot), line + 42'h40, 0);
    install(line, data, 16'h0200);
    settle(60);
    probe(1'b0, line + 8, seen);
    expect_pred(seen, 1'b1, 8, EXIT_COND, line + 42'h800 + 36, "first fill, exit 9");
    mark_line(line, 16'h0010);
    fill(line, data);
    settle(60);
    probe(1'b0, line + 8, seen);
    expect_pred(seen, 1'b1, 3, EXIT_COND, line + 42'h800 + 16, "refill, exit 4");
    probe(1'b0, line + 24, seen);
    expect_pred(seen, 1'b1, 4, EXIT_COND, line + 42'h800 + 36, "refill, exit 9");

    // The region leaves the footprint, then comes back with exit 12 alone: the refill writes
    // one stream and zeroes the line's other ways.
    for (int region = 1; region <= 4; region++) begin
      addr_t other;
      other = line + 42'(region * 32'h20000);
      mark({slot_pc(other, 0)});
    end
    fill(line, data);
    settle(60);
    probe(1'b1, line + 24, seen);
    expect_pred(seen, 1'b1, 4, EXIT_COND, line + 42'h800 + 36, "a refill without footprint keeps the line");
    mark_line(line, 16'h1000);
    fill(line, data);
    settle(60);
    probe(1'b1, line + 24, seen);
    expect_pred(seen, 1'b1, 7, EXIT_COND, line + 42'h800 + 48, "refill with exit 12 alone");
    probe(1'b1, line, seen);
    expect_pred(seen, 1'b1, 13, EXIT_COND, line + 42'h800 + 48, "line start after the shrink");

    // Sixteen taken branches: the streams that end at the first four are kept, and a lookup
    // later in the line misses.
    line = TEST_BASE + 42'h1840;
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_branch(slot_pc(line, slot), line - 42'h800, 1);
    install(line, data, 16'hffff);
    settle(80);
    for (int slot = 0; slot < line_slots; slot++) begin
      probe(bit'(slot % 2), slot_pc(line, slot), seen);
      if (slot < LINE_STREAMS) expect_pred(seen, 1'b1, 1, EXIT_COND, line - 42'h800, "one of sixteen exits");
      else expect_pred(seen, 1'b0, 16 - slot, EXIT_NONE, line + 64, "past the last stream kept");
    end

    // A line whose tag folds like another's replaces its streams.
    alias_line = line ^ 42'h0000_0401_0000;
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(4, 4, 4);
    data[32*6 +: 32] = op_jal(slot_pc(alias_line, 6), alias_line + 42'h100, 1);
    install(alias_line, data, 16'h0040);
    settle(60);
    probe(1'b0, line + 8, seen);
    expect_pred(seen, 1'b1, 5, EXIT_CALL, alias_line + 42'h100, "folded alias");
    probe(1'b0, line + 40, seen);
    expect_pred(seen, 1'b0, 6, EXIT_NONE, line + 64, "alias left no stream past slot 6");

    // Fill one set with lines of other tags until conf 2 and conf 3 ways are replaced.
    for (int i = 1; i <= 9; i++) begin
      addr_t other;
      bit [15:0] slots;
      other = TEST_BASE + 42'h1800 + 42'(i * 32'h10000);
      for (int slot = 0; slot < line_slots; slot++)
        data[32*slot +: 32] = (slot + i) % 3 == 0 ? op_jal(slot_pc(other, slot), other + 42'h80, 0)
                                                  : op_branch(slot_pc(other, slot), other + 42'h80, 0);
      slots = 16'h0 | (16'h1 << (i % 4)) | (16'h20 << (i % 5)) | (16'h800 << (i % 3));
      install(other, data, slots);
      lines.push_back(other);
    end
    settle(100);
    lines.push_back(TEST_BASE + 42'h1800);
    lines.push_back(alias_line);
    probe_lines(lines);
  endtask

  // Lines of one to four streams, two on average, are offered back to back over the four
  // slices while both threads run round rings of their own at one lookup every four cycles.
  // The rings visit the slices in step and two slices apart, so the threads never tie.
  task automatic check_sustained_burst();
    int         pattern [8] = '{1, 2, 3, 1, 2, 1, 4, 2};
    addr_t      lines[$];
    addr_t      pcs[$];
    addr_t      ring [2][4];
    int         first_fill;
    int         counts [2];
    real        interval;
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 4; s++) ring[t][s] = RING_BASE + 42'(256 * t + 64 * s);
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 4; s++) begin
        bit [511:0] data;
        for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(4, 4, slot);
        data[31:0] = op_jal(ring[t][s], ring[t][(s + 1) % 4], 0);
        image[ring[t][s]] = data;
        pcs.push_back(ring[t][s]);
      end
    for (int i = 0; i < SUSTAIN_LINES; i++) begin
      addr_t     line;
      bit [15:0] exits;
      line  = SUSTAIN_BASE + 42'(64 * i);
      exits = random_exits(pattern[(i + i / 4) % 8]);
      image[line] = exit_line(line, exits, 16'(random32()));
      for (int slot = 0; slot < line_slots; slot++) if (exits[slot]) pcs.push_back(slot_pc(line, slot));
      lines.push_back(line);
    end
    mark(pcs);
    foreach (ring[t, s]) fill_line(ring[t][s]);
    settle(80);

    pred_ready_mode = '{0, 0};
    redirect(1'b0, ring[0][0]);
    redirect(1'b1, ring[1][2]);
    wait_cycles(40);
    gap_max      = '{0, 0};
    gap_samples  = '{0, 0};
    counts       = pred_count;
    measure_gaps = 1'b1;
    first_fill   = fill_cycles.size();
    foreach (lines[i]) fill_line(lines[i]);
    measure_gaps = 1'b0;
    interval = real'(fill_cycles[fill_cycles.size() - 1] - fill_cycles[first_fill]) / real'(SUSTAIN_LINES - 1);
    $display("FIGURE fill_interval %0.2f", interval);
    note($sformatf("sustained burst of %0d lines: %0d and %0d predictions, largest gaps %0d and %0d", SUSTAIN_LINES,
                   pred_count[0] - counts[0], pred_count[1] - counts[1], gap_max[0], gap_max[1]));
    if (interval > 1.0)
      fail($sformatf("a burst of %0d lines with both threads looking up took %0.2f cycles a line", SUSTAIN_LINES,
                     interval));
    for (int t = 0; t < 2; t++)
      if (gap_max[t] != 4 || gap_samples[t] < (SUSTAIN_LINES - 8) / 4)
        fail($sformatf("thread %0d made %0d predictions with a largest gap of %0d during the burst", t,
                       gap_samples[t], gap_max[t]));
    park(1'b0);
    park(1'b1);
    settle(400);
    probe_lines(lines);
  endtask

  // QUEUE ORDER WITHIN A SET
  // Line of one of the given slice's queue sets, 0 to 4; the index sets tag bits 18:16.
  function automatic addr_t queue_line(int slice, int set, int index);
    return QUEUE_BASE + (42'(index) << 16) + 42'(256 * set + 64 * slice);
  endfunction

  // Gives the line an image with the given number of exits and adds their records.
  task automatic queue_image(addr_t line, int count, ref addr_t pcs[$]);
    bit [15:0] exits;
    exits = random_exits(count);
    image[line] = exit_line(line, exits, 16'(random32()));
    for (int slot = 0; slot < line_slots; slot++) if (exits[slot]) pcs.push_back(slot_pc(line, slot));
  endtask

  // Each slice takes its lines back to back. First eight lines of one set, each of whose
  // reads must wait for the write of the line just ahead, which was read in the slot before.
  // Then single-stream lines that alternate between two sets, where a line is read beside
  // the other set's line ahead and must still wait for the write two lines back; one extra
  // line shifts the second half by a slot. Last, into an empty queue, a line of two streams
  // and two single-stream lines of another set: the second of these must still wait while
  // the first waits for its way order and the two-stream line moves to its write. Every
  // pattern meets every queue slot. A read that went early would see the ways of the line
  // ahead as free and write over its streams.
  task automatic check_queue_sets();
    addr_t lines[$];
    addr_t triples[$];
    addr_t pcs[$];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) lines.push_back(queue_line(s, 0, i));
      for (int i = 0; i < 6; i++) begin
        if (i == 3) lines.push_back(queue_line(s, 2, 6));
        lines.push_back(queue_line(s, 1, i));
        lines.push_back(queue_line(s, 2, i));
      end
      for (int k = 0; k < 4; k++) begin
        triples.push_back(queue_line(s, 4, k));
        triples.push_back(queue_line(s, 3, 2 * k));
        triples.push_back(queue_line(s, 3, 2 * k + 1));
      end
    end
    foreach (lines[i]) queue_image(lines[i], lines[i][9:8] == 2'd0 && lines[i][18:16] % 3 == 2 ? 2 : 1, pcs);
    foreach (triples[i]) queue_image(triples[i], i % 3 == 0 ? 2 : 1, pcs);
    mark(pcs);

    foreach (lines[i]) fill_line(lines[i]);
    wait_cycles(60);
    for (int i = 0; i < triples.size(); i += 3) begin
      for (int j = 0; j < 3; j++) fill_line(triples[i + j]);
      wait_cycles(30);
    end
    settle(200);
    probe_lines(lines);
    probe_lines(triples);
  endtask

  task automatic test_burst();
    addr_t      lines[$];
    addr_t      retire_lines[$];
    addr_t      pcs[$];
    pred_t      seen;
    bit [511:0] data;
    addr_t      example;
    int         first_fill;
    install_parking();

    // The example line 401c40 with exits 1, 3, 6 and 9.
    example = 42'h401c40;
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(2, 2, 2);
    data[32*1 +: 32] = op_branch(slot_pc(example, 1), example + 42'h100, 0);
    data[32*3 +: 32] = op_jal(slot_pc(example, 3), example + 42'h200, 0);
    data[32*6 +: 32] = op_jal(slot_pc(example, 6), example + 42'h300, 1);
    data[32*9 +: 32] = op_jalr(0, 1);
    install(example, data, 16'h024a);
    settle(60);
    probe(1'b0, example, seen);
    expect_pred(seen, 1'b1, 2, EXIT_COND, example + 42'h100, "example stream 0");
    probe(1'b0, example + 8, seen);
    expect_pred(seen, 1'b1, 2, EXIT_JUMP, example + 42'h200, "example stream 1");
    probe(1'b0, example + 16, seen);
    expect_pred(seen, 1'b1, 3, EXIT_CALL, example + 42'h300, "example stream 2");
    probe(1'b0, example + 28, seen);
    expect_pred(seen, 1'b1, 3, EXIT_RETURN, '0, "example stream 3");
    probe(1'b0, example + 40, seen);
    expect_pred(seen, 1'b0, 6, EXIT_NONE, example + 64, "example tail");

    // A burst over the slices is taken at one line a cycle.
    check_sustained_burst();
    prepare_burst();
    settle(40);
    check_bursts();
    settle(200);
    for (int line = 0; line < 32; line++) lines.push_back(BURST_BASE + 42'(64 * line));
    probe_lines(lines);

    // Sixteen lines of one slice with eight to twelve marked exits each, four streams kept,
    // stall the fills, while records of three other regions keep the write-back busy.
    lines.delete();
    for (int i = 0; i < 16; i++) lines.push_back(TEST_BASE + 42'h4000 + 42'(256 * i));
    foreach (lines[i]) begin
      for (int slot = 0; slot < line_slots; slot++)
        data[32*slot +: 32] = slot % 4 == 3 ? op_jal(slot_pc(lines[i], slot), lines[(i + 1) % 16], 0)
                                            : op_branch(slot_pc(lines[i], slot), lines[(i + 5) % 16] + 42'(4 * slot), slot % 2 ? 1 : 5);
      image[lines[i]] = data;
      pcs.delete();
      for (int slot = 0; slot < 8 + i % 5; slot++) pcs.push_back(slot_pc(lines[i], (slot * 7 + i) % 16));
      mark(pcs);
    end
    for (int r = 0; r < 3; r++) retire_lines.push_back(TEST_BASE + 42'h6000 + 42'(512 * r));
    first_fill = fill_cycles.size();
    fork
      foreach (lines[i]) fill_line(lines[i]);
      begin
        wait_cycles(3);
        for (int cycle_index = 0; cycle_index < 40; cycle_index++) begin
          pcs.delete();
          pcs.push_back(slot_pc(retire_lines[cycle_index % 3] + 42'(64 * (cycle_index % 8)), cycle_index % 16));
          pcs.push_back(slot_pc(retire_lines[(cycle_index + 1) % 3] + 42'(64 * (cycle_index % 7)), (cycle_index * 5) % 16));
          retire_records(pcs);
        end
      end
    join
    note($sformatf("sixteen lines of one slice taken in %0d cycles",
                   fill_cycles[fill_cycles.size() - 1] - fill_cycles[first_fill]));
    settle(600);
    probe_lines(lines);

    // The write-backs reached the footprint: fill the record regions and look them up.
    for (int r = 0; r < 3; r++)
      for (int line = 0; line < 8; line++) begin
        for (int slot = 0; slot < line_slots; slot++)
          data[32*slot +: 32] = op_branch(slot_pc(retire_lines[r] + 42'(64 * line), slot), retire_lines[r], 0);
        image[retire_lines[r] + 42'(64 * line)] = data;
        fill_line(retire_lines[r] + 42'(64 * line));
      end
    settle(400);
    lines.delete();
    for (int r = 0; r < 3; r++) for (int line = 0; line < 8; line += 3) lines.push_back(retire_lines[r] + 42'(64 * line));
    probe_lines(lines);
    check_write_race();
    check_queue_sets();
    check_counters("burst");
  endtask

  // Both threads run round a ring of four slice 2 lines while 200 lines of slice 2 are
  // offered back to back, so the slice's write queue stays full and every write meets
  // lookups of its own set, in every phase as random redirects move the threads. Each ring line has a version at an alias address with another
  // stream, written in turn, so a lookup may see either. Fillers of other tags with four
  // conditional exits each keep replacing one another, and never the ring's conf 3 ways.
  task automatic check_write_race();
    addr_t     ring [4];
    addr_t     aliases [4];
    addr_t     fillers [$];
    addr_t     lines [$];
    addr_t     pcs [$];
    int        counts [2];
    int        first_fill;
    int        gap;
    int        fill_gap_max;
    real       interval;
    bit        racing;
    bit        hung [2];
    for (int i = 0; i < 4; i++) begin
      ring[i]    = RACE_BASE + 42'(256 * i);
      aliases[i] = ring[i] ^ RACE_ALIAS;
    end
    for (int i = 0; i < 4; i++) begin
      bit [511:0] data;
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(6, 6, slot);
      data[32*(2 + i) +: 32] = op_jal(slot_pc(ring[i], 2 + i), ring[(i + 1) % 4] + 42'(4 * (i % 2)), 0);
      image[ring[i]] = data;
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(6, 6, slot);
      data[32*(4 + i) +: 32] = op_jal(slot_pc(aliases[i], 4 + i), aliases[(i + 1) % 4] + 42'd8, 0);
      image[aliases[i]] = data;
      pcs.push_back(slot_pc(ring[i], 2 + i));
      pcs.push_back(slot_pc(aliases[i], 4 + i));
    end
    for (int i = 0; i < 4; i++)
      for (int j = 1; j <= 4; j++) begin
        addr_t     line;
        bit [15:0] exits;
        line  = ring[i] ^ (42'(j) << 18) ^ (j >= 3 ? 42'h1_0000 : 42'h0);
        exits = random_exits(4);
        image[line] = exit_line(line, exits, '0);
        for (int slot = 0; slot < line_slots; slot++) if (exits[slot]) pcs.push_back(slot_pc(line, slot));
        fillers.push_back(line);
      end
    mark(pcs);
    foreach (ring[i]) fill_line(ring[i]);
    settle(80);

    pred_ready_mode = '{0, 0};
    redirect(1'b0, ring[0]);
    redirect(1'b1, ring[2]);
    wait_cycles(40);
    commit_lag   = 200;
    gap_max      = '{0, 0};
    gap_samples  = '{0, 0};
    measure_gaps = 1'b1;
    counts       = pred_count;
    hung         = '{1'b0, 1'b0};
    first_fill   = fill_cycles.size();
    racing       = 1'b1;
    fork
      begin
        for (int round = 0; round < 10; round++)
          for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) fill_line(fillers[4 * i + (j + round) % 4]);
            fill_line(round % 2 ? aliases[i] : ring[i]);
          end
        racing = 1'b0;
      end
      // Redirects now and then shift the phase of the lookups against the writes.
      while (racing) begin
        wait_cycles(30 + below(40));
        if (racing) redirect(bit'(below(2)), ring[below(4)] + 42'(4 * below(2)));
      end
      // A prediction is due seven cycles after the one before, or after a redirect three
      // cycles later than the quickest first prediction, plus four for a killed lookup.
      while (racing) begin
        int limit;
        next();
        for (int t = 0; t < 2; t++) begin
          limit = thread_first[t] ? int'(last_redirect_cycle[t] - thread_last[t]) + first_latency_min + 7 : 7;
          if (!hung[t] && cycle - thread_last[t] > limit) begin
            fail($sformatf("thread %0d has not predicted for %0d cycles while slice 2 writes", t, cycle - thread_last[t]));
            hung[t] = 1'b1;
          end
        end
      end
    join
    measure_gaps = 1'b0;

    fill_gap_max = 0;
    for (int i = first_fill + 1; i < fill_cycles.size(); i++) begin
      gap = int'(fill_cycles[i] - fill_cycles[i - 1]);
      if (gap > fill_gap_max) fill_gap_max = gap;
    end
    interval = real'(fill_cycles[fill_cycles.size() - 1] - fill_cycles[first_fill]) / real'(fill_cycles.size() - first_fill - 1);
    $display("FIGURE race_fill_interval %0.2f", interval);
    $display("FIGURE race_fill_gap %0d", fill_gap_max);
    $display("FIGURE race_lookup_gap %0d", gap_max[0] > gap_max[1] ? gap_max[0] : gap_max[1]);
    note($sformatf("write race: %0d and %0d predictions, largest gaps %0d and %0d", pred_count[0] - counts[0],
                   pred_count[1] - counts[1], gap_max[0], gap_max[1]));
    // With lookups first, the line at the head of the write queue is written within eight
    // cycles, and the second queued line hides the credit's return.
    if (interval > 8.0 || fill_gap_max > 16)
      fail($sformatf("slice 2 took lines every %0.2f cycles, at worst %0d, with lookups in its sets", interval,
                     fill_gap_max));
    for (int t = 0; t < 2; t++)
      if (gap_samples[t] < 100 || gap_max[t] > 7)
        fail($sformatf("thread %0d made %0d predictions with a largest gap of %0d while slice 2 wrote", t,
                       gap_samples[t], gap_max[t]));

    commit_lag = 3000;
    settle(100);
    foreach (ring[i]) lines.push_back(ring[i]);
    foreach (fillers[i]) lines.push_back(fillers[i]);
    probe_lines(lines);
  endtask

  task automatic test_wake();
    pred_t      seen;
    bit [511:0] data;
    addr_t      line;
    install_parking();
    wait_cycles(300);

    // A lone record into a sleeping prefill, then a pair, then one that is not taken.
    retire_one(TEST_BASE + 42'h3004, EXIT_COND, 1'b1);
    wait_cycles(300);
    check_counters("one record from idle");
    wait_cycles(300);
    retire_records({TEST_BASE + 42'h3010, TEST_BASE + 42'h3048});
    wait_cycles(300);
    check_counters("two records from idle");
    wait_cycles(300);
    retire_one(TEST_BASE + 42'h3020, EXIT_COND, 1'b0);
    wait_cycles(300);
    check_counters("a record not taken");

    // A lone fill from idle, then three more lines into one slice with idle gaps, which
    // need the credits returned while the prefill sleeps.
    for (int i = 0; i < 4; i++) begin
      line = TEST_BASE + 42'h3000 + 42'(256 * i);
      for (int slot = 0; slot < line_slots; slot++)
        data[32*slot +: 32] = op_branch(slot_pc(line, slot), line + 42'h40, 1);
      image[line] = data;
      if (i > 0) begin
        mark_line(line, 16'h0101 << i);
        wait_cycles(300);
      end
      fill(line, data);
      wait_cycles(300);
    end
    model.commit_all();
    probe(1'b0, TEST_BASE + 42'h3000, seen);
    expect_pred(seen, 1'b1, 2, EXIT_COND, TEST_BASE + 42'h3040, "line filled from idle");
    park(1'b0);
    for (int i = 1; i < 4; i++) begin
      wait_cycles(300);
      probe(1'b0, TEST_BASE + 42'h3000 + 42'(256 * i), seen);
      expect_pred(seen, 1'b1, i + 1, EXIT_COND, TEST_BASE + 42'h3000 + 42'(256 * i) + 42'h40, "line of one slice");
      park(1'b0);
    end

    // A lookup into each sleeping slice.
    for (int s = 0; s < 4; s++) begin
      int count_before;
      wait_cycles(300);
      count_before = pred_count[s % 2];
      redirect(bit'(s % 2), PARK_BASE + 42'(64 * s));
      wait_cycles(20);
      if (pred_count[s % 2] != count_before + 1) fail($sformatf("no prediction from sleeping slice %0d within 20 cycles", s));
    end
    wait_cycles(20);
    check_counters("wake");
  endtask

  // SELECTION AND PLACEMENT
  // A line of the given slice and set with random upper bits.
  function automatic addr_t random_line(int set, int slice);
    return {random32()[9:0], random32()[31:16], 8'(set), 2'(slice), 6'd0};
  endfunction

  // Lines of other tags in the set of the given line, which take the given number of ways:
  // four streams a line and the rest in the last, in slots from 0. Their tags differ from
  // the line's in two bits at the shift and above, so a single tag bit never joins them.
  task automatic install_fillers(addr_t line, int ways, int shift, bit [15:0] jumps, ref addr_t fillers[$]);
    fillers.delete();
    for (int k = 0; 4 * k < ways; k++) begin
      addr_t     filler;
      bit [15:0] exits;
      filler = line ^ (42'(3 * (k + 1)) << shift);
      exits  = 16'((1 << (ways - 4 * k < 4 ? ways - 4 * k : 4)) - 1);
      install(filler, exit_line(filler, exits, jumps), exits);
      fillers.push_back(filler);
    end
  endtask

  task automatic probe_fillers(addr_t fillers[$]);
    foreach (fillers[i]) probe_slots(fillers[i], 16'h001f);
  endtask

  // Exits in the given slots and adds elsewhere. A slot set in jumps holds a jal, a call, a
  // return or an indirect jump, any other exit a branch; targets reach up to 1 MB away.
  function automatic bit [511:0] exit_line(addr_t line, bit [15:0] exits, bit [15:0] jumps);
    bit [511:0] data;
    for (int slot = 0; slot < line_slots; slot++) begin
      addr_t pc;
      addr_t target;
      pc = slot_pc(line, slot);
      data[32*slot +: 32] = op_addi(12, 12, slot);
      if (!exits[slot]) continue;
      if (!jumps[slot]) begin
        target = pc + 42'(4 * (below(2048) - 1024));
        data[32*slot +: 32] = op_branch(pc, target, below(2) ? 0 : 5);
      end else begin
        target = pc + 42'(4 * (below(1 << 19) - (1 << 18)));
        case (below(5))
          0:       data[32*slot +: 32] = op_return();
          1:       data[32*slot +: 32] = op_jalr(0, 7);
          2:       data[32*slot +: 32] = op_jal(pc, target, 1);
          default: data[32*slot +: 32] = op_jal(pc, target, 0);
        endcase
      end
    end
    return data;
  endfunction

  function automatic bit [15:0] stream_starts_of(bit [15:0] exits);
    bit [15:0] starts;
    starts = 16'h0001;
    for (int slot = 0; slot < 15; slot++) if (exits[slot]) starts[slot + 1] = 1'b1;
    return starts;
  endfunction

  function automatic bit [15:0] random_exits(int count);
    bit [15:0] exits;
    exits = '0;
    while ($countones(exits) < count) exits[below(16)] = 1'b1;
    return exits;
  endfunction

  // Looks up the given slots of a line, two threads at a time; the monitor compares each
  // prediction with the model.
  task automatic probe_slots(addr_t line, bit [15:0] slots);
    addr_t addrs[$];
    for (int slot = 0; slot < line_slots; slot++) if (slots[slot]) addrs.push_back(slot_pc(line, slot));
    while (addrs.size() > 0) begin
      addr_t first;
      addr_t second;
      pred_t seen_first;
      pred_t seen_second;
      first = addrs.pop_front();
      if (addrs.size() == 0) begin
        probe(1'b0, first, seen_first);
        break;
      end
      second = addrs.pop_front();
      fork
        probe(1'b0, first, seen_first);
        probe(1'b1, second, seen_second);
      join
    end
  endtask

  // Lines of four streams fill every way of a set, each stream with its own target.
  task automatic check_targets();
    addr_t lines[$];
    for (int s = 0; s < 4; s++)
      for (int set = 8'h10; set < 8'h13; set++) begin
        addr_t     group[$];
        bit [15:0] exits[$];
        while (group.size() < GROUPS) begin
          addr_t line;
          bit    fresh;
          line  = random_line(set, s);
          fresh = 1'b1;
          foreach (group[i]) if (tag_of(group[i]) == tag_of(line)) fresh = 1'b0;
          if (!fresh) continue;
          exits.push_back(random_exits(4));
          install(line, exit_line(line, exits[exits.size() - 1], 16'(random32())), exits[exits.size() - 1]);
          group.push_back(line);
        end
        settle(80);
        foreach (group[i]) begin
          probe_slots(group[i], stream_starts_of(exits[i]));
          lines.push_back(group[i]);
        end
      end
    park(1'b0);
    park(1'b1);

    // A target bit stuck at 1 under a return or an indirect exit: the thread must still stop.
    foreach (lines[i]) begin
      int    s;
      int    way;
      int    data_bit;
      entry_t entry;
      s   = slice_of(lines[i]);
      way = -1;
      for (int w = 0; w < WAYS && way < 0; w++) begin
        entry = model.table_ways[s][set_of(lines[i])][w];
        if (entry.conf != 2'd0 && entry.tag == tag_of(lines[i]) && entry.exit_type >= EXIT_RETURN) way = w;
      end
      if (way < 0) continue;
      entry    = model.table_ways[s][set_of(lines[i])][way];
      data_bit = below(40);
      btb_fault_pkg::arm($sformatf("u_slice%0d", s), way, 64, data_bit, 1'b1);
      model.set_fault(s, way, data_bit, 1'b1);
      probe_slots(lines[i], 16'h1 << entry.start);
      wait_cycles(10);
      if (!thread_stopped[0]) fail("a return or indirect exit with a target did not stop the thread");
      btb_fault_pkg::disarm();
      model.clear_fault();
    end
  endtask

  // A line of four streams behind up to GROUPS - 1 fillers is refilled with one to three
  // streams: it reuses its own ways, zeroes the ones left over and leaves the fillers as they
  // were. Folds of all zeros and all ones show a stuck tag bit.
  task automatic check_refill_all_ways();
    for (int s = 0; s < 4; s++)
      for (int ones = 0; ones < 2; ones++) begin
        addr_t     line;
        addr_t     fillers[$];
        bit [15:0] exits;
        line        = random_line(8'h50 + ones, s);
        line[25:16] = (ones ? 10'h3ff : 10'h000) ^ line[35:26] ^ {4'b0, line[41:36]};
        install_fillers(line, 4 * ((s + ones) % GROUPS), 26, 16'(random32()), fillers);
        exits = random_exits(4 + below(4));
        install(line, exit_line(line, exits, 16'(random32())), exits);
        settle(80);
        exits = random_exits(1 + below(3));
        install(line, exit_line(line, exits, 16'(random32())), exits);
        settle(60);
        probe_slots(line, 16'hffff);
        probe_fillers(fillers);
      end
    park(1'b0);
    park(1'b1);
  endtask

  // Line Z holds the first ways and lines X the rest, all of conf 3, all of conf 2 or mixed.
  // Z then comes back with one to three more streams, which must replace the first ways of
  // the X lines in class order.
  task automatic check_class_order();
    for (int s = 0; s < 4; s++)
      for (int variant = 0; variant < 4; variant++) begin
        addr_t     line_z;
        addr_t     lines_x[$];
        bit [15:0] exits;
        bit [15:0] jumps;
        int        first;
        first  = variant == 0 ? 1 : 1 + below(3);
        line_z = random_line(8'hb0 + variant, s);
        exits  = '0;
        for (int slot = 0; slot < first; slot++) exits[slot] = 1'b1;
        install(line_z, exit_line(line_z, exits, 16'(random32())), exits);
        jumps = variant < 2 ? 16'hffff : variant == 2 ? 16'h0000 : 16'(random32());
        install_fillers(line_z, WAYS - first, 26, jumps, lines_x);
        settle(80);
        exits = '0;
        for (int slot = 0; slot < first + 1 + below(4 - first); slot++) exits[slot] = 1'b1;
        install(line_z, exit_line(line_z, exits, 16'(random32())), exits);
        settle(80);
        probe_fillers(lines_x);
        probe_slots(line_z, 16'hffff);
      end
    park(1'b0);
    park(1'b1);
  endtask

  // A line of sixteen jumps, four streams kept, whose targets have bits 20:2 all ones or all
  // zeros, behind fillers of the given number of branches: stream j lands in way j + filler,
  // or wraps into the fillers' ways, so each stream reaches each way over the fillers.
  task automatic check_stream_ways();
    for (int filler = 0; filler < WAYS; filler++)
      for (int ones = 0; ones < 2; ones++) begin
        addr_t      line;
        addr_t      fillers[$];
        bit [511:0] data;
        line     = random_line(8'hd0 + filler, (filler + ones) % 4);
        line[20] = ones[0];
        install_fillers(line, filler, 22, '0, fillers);
        for (int slot = 0; slot < line_slots; slot++) begin
          addr_t pc;
          pc = slot_pc(line, slot);
          data[32*slot +: 32] = op_jal(pc, {pc[41:21], ones ? 19'h7ffff : 19'h0, 2'b00}, 0);
        end
        install(line, data, 16'hffff);
        settle(80);
        probe_slots(line, 16'h001f);
        if (filler > WAYS - LINE_STREAMS) probe_fillers(fillers);
      end
    park(1'b0);
    park(1'b1);
  endtask

  // Ways 0 to first - 1 hold conf 3 streams and the rest conf 2 streams. A new line of one
  // stream must take exactly way first, and a line of two the next conf 2 way or else way 0,
  // the first of conf 3.
  task automatic check_class_positions();
    for (int first = 1; first < WAYS; first++)
      for (int pass = 0; pass < 2; pass++) begin
        addr_t     line;
        addr_t     jumps[$];
        addr_t     branches[$];
        bit [15:0] exits;
        line = random_line(8'he0 + first, (first + 2 * pass) % 4);
        install_fillers(line, first, 26, 16'hffff, jumps);
        install_fillers(line, WAYS - first, 30, 16'h0000, branches);
        settle(80);
        exits = random_exits(1 + pass);
        install(line, exit_line(line, exits, 16'(random32())), exits);
        settle(80);
        probe_slots(line, stream_starts_of(exits));
        probe_fillers(jumps);
        probe_fillers(branches);
      end
    park(1'b0);
    park(1'b1);
  endtask

  // A conf 1 entry goes before conf 2 and 3. A line never writes conf 1, so bit 63 of way w's
  // SRAM is held at 0 as it is read, and a jump written there (conf 3) reads as conf 1. Ways
  // below w hold branches (conf 2) and ways above it jumps. A new line of one stream must
  // take way w, and a line of two way w and then way 0, in every slice and at every way w.
  // The first set from the given one on that holds no entry in the model, so that lines
  // land in the ways that a test plans for them.
  function automatic int empty_set(int slice, int from);
    for (int k = 0; k < SETS; k++) begin
      int set;
      bit empty;
      set   = (from + k) % SETS;
      empty = 1'b1;
      for (int way = 0; way < WAYS; way++) if (model.table_ways[slice][set][way].conf != 2'd0) empty = 1'b0;
      if (empty) return set;
    end
    fail($sformatf("bench: no empty set in slice %0d", slice));
    return from;
  endfunction

  task automatic check_low_confidence();
    for (int s = 0; s < 4; s++)
      for (int w = 1; w < WAYS; w++) begin
        addr_t     line;
        addr_t     fillers[$];
        bit [15:0] exits;
        line = random_line(empty_set(s, 8'h2c + w), s);
        fillers.delete();
        for (int k = 0; 4 * k < WAYS; k++) begin
          addr_t     filler;
          bit [15:0] jumps;
          filler = line ^ (42'(3 * (k + 1)) << 26);
          jumps  = '0;
          for (int j = 0; j < 4; j++) jumps[j] = (4 * k + j) >= w;
          install(filler, exit_line(filler, 16'h000f, jumps), 16'h000f);
          fillers.push_back(filler);
        end
        settle(80);
        btb_fault_pkg::arm($sformatf("u_slice%0d", s), w, 64, 63, 1'b0);
        model.set_fault(s, w, 63, 1'b0);
        exits = random_exits(1 + (w + s) % 2);
        install(line, exit_line(line, exits, 16'(random32())), exits);
        settle(80);
        probe_slots(line, stream_starts_of(exits));
        probe_fillers(fillers);
        park(1'b0);
        park(1'b1);
        if (btb_fault_pkg::corrupted == 0) fail($sformatf("bench: the fault on way %0d of slice %0d changed no read", w, s));
        btb_fault_pkg::disarm();
        model.clear_fault();
      end
  endtask

  // Line A takes ways 0 and 1 and line B ways 2 to 4. A comes back with one stream, which
  // leaves way 1 invalid between valid ways, or with three, which reuse ways 0 and 1 and
  // take way 5. Line C then takes the invalid ways in way order.
  task automatic check_reused_ways();
    for (int s = 0; s < 4; s++)
      for (int variant = 0; variant < 2; variant++) begin
        addr_t     lines[$];
        bit [15:0] exits[3];
        while (lines.size() < 3) begin
          addr_t line;
          bit    fresh;
          line  = random_line(8'hc0 + variant, s);
          fresh = 1'b1;
          foreach (lines[i]) if (tag_of(lines[i]) == tag_of(line)) fresh = 1'b0;
          if (fresh) lines.push_back(line);
        end
        exits[0] = random_exits(2);
        exits[1] = random_exits(3);
        exits[2] = random_exits(3);
        install(lines[0], exit_line(lines[0], exits[0], 16'(random32())), exits[0]);
        install(lines[1], exit_line(lines[1], exits[1], 16'(random32())), exits[1]);
        settle(80);
        exits[0] = random_exits(variant ? 3 : 1);
        install(lines[0], exit_line(lines[0], exits[0], 16'(random32())), exits[0]);
        settle(60);
        install(lines[2], exit_line(lines[2], exits[2], 16'(random32())), exits[2]);
        settle(60);
        foreach (lines[i]) probe_slots(lines[i], 16'hffff);
      end
    park(1'b0);
    park(1'b1);
  endtask

  // Six regions of one footprint set: every footprint way is written, and two are reused.
  task automatic check_footprint_ways();
    addr_t lines[$];
    for (int k = 0; k < 6; k++) begin
      addr_t     line;
      bit [15:0] exits;
      line  = TEST_BASE + 42'h40 * 42'(k) + (42'(k) << 17) + (k % 2 ? 42'h0800_0000 : 42'h0);
      exits = random_exits(2 + k);
      install(line, exit_line(line, exits, 16'(random32())), exits);
      settle(60);
      probe_slots(line, stream_starts_of(exits));
      lines.push_back(line);
    end
    foreach (lines[i]) fill_line(lines[i]);
    settle(80);
    foreach (lines[i]) probe_slots(lines[i], 16'hffff);
    park(1'b0);
    park(1'b1);
  endtask

  // Lines of one set in each slice are written again and again with new exits, so that
  // ways of the same line, invalid ways and ways of conf 2 and 3 mix in every position.
  // After each write every stream start that any version of a line had is looked up.
  task automatic check_write_order(int steps);
    for (int s = 0; s < 4; s++) begin
      addr_t     pool[$];
      bit [15:0] starts[7];
      bit        written[7];
      while (pool.size() < 6) begin
        addr_t line;
        bit    fresh;
        line  = random_line(8'h40, s);
        fresh = 1'b1;
        foreach (pool[i]) if (tag_of(pool[i]) == tag_of(line)) fresh = 1'b0;
        if (fresh) pool.push_back(line);
      end
      pool.push_back(pool[0] ^ 42'h0000_0401_0000);
      foreach (starts[i]) begin
        starts[i]  = '0;
        written[i] = 1'b0;
      end
      for (int step = 0; step < steps; step++) begin
        int        pick;
        bit [15:0] exits;
        pick  = below(7);
        exits = random_exits(1 + below(step % 3 == 0 ? 12 : 6));
        install(pool[pick], exit_line(pool[pick], exits, 16'(random32())), exits);
        settle(50);
        starts[pick]  |= stream_starts_of(exits);
        written[pick]  = 1'b1;
        foreach (pool[i]) if (written[i]) probe_slots(pool[i], starts[i] | starts[i == 0 ? 6 : i == 6 ? 0 : i]);
      end
    end
    park(1'b0);
    park(1'b1);
  endtask

  // Two entries hit one lookup only through a fault: a tag bit of one way's SRAM stuck at the
  // value that makes an entry of line B read as one of line A. Filler lines place A and B in
  // the chosen group of four ways; the trial decides whether B lies above or below A.
  task automatic check_multiple_hits();
    for (int trial = 0; trial < 48; trial++) begin
      int        s;
      int        group;
      bit        a_first;
      int        fold_bit;
      int        filler;
      int        way;
      addr_t     line_a;
      addr_t     line_b;
      addr_t     fillers[$];
      bit [15:0] exits_a;
      bit [15:0] exits_b;
      s        = trial % 4;
      group    = (trial / 4) % GROUPS;
      a_first  = trial < 16 || trial % 3 == 0;
      fold_bit = below(10);
      filler   = 4 * group + (trial / 16 == 0 ? 0 : (trial % 2 ? 2 : -1));
      if (filler < 1) filler = 1;
      if (filler > WAYS - 5) filler = WAYS - 5;

      // Both first streams start at slot 0 and lie on either side of a group edge: B's first
      // stream just below the edge and A's at it or just above.
      if (trial >= 32 && GROUPS > 1) begin
        a_first = 1'b0;
        group   = 1 + (trial - 32) % (GROUPS - 1);
        filler  = 4 * group - 2 + ((trial - 32) / (GROUPS - 1)) % 2;
      end
      line_a   = random_line(8'h60 + trial, s);
      line_b   = line_a ^ (42'h1 << (16 + fold_bit));

      exits_a = below(2) ? 16'h8000 : 16'h8000 | (16'h1 << (1 + below(13)));
      exits_b = random_exits(2);
      if (below(4) == 0) exits_b = (exits_a & 16'h7fff) | random_exits(1);
      if ($countones(exits_b) < 2) exits_b = exits_b | 16'h4000;
      // The stream in the higher group is one or two slots longer, or as much shorter.
      if (trial >= 32) begin
        int longer;
        int shorter;
        longer  = 2 + 4 * below(3) + below(2);
        shorter = longer - 1 - below(2);
        if (below(2)) begin
          int swap;
          swap    = longer;
          longer  = shorter;
          shorter = swap;
        end
        exits_a = 16'h8000 | (16'h1 << (group % 2 ? longer : shorter));
        exits_b = (16'h1 << (group % 2 ? shorter : longer)) | 16'h4000;
      end

      install_fillers(line_a, filler, 26 + below(8), '0, fillers);
      if (a_first) install(line_a, exit_line(line_a, exits_a, 16'(random32())), exits_a);
      install(line_b, exit_line(line_b, exits_b, 16'(random32())), exits_b);
      if (!a_first) install(line_a, exit_line(line_a, exits_a, 16'(random32())), exits_a);
      settle(80);

      // Where B lies above A the fault takes a stream of B after its first
      way = filler + (a_first ? $countones(exits_a) : 0) + (a_first ? 1 : trial >= 32 ? 0 : below(2));
      btb_fault_pkg::arm($sformatf("u_slice%0d", s), way, 64, 52 + fold_bit, tag_of(line_a)[fold_bit]);
      model.set_fault(s, way, 52 + fold_bit, tag_of(line_a)[fold_bit]);
      probe_slots(line_a, 16'hffff);
      probe_slots(line_b, stream_starts_of(exits_b));
      park(1'b0);
      park(1'b1);
      if (btb_fault_pkg::corrupted == 0) fail($sformatf("bench: the fault on way %0d of slice %0d changed no read", way, s));
      btb_fault_pkg::disarm();
      model.clear_fault();
    end
  endtask

  // Two hits in one group at every pair of its ways, in every slice, with the greater rank at
  // the higher way and then at the lower. The fault joins B's last branch stream above A, or
  // its first below A, to A's one jump stream over the whole line, which it must beat. A jump
  // and a branch are picked so that an OR of both entries never reads as B's.
  task automatic check_ranked_hits();
    for (int s = 0; s < 4; s++) begin
      int set;
      set = 8'h14;
      for (int group = 0; group < GROUPS; group++)
        for (int low = 0; low < 3; low++)
          for (int high = low + 1; high < 4; high++)
            for (int b_below = 0; b_below < 2; b_below++) begin
              int        fold_bit;
              int        filler;
              int        way;
              addr_t     line_a;
              addr_t     line_b;
              addr_t     fillers[$];
              bit [15:0] exits_a;
              bit [15:0] exits_b;
              fold_bit = below(10);
              filler   = 4 * group + low;
              line_a   = random_line(set, s);
              line_b   = line_a ^ (42'h1 << (16 + fold_bit));
              exits_a  = 16'h8000;
              exits_b  = random_exits(high - low);

              // A lone stream of B over the whole line would tie with A
              if (exits_b == 16'h8000) exits_b = 16'h1 << below(15);
              set++;

              install_fillers(line_a, filler, 26 + below(8), '0, fillers);
              if (!b_below) install(line_a, exit_line(line_a, exits_a, 16'hffff), exits_a);
              install(line_b, exit_line(line_b, exits_b, 16'h0000), exits_b);
              if (b_below) install(line_a, exit_line(line_a, exits_a, 16'hffff), exits_a);
              settle(80);

              way = 4 * group + (b_below ? low : high);
              btb_fault_pkg::arm($sformatf("u_slice%0d", s), way, 64, 52 + fold_bit, tag_of(line_a)[fold_bit]);
              model.set_fault(s, way, 52 + fold_bit, tag_of(line_a)[fold_bit]);
              probe_slots(line_a, 16'hffff);
              probe_slots(line_b, stream_starts_of(exits_b));

              // The fault may sit in way 0, which holds this slice's parking line
              park(1'b0, (s + 1) % 4);
              park(1'b1, (s + 2) % 4);
              if (btb_fault_pkg::corrupted == 0)
                fail($sformatf("bench: the fault on way %0d of slice %0d changed no read", way, s));
              btb_fault_pkg::disarm();
              model.clear_fault();
            end
    end
  endtask

  // One thread loops on a line of its own slice and is served every fourth cycle. The other
  // thread, last served long ago, is sent to its parking line in another slice at each phase
  // of the loop. Where both results reach the queues in one cycle, it must go first.
  task automatic check_port_order();
    for (int runner = 0; runner < 2; runner++) begin
      bit         other;
      addr_t      loop_line;
      addr_t      park_line;
      bit [511:0] data;
      int         latency;
      int         collisions;
      other     = bit'(1 - runner);
      loop_line = random_line(8'h90, runner);
      park_line = PARK_BASE + 42'(64 * (2 + runner));
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(3, 3, slot);
      data[31:0] = op_jal(loop_line, loop_line, 0);
      install(loop_line, data, 16'h0001);
      settle(60);

      // Latency from a redirect to the first prediction, with no other traffic
      redirect(other, park_line);
      wait_cycles(30);
      latency = int'(thread_last[other] - last_redirect_cycle[other]);

      redirect(bit'(runner), loop_line);
      wait_cycles(30);
      collisions = 0;
      for (int phase = 0; phase < 4; phase++) begin
        int     count;
        longint due;
        longint grid;
        bit     after;
        count = pred_count[runner];
        while (pred_count[runner] == count) next();
        grid = thread_last[runner];
        wait_cycles(phase);
        pred_cycles[0].delete();
        pred_cycles[1].delete();
        record_cycles = 1'b1;
        redirect(other, park_line);
        wait_cycles(latency + 8);
        record_cycles = 1'b0;
        due = last_redirect_cycle[other] + latency;
        if (pred_cycles[other].size() != 1) begin
          fail($sformatf("thread %0d gave %0d predictions from its parking line", other, pred_cycles[other].size()));
          continue;
        end
        if ((due - grid) % 4 != 0) continue;
        collisions++;
        after = 1'b0;
        for (int i = 0; i < pred_cycles[runner].size(); i++) if (pred_cycles[runner][i] == due + 1) after = 1'b1;
        if (pred_cycles[other][0] != due || !after)
          fail($sformatf("thread %0d was served last but went first when both threads had a prediction", runner));
      end
      if (collisions != 1) fail($sformatf("port order: %0d phases out of 4 put both results in one cycle", collisions));
      park(bit'(runner));
    end
  endtask

  task automatic test_select();
    install_parking();
    check_port_order();
    note("port order checked");
    check_targets();
    note("targets checked");
    check_refill_all_ways();
    check_class_order();
    check_footprint_ways();
    note("refills and footprint ways checked");
    check_multiple_hits();
    check_ranked_hits();
    note("multiple hits checked");
    check_write_order(20);
    note("write order checked");
    check_stream_ways();
    check_class_positions();
    check_reused_ways();
    check_low_confidence();
    note("stream ways, class positions, reused ways and low confidence checked");
    check_counters("select");
  endtask

  // Traffic across the resets, with the model reset when rst_n rises.
  task automatic reset_traffic_start();
    traffic_on      = 1'b1;
    pred_ready_mode = '{1, 1};
    fork
      thread_traffic(1'b0, 60);
      thread_traffic(1'b1, 60);
    join_none
  endtask

  task automatic check_registers_in_reset();
    bit [2:0] resp;
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONFIG, {13'd0, 3'd4, 3'd0, 5'(LINE_STREAMS), 3'd0, 5'(WAYS)});
    read_expect(REG_STATUS, 32'h0, OKAY, 32'h1);
    read_expect(REG_MERGED, 32'h0, SLVERR);
    read_expect(REG_BIST_CYCLES, 32'h0, SLVERR);
    read_expect(REG_FAIL_S0, 32'h0, SLVERR);
    write_expect(REG_BIST_CTRL, 32'h1, 4'hf, SLVERR);
    write_expect(REG_ID, 32'h1, 4'hf, OKAY);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [2:0]  resp;
    pred_t     seen;
    int        offset;
    install_parking();
    prepare_code(30);
    settle(300);

    // rst_n alone in traffic, with a redirect and a fill held across it
    reset_traffic_start();
    fork
      fill_traffic(4);
    join_none
    fill_group = 0;
    wait_cycles(200);
    core_reset_start();
    fill_group = -1;
    wait_cycles(4);
    core_reset_end();
    traffic_on = 1'b0;
    fork
      redirect(1'b0, CODE_BASE + 42'h88);
      fill_line(CODE_BASE + 42'h100);
      check_registers_in_reset();
    join
    wait_ready();
    if (first_redirect_cycle != redir_rise_cycle || first_fill_cycle != fill_rise_cycle)
      fail($sformatf("held redirect taken in cycle %0d and fill in %0d, ready from %0d and %0d", first_redirect_cycle,
                     first_fill_cycle, redir_rise_cycle, fill_rise_cycle));
    wait_cycles(20);
    read_expect(REG_STATUS, 32'h1);
    check_counters("after rst_n");
    install_parking();
    park(1'b0);
    park(1'b1);

    // ctl_aresetn alone in traffic, with a read and a write in flight
    reset_traffic_start();
    fork
      begin
        axi_read(REG_ID, value, resp, 20);
        if (resp !== LOST) fail("a read survived ctl_aresetn");
      end
      begin
        axi_write(REG_BIST_CYCLES, 32'h1, 4'hf, resp, 0, 20);
        if (resp !== LOST) fail("a write survived ctl_aresetn");
      end
      begin
        wait_cycles(14);
        axi_reset(2);
      end
    join
    // The access starts in the first aclk cycle after the reset.
    read_expect(REG_ID, ID_VALUE, OKAY, '1, 1'b1);
    read_expect(REG_STATUS, 32'h1);
    wait_cycles(100);
    traffic_on = 1'b0;
    park(1'b0);
    park(1'b1);

    // ctl_aresetn while BIST runs: the run completes and is read afterwards.
    bist_on = 1'b1;
    write_expect(REG_BIST_CTRL, 32'h1, 4'h1, OKAY);
    wait_cycles(200);
    axi_reset(2);
    do begin
      read_reg(REG_STATUS, value);
      wait_cycles(100);
    end while (!value[2]);
    bist_on = 1'b0;
    model.clear_tables();
    read_expect(REG_STATUS, 32'hd);
    read_reg(REG_BIST_CYCLES, value);
    if (value < BIST_OPERATIONS || value > BIST_LIMIT) fail($sformatf("BIST_CYCLES %0d after ctl_aresetn during BIST", value));

    // Both resets together in traffic
    install_parking();
    reset_traffic_start();
    wait_cycles(150);
    fork
      begin
        core_reset_start();
        wait_cycles(4);
        core_reset_end();
      end
      axi_reset(2);
    join
    traffic_on = 1'b0;
    fork
      redirect(1'b1, CODE_BASE + 42'h3c);
      read_expect(REG_ID, ID_VALUE, OKAY, '1, 1'b1);
    join
    wait_ready();
    if (first_redirect_cycle != redir_rise_cycle) fail("the redirect held over both resets was not taken at once");
    wait_cycles(10);
    read_expect(REG_STATUS, 32'h1);
    install_parking();
    park(1'b1);
    park(1'b0);

    // rst_n falling in each clk cycle of a BIST start and of a counter read, both of which
    // cross between clk and aclk.
    for (offset = 0; offset < 8; offset++) begin
      bit [2:0] write_resp;
      bit [2:0] read_resp;
      bit [31:0] data;
      fork
        axi_write(REG_BIST_CTRL, 32'h1, 4'hf, write_resp);
        axi_read(REG_MERGED, data, read_resp);
        begin
          wait_cycles(offset);
          core_reset(4);
        end
      join
      if (write_resp !== OKAY && write_resp !== SLVERR) fail($sformatf("BIST start with rst_n at %0d answered %0d", offset, write_resp));
      if (read_resp === SLVERR && data !== 0) fail("a SLVERR read returned data");
      if (read_resp !== OKAY && read_resp !== SLVERR) fail("a counter read across rst_n answered neither OKAY nor SLVERR");
      wait_ready();
      wait_cycles(40);
      read_expect(REG_STATUS, 32'h1);
      read_expect(REG_BIST_CYCLES, 32'h0);
    end

    // ctl_aresetn in each clk cycle of a BIST start
    for (offset = 0; offset < 6; offset++) begin
      bit [2:0] write_resp;
      fork
        axi_write(REG_BIST_CTRL, 32'h1, 4'hf, write_resp);
        begin
          wait_cycles(offset);
          axi_reset(2, 1'b0);
        end
      join
      wait_cycles(4);
      read_reg(REG_STATUS, value);
      if (value[1]) begin
        bist_on = 1'b1;
        do begin
          wait_cycles(100);
          read_reg(REG_STATUS, value);
        end while (!value[2]);
        bist_on = 1'b0;
        model.clear_tables();
        read_reg(REG_STATUS, value);
        if (value[3:0] != 4'hd) fail("BIST after ctl_aresetn did not pass");
      end else if (write_resp === OKAY) begin
        fail("BIST start answered OKAY but BIST did not run");
      end
    end

    // The core and the AXI side still work.
    install_parking();
    probe(1'b0, PARK_BASE + 64, seen);
    expect_pred(seen, 1'b1, 1, EXIT_RETURN, '0, "after the reset runs");
    check_counters("resets");
  endtask

  // From a random state: the minimum reset, then the sweep must leave every table empty.
  task automatic test_random_start();
    pred_t seen;
    addr_t line;
    int    lookups;
    bit [511:0] data;
    wait_cycles(2);
    checks_on = 1'b1;
    fork
      core_reset(4);
      axi_reset(2);
    join
    fork
      redirect(1'b0, CODE_BASE);
      fill_line(CODE_BASE + 42'h40);
    join
    wait_ready();
    read_expect(REG_STATUS, 32'h1);
    read_expect(REG_BIST_CYCLES, 32'h0);
    read_expect(REG_FAIL_PF, 32'h0);
    check_counters("random start");

    // Two walks over all 1,024 lines of two tags; every lookup must miss.
    redirect(1'b1, CODE_BASE ^ 42'h3ff_0000_0000);
    lookups = pred_count[1];
    wait_cycles(4400);
    note($sformatf("%0d and %0d lookups after the sweep, %0d hits", pred_count[0], pred_count[1], hit_count));
    if (pred_count[0] < 1024 || pred_count[1] - lookups < 1024) fail("the walks did not cover every set");
    if (hit_count != 0) fail("a lookup hit after the sweep");

    // The footprint is empty too: a fill without records writes nothing.
    line = CODE_BASE + 42'h80;
    for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_jal(slot_pc(line, slot), line, 0);
    image[line] = data;
    fill(line, data);
    settle(60);
    probe(1'b0, line + 4, seen);
    expect_pred(seen, 1'b0, 15, EXIT_NONE, line + 64, "fill without footprint");
    install_parking();
    park(1'b0);
    park(1'b1);
    install(line, data, 16'h0210);
    settle(60);
    probe(1'b0, line + 4, seen);
    expect_pred(seen, 1'b1, 4, EXIT_JUMP, line, "fill after records");
    park(1'b0);
    check_counters("random start, end");
  endtask

  // OFFERS ACROSS A RESET
  // A redirect and a line are offered in every cycle, each held until taken and replaced by
  // the next, and stay offered while rst_n is low. They are withdrawn as rst_n rises, so a
  // redirect or line taken during the reset is the only way either could act afterwards.
  bit    offers_on;
  addr_t offered_line;   // the line on the fill port when the offers end

  task automatic offer_redirects();
    while (redir_busy) next();
    redir_busy      = 1'b1;
    ftq_redir_valid = 1'b1;
    ftq_redir_tid   = bit'(below(2));
    ftq_redir_addr  = CODE_BASE + 42'(4 * below(CODE_LINES * 16));
    while (1) begin
      next();
      if (!offers_on) break;
      if (redir_taken) begin
        ftq_redir_tid  = bit'(below(2));
        ftq_redir_addr = CODE_BASE + 42'(4 * below(CODE_LINES * 16));
      end
    end
    ftq_redir_valid = 1'b0;
    redir_busy      = 1'b0;
  endtask

  task automatic offer_lines();
    addr_t line;
    while (fill_busy) next();
    fill_busy  = 1'b1;
    line       = CODE_BASE + 42'(64 * below(CODE_LINES));
    fill_valid = 1'b1;
    fill_addr  = line;
    fill_data  = line_data(line);
    while (1) begin
      offered_line = line;
      next();
      if (!offers_on) break;
      if (fill_taken) begin
        line      = CODE_BASE + 42'(64 * below(CODE_LINES));
        fill_addr = line;
        fill_data = line_data(line);
      end
    end
    fill_valid = 1'b0;
    fill_busy  = 1'b0;
  endtask

  task automatic test_reset_offers();
    pred_t     seen;
    int        count;
    int        taken_lines;
    install_parking();
    prepare_code(30);
    settle(300);
    pred_ready_mode = '{1, 1};
    offers_on       = 1'b1;
    fork
      offer_redirects();
      offer_lines();
    join_none

    // Normal operation: the offers are taken in most cycles.
    count = fill_count;
    wait_cycles(60);
    taken_lines = fill_count - count;
    if (taken_lines < 20) fail($sformatf("readies in reset: only %0d lines taken in 60 cycles before the reset", taken_lines));

    // The minimum reset with both offers held
    reset_low_cycles  = 0;
    core_reset_start();
    wait_cycles(4);
    offers_on = 1'b0;
    core_reset_end();
    ftq_redir_valid = 1'b0;
    fill_valid      = 1'b0;
    wait_ready();
    if (reset_low_cycles != 4) fail($sformatf("bench: %0d cycles of rst_n low checked, not 4", reset_low_cycles));
    if (first_redirect_cycle >= 0 || first_fill_cycle >= 0)
      fail($sformatf("readies in reset: a redirect (cycle %0d) or a line (cycle %0d) was taken after the reset with none offered",
                     first_redirect_cycle, first_fill_cycle));

    // Nothing offered during the reset acted: both threads stay stopped and the last line
    // offered writes nothing.
    for (int i = 0; i < 100; i++) begin
      next();
      if (ftq_pred_valid) begin
        fail($sformatf("readies in reset: thread %0d offers a prediction at %h after the reset", ftq_pred_tid,
                       ftq_pred_start));
        break;
      end
    end
    check_counters("offers across rst_n");
    install_parking();
    probe(1'b0, offered_line, seen);
    if (seen.hit) fail($sformatf("readies in reset: line %h, offered during rst_n, hit after the sweep", offered_line));
    park(1'b0);
  endtask

  // RETIRE RECORDS DURING THE SWEEP
  // Records at random addresses arrive in the cycles that the pattern gives, counted from
  // the first cycle with rst_n high. Those before ftq_redir_ready first rises must be
  // ignored and must not delay the end of the sweep. Records after it may merge or be
  // dropped, so only their sum is known, and the model takes the counters as read.
  function automatic int sweep_last_cycle(int pattern);
    return pattern == 1 ? 258 : pattern == 2 ? 639 : pattern == 3 ? 599 : 0;
  endfunction

  function automatic bit sweep_record_cycle(int pattern, int index);
    case (pattern)
      1:       return index == 257 || index == 258;
      2:       return index >= 240 && index < 640;
      3:       return index < 600 && below(10) < 6;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sweep_under_records(int pattern, string name);
    int        fill_rise;
    int        redir_rise;
    int        counted;
    int        ignored;
    int        index;
    bit [31:0] status;
    bit [31:0] merged;
    bit [31:0] dropped;
    core_reset_start();
    wait_cycles(4);
    core_reset_end();
    fill_rise  = -1;
    redir_rise = -1;
    counted    = 0;
    ignored    = 0;
    while (ret_busy) next();
    ret_busy = 1'b1;
    fork
      begin
        for (index = 0; index < 1500; index++) begin
          if (index > sweep_last_cycle(pattern) && index > 280 && redir_rise >= 0 && fill_rise >= 0) break;
          if (fill_ready === 1'b1 && fill_rise < 0) fill_rise = index;
          if (ftq_redir_ready === 1'b1 && redir_rise < 0) redir_rise = index;
          ret_valid = '0;
          if (sweep_record_cycle(pattern, index)) begin
            for (int r = 0; r < 2; r++) begin
              ret_valid[r]           = 1'b1;
              ret_tid[r]             = random32()[0];
              ret_pc[42*r +: 42]     = {random32()[9:0], random32()};
              ret_target[42*r +: 42] = {random32()[9:0], random32()};
              ret_type[3*r +: 3]     = 3'(1 + below(5));
              ret_taken[r]           = 1'b1;
            end
            if (redir_rise >= 0) counted += 2;
            else ignored += 2;
          end
          next();
        end
        ret_valid = '0;
      end

      // STATUS during the sweep and at the latest end
      begin
        while (cycle + 1 - rst_rise_cycle < 200) next();
        read_reg(REG_STATUS, status);
        if (status[0]) fail($sformatf("records in the sweep (%s): STATUS.core_ready is 1 200 cycles after rst_n rose", name));
        while (cycle + 1 - rst_rise_cycle < 271) next();
        read_reg(REG_STATUS, status);
        if (!status[0])
          fail($sformatf("records in the sweep (%s): STATUS.core_ready is 0 271 cycles after rst_n rose", name));
      end
    join
    ret_busy = 1'b0;

    $display("FIGURE sweep_%s_fill_ready %0d", name, fill_rise);
    $display("FIGURE sweep_%s_redir_ready %0d", name, redir_rise);
    note($sformatf("records in the sweep (%s): %0d before ftq_redir_ready rose, %0d after", name, ignored, counted));
    if (redir_rise < 0 || redir_rise > 270 || fill_rise < 0 || fill_rise > 270)
      fail($sformatf("records in the sweep (%s): fill_ready rose in cycle %0d and ftq_redir_ready in cycle %0d, after cycle 270",
                     name, fill_rise, redir_rise));
    else if (fill_rise > redir_rise)
      fail($sformatf("records in the sweep (%s): fill_ready rose in cycle %0d, after ftq_redir_ready in cycle %0d", name,
                     fill_rise, redir_rise));
    if (pattern == 0 && (fill_rise != 259 || redir_rise != 261))
      fail($sformatf("records in the sweep (%s): fill_ready rose in cycle %0d and ftq_redir_ready in cycle %0d, not 259 and 261",
                     name, fill_rise, redir_rise));
    wait_ready();
    wait_cycles(40);
    read_reg(REG_MERGED, merged);
    read_reg(REG_DROPPED, dropped);
    note($sformatf("records in the sweep (%s): RET_MERGED %0d, RET_DROPPED %0d", name, merged, dropped));
    if (merged + dropped != counted)
      fail($sformatf("records in the sweep (%s): RET_MERGED %0d and RET_DROPPED %0d, expected %0d records in all",
                     name, merged, dropped, counted));
    model.merged  = merged;
    model.dropped = dropped;
  endtask

  // The quiet case comes last, so that its reset leaves the model exact.
  task automatic test_sweep_records();
    sweep_under_records(1, "late");
    sweep_under_records(2, "steady");
    sweep_under_records(3, "random");
    sweep_under_records(0, "quiet");
    check_counters("records in the sweep");
  endtask

  // OFFER KEPT OVER A REDIRECT OF THE OTHER THREAD
  // The runner loops on a line whose slot 0 jumps to itself and is served every fourth
  // cycle, while the held thread's ready bit is 0 and its queue is full. The runner is
  // redirected 40 times, at every phase of its loop. In the first pass the held thread loops
  // on a line of its own; in the second it runs round two lines, so that a prediction lost
  // or offered twice breaks the chain of start addresses once it is released.
  task automatic test_kept_offer();
    addr_t lines [4];
    addr_t targets [4];
    for (int s = 0; s < 4; s++) lines[s] = KEEP_BASE + 42'(64 * s);
    targets = '{lines[0], lines[1], lines[3], lines[2]};
    for (int s = 0; s < 4; s++) begin
      bit [511:0] data;
      for (int slot = 0; slot < line_slots; slot++) data[32*slot +: 32] = op_addi(3, 3, slot);
      data[31:0] = op_jal(lines[s], targets[s], 0);
      install(lines[s], data, 16'h0001);
    end
    settle(60);

    for (int pass = 0; pass < 2; pass++) begin
      int runner;
      int held;
      int held_count;
      int cases;
      runner = pass;
      held   = 1 - pass;
      pred_ready_mode[runner] = 0;
      pred_ready_mode[held]   = 2;
      redirect(bit'(held), lines[1 + 2 * pass]);
      redirect(bit'(runner), lines[0]);
      wait_cycles(40);
      held_count       = pred_count[held];
      cases            = kept_cases;
      for (int i = 0; i < 40; i++) begin
        int count;
        int waited;
        count  = pred_count[runner];
        waited = 0;
        while (pred_count[runner] == count && waited < 100) begin
          next();
          waited++;
        end
        if (waited >= 100) fail($sformatf("kept offer: thread %0d stopped predicting on its loop", runner));
        wait_cycles(i % 8);
        redirect(bit'(runner), lines[0]);
      end
      wait_cycles(20);
      note($sformatf("kept offer: %0d redirects of thread %0d met an untaken offer of thread %0d", kept_cases - cases,
                     runner, held));
      if (kept_cases - cases < 20)
        fail($sformatf("kept offer: only %0d of 40 redirects of thread %0d met an offer of thread %0d", kept_cases - cases,
                       runner, held));
      if (pred_count[held] != held_count) fail($sformatf("kept offer: thread %0d predicted with its ready bit at 0", held));

      // The runner's queue fills while its ready bit is 0. Then its two predictions are taken
      // on consecutive edges, since the runner is the only ready thread; or it is redirected
      // in the cycle in which its first offer is taken, and then only the held thread has a
      // prediction in the next cycle, so the port offers that one.
      for (int i = 0; i < 8; i++) begin
        int waited;
        pred_ready_mode[runner] = 2;
        wait_cycles(24);
        pred_ready_mode[runner] = 0;
        waited = 0;
        do begin
          next();
          waited++;
        end while (!(ftq_pred_valid === 1'b1 && ftq_pred_tid === bit'(runner)) && waited < 100);
        if (waited >= 100) begin
          fail($sformatf("taken redirect: thread %0d offered nothing with its ready bit at 1", runner));
          break;
        end
        if (i % 2 == 0) begin
          next();
          if (ftq_pred_valid !== 1'b1 || ftq_pred_tid !== bit'(runner))
            fail($sformatf("taken twice: after thread %0d was taken from a full queue, the port offered %b thread %0d, not thread %0d again",
                           runner, ftq_pred_valid, ftq_pred_tid, runner));
        end else begin
          redirect(bit'(runner), lines[0]);
          if (ftq_pred_valid !== 1'b1 || ftq_pred_tid !== bit'(held))
            fail($sformatf("taken redirect: after thread %0d was taken and redirected, the port offered %b thread %0d, not thread %0d",
                           runner, ftq_pred_valid, ftq_pred_tid, held));
        end
      end
      wait_cycles(20);

      // Release: the held thread starts at its redirect address and runs on in order.
      pred_ready_mode[held] = 0;
      wait_cycles(60);
      if (pred_count[held] - held_count < 10)
        fail($sformatf("kept offer: thread %0d took only %0d predictions after its ready bit rose", held,
                       pred_count[held] - held_count));
      if (first_pred[held].start != lines[1 + 2 * pass])
        fail($sformatf("kept offer: thread %0d resumed at %h, not at %h", held, first_pred[held].start,
                       lines[1 + 2 * pass]));

      // With the held thread stopped and both ready bits at 1, the runner's two queued
      // predictions are still taken on consecutive edges.
      park(bit'(held));
      for (int i = 0; i < 4; i++) begin
        int waited;
        pred_ready_mode[runner] = 2;
        wait_cycles(24);
        pred_ready_mode[runner] = 0;
        waited = 0;
        do begin
          next();
          waited++;
        end while (!(ftq_pred_valid === 1'b1 && ftq_pred_tid === bit'(runner)) && waited < 100);
        if (waited >= 100) begin
          fail($sformatf("taken twice: thread %0d offered nothing with both ready bits at 1", runner));
          break;
        end
        next();
        if (ftq_pred_valid !== 1'b1 || ftq_pred_tid !== bit'(runner))
          fail($sformatf("taken twice: with both ready bits at 1, after thread %0d was taken from a full queue, the port offered %b thread %0d",
                         runner, ftq_pred_valid, ftq_pred_tid));
      end
      park(1'b0);
      park(1'b1);
    end
  endtask

  // MERGE BUFFER WITH FOUR REGIONS
  // Four regions in four footprint sets get records on both lanes, first in every cycle and
  // then in about half. Each line carries four branches, and each branch gets exactly one
  // record at a random place in the stream. The other records mark slots without an exit,
  // which a fill ignores. Four regions fit the buffer, so every record must merge, and the
  // lines filled afterwards must form every stream that the records imply.
  task automatic test_merge_regions();
    addr_t     lines[$];
    addr_t     records[$];
    addr_t     spare [4][$];
    bit [31:0] merged_before;
    bit [31:0] dropped_before;
    bit [31:0] merged;
    bit [31:0] dropped;
    int        count;
    int        sent;
    for (int region = 0; region < 4; region++)
      for (int l = 0; l < 8; l++) begin
        addr_t     line;
        bit [15:0] exits;
        line  = MERGE_BASE + 42'(512 * region + 64 * l);
        exits = random_exits(4);
        image[line] = exit_line(line, exits, '0);
        for (int slot = 0; slot < line_slots; slot++)
          if (exits[slot]) records.push_back(slot_pc(line, slot));
          else spare[region].push_back(slot_pc(line, slot));
        lines.push_back(line);
      end

    // 400 records in 200 cycles, then about 200 in the next 200
    count = 600;
    while (records.size() < count) begin
      int region;
      region = below(4);
      records.push_back(spare[region][below(spare[region].size())]);
    end
    for (int i = records.size() - 1; i > 0; i--) begin
      int    j;
      addr_t swap;
      j          = below(i + 1);
      swap       = records[i];
      records[i] = records[j];
      records[j] = swap;
    end

    read_reg(REG_MERGED, merged_before);
    read_reg(REG_DROPPED, dropped_before);
    while (ret_busy) next();
    ret_busy = 1'b1;
    sent     = 0;
    for (int index = 0; index < 400 && records.size() > 0; index++) begin
      ret_valid = '0;
      for (int r = 0; r < 2 && records.size() > 0; r++) begin
        if (index >= 200 && below(2) == 0 && records.size() > 1) continue;
        ret_valid[r]           = 1'b1;
        ret_tid[r]             = random32()[0];
        ret_pc[42*r +: 42]     = records.pop_front();
        ret_target[42*r +: 42] = {random32()[9:0], random32()};
        ret_type[3*r +: 3]     = 3'(1 + below(5));
        ret_taken[r]           = 1'b1;
        sent++;
      end
      next();
    end
    while (records.size() > 0) begin
      ret_valid              = 2'b01;
      ret_pc[41:0]           = records.pop_front();
      ret_type[2:0]          = EXIT_COND;
      ret_taken[0]           = 1'b1;
      sent++;
      next();
    end
    ret_valid = '0;
    ret_busy  = 1'b0;
    wait_cycles(60);

    read_reg(REG_MERGED, merged);
    read_reg(REG_DROPPED, dropped);
    note($sformatf("merge buffer: %0d records over four regions, %0d merged, %0d dropped", sent, merged - merged_before,
                   dropped - dropped_before));
    if (merged - merged_before != sent || dropped != dropped_before)
      fail($sformatf("merge buffer: of %0d records over four regions %0d merged and %0d dropped, expected all merged",
                     sent, merged - merged_before, dropped - dropped_before));
    check_counters("merge buffer");

    // The exits landed in the footprint.
    foreach (lines[i]) fill_line(lines[i]);
    settle(200);
    probe_lines(lines);
  endtask

  // STALLED WINDOW
  // Both threads run on misses with both ready bits at 0, so each queue holds two
  // predictions and no lookup can launch. Once that settles, nothing may reach an SRAM and
  // the offer must stay as it is, since neither thread is served.
  task automatic test_stall();
    bit [136:0] offer;
    int         counts [2];
    pred_ready_mode = '{2, 2};
    redirect(1'b0, STALL_BASE);
    redirect(1'b1, STALL_BASE + 42'h300);
    wait_cycles(60);
    if (ftq_pred_valid !== 1'b1) fail("stall: no offer with both queues full");
    counts = pred_count;
    offer  = {ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit, ftq_pred_next,
              ftq_pred_target};
    btb_fault_pkg::arm_watch("u_slice", -1, 64);
    btb_fault_pkg::arm_watch("u_prefill", -1, 32);
    btb_fault_pkg::arm_watch("u_prefill", -1, 128);
    $display("FIGURE stall_start_ns %0.1f", $realtime);
    for (int i = 0; i < 3000; i++) begin
      next();
      if (ftq_pred_valid !== 1'b1 || {ftq_pred_tid, ftq_pred_hit, ftq_pred_start, ftq_pred_length, ftq_pred_exit,
                                     ftq_pred_next, ftq_pred_target} != offer) begin
        fail($sformatf("stall: the offer changed to valid %b thread %0d at %h", ftq_pred_valid, ftq_pred_tid,
                       ftq_pred_start));
        break;
      end
    end
    $display("FIGURE stall_end_ns %0.1f", $realtime);

    // No lookup, fill or write-back reaches an SRAM, nor does a clock edge.
    foreach (btb_fault_pkg::faults[k])
      if (btb_fault_pkg::faults[k].accesses != 0)
        fail($sformatf("stall: %0d accesses to the %0d-bit SRAMs of %s", btb_fault_pkg::faults[k].accesses,
                       btb_fault_pkg::faults[k].width, btb_fault_pkg::faults[k].scope));
    foreach (btb_fault_pkg::faults[k])
      if (btb_fault_pkg::faults[k].edges != 0)
        fail($sformatf("stall: %0d clock edges at the %0d-bit SRAMs of %s", btb_fault_pkg::faults[k].edges,
                       btb_fault_pkg::faults[k].width, btb_fault_pkg::faults[k].scope));
    btb_fault_pkg::disarm();

    // Release: both threads go on from their redirect addresses.
    pred_ready_mode = '{0, 0};
    wait_cycles(40);
    for (int t = 0; t < 2; t++) begin
      if (pred_count[t] - counts[t] < 4)
        fail($sformatf("stall: thread %0d took only %0d predictions after its ready bit rose", t, pred_count[t] - counts[t]));
      if (first_pred[t].start != (t == 0 ? STALL_BASE : STALL_BASE + 42'h300))
        fail($sformatf("stall: thread %0d resumed at %h", t, first_pred[t].start));
    end
    park(1'b0);
    park(1'b1);
    check_counters("stall");
  endtask

  // MAIN
  initial begin
    int seed;
    cycle            = 0;
    line_slots       = 16;
    errors           = 0;
    checks_on        = 1'b0;
    mid_valid        = 1'b0;
    held_valid       = 1'b0;
    redir_prev_taken = 1'b0;
    redir_prev_tid   = 1'b0;
    prev_edge_aclk   = 1'b1;
    prev_ctl         = '0;
    ctl_reset_edges  = 0;
    ctl_quiet        = 3;
    aclk_sampled_low = 1'b0;
    aclk_released    = 1'b0;
    axi_transfers    = 0;
    hit_count        = 0;
    miss_count       = 0;
    measure_interval = 1'b0;
    interval_max     = 0;
    interval_count   = 0;
    record_cycles    = 1'b0;
    commit_lag       = 3000;
    first_latency_min   = -1;
    first_latency_max   = 0;
    first_latency_count = 0;
    gap_count        = 0;
    offer_switches   = 0;
    measure_gaps     = 1'b0;
    reset_low_cycles = 0;
    holding          = '0;
    offer_open       = 1'b0;
    offer_redirect   = 1'b0;
    offer_seen       = '0;
    kept_cases       = 0;
    offers_on        = 1'b0;
    in_reset         = 1'b0;
    rst_released     = 1'b0;
    rst_fall_cycle   = 0;
    rst_rise_cycle   = 0;
    redir_rise_cycle = -1;
    fill_rise_cycle  = -1;
    bist_on          = 1'b0;
    stop_on_bist     = 1'b0;
    ret_uncounted    = 0;
    ret_unknown_mode = 1'b0;
    first_redirect_cycle = -1;
    first_fill_cycle = -1;
    fill_count       = 0;
    redir_busy       = 1'b0;
    fill_busy        = 1'b0;
    ret_busy         = 1'b0;
    axi_w_busy       = 1'b0;
    axi_r_busy       = 1'b0;
    traffic_on       = 1'b0;
    fill_group       = -1;
    retire_group     = -1;
    for (int t = 0; t < 2; t++) begin
      thread_stopped[t] = 1'b1;
      thread_first[t]   = 1'b1;
      thread_expect[t]  = '0;
      thread_last[t]    = 0;
      pred_count[t]     = 0;
      first_count[t]    = 0;
      ready_since[t]    = 0;
      idle_redirect[t]  = 1'b0;
      gap_max[t]        = 0;
      gap_samples[t]    = 0;
      bist_quiet[t]     = 1'b0;
      pred_ready_mode[t] = 0;
      ready_low_left[t] = 0;
    end
    btb_fault_pkg::armed     = 1'b0;
    btb_fault_pkg::change    = 0;
    btb_fault_pkg::corrupted = 0;

    rst_n           = 1'b0;
    ctl_aresetn     = 1'b0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    ftq_redir_valid = 1'b0;
    ftq_redir_tid   = 1'b0;
    ftq_redir_addr  = '0;
    ftq_pred_ready  = 2'b11;
    fill_valid      = 1'b0;
    fill_addr       = '0;
    fill_data       = '0;
    ret_valid       = '0;
    ret_tid         = '0;
    ret_pc          = '0;
    ret_target      = '0;
    ret_type        = '0;
    ret_taken       = '0;
    ctl_awvalid     = 1'b0;
    ctl_awaddr      = '0;
    ctl_wvalid      = 1'b0;
    ctl_wdata       = '0;
    ctl_wstrb       = '0;
    ctl_bready      = 1'b0;
    ctl_arvalid     = 1'b0;
    ctl_araddr      = '0;
    ctl_rready      = 1'b0;

    model = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = mix(64'(seed) ^ 64'h9e37_79b9_7f4a_7c15);
    foreach (test[i]) rng = mix(rng ^ 64'(test[i]));
    // The slave's reset is checked cycle by cycle in the axi run, and only against its
    // outputs in reset elsewhere, so that a fault there does not stop every other run.
    axi_strict = test == "axi";
    max_cycles = test == "select" || test == "bist" ? 200000 : test == "resets" ? 150000 : 60000;
    trace_from = -1;
    trace_to   = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    note($sformatf("test %s, clk period %0.4f ns", test, period_ns));

    if (test == "random_start") begin
      // Inputs are quiet and the first reset is exactly the minimum.
      rst_n       = 1'b1;
      ctl_aresetn = 1'b1;
      test_random_start();
    end else begin
      wait_cycles(2);
      checks_on = 1'b1;
      fork
        core_reset(6);
        axi_reset(3);
      join
      wait_ready();
      case (test)
        "workload":  test_workload();
        "idle": begin
          test_idle();
          test_stall();
        end
        "bist":      test_bist();
        "axi":       test_axi();
        "redirects": begin
          test_redirects();
          test_kept_offer();
        end
        "exits":     test_exits();
        "refill": begin
          test_refill();
          test_merge_regions();
        end
        "burst":     test_burst();
        "wake":      test_wake();
        "resets": begin
          test_resets();
          test_reset_offers();
          test_sweep_records();
        end
        "select":    test_select();
        default:     fail($sformatf("unknown test %s", test));
      endcase
    end

    wait_cycles(20);
    note($sformatf("%0d first predictions of stopped threads after %0d to %0d cycles, %0d later gaps, %0d offers replaced",
                   first_latency_count, first_latency_min, first_latency_max, gap_count, offer_switches));
    if (first_latency_count > 0 && first_latency_max > first_latency_min + 3)
      fail($sformatf("first predictions with the ready bit at 1 took %0d to %0d cycles", first_latency_min,
                     first_latency_max));
    note($sformatf("%0d cycles, %0d predictions (%0d hits), %0d fills", cycle, pred_count[0] + pred_count[1],
                   hit_count, fill_count));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  end

endmodule
