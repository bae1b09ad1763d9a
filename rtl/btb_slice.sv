// One slice of the stream table: WAYS SRAMs with their lookup pipeline, write queue and BIST collars.
module btb_slice (
  input  logic                        clk,
  input  logic                        rst_n,

  // LOOKUP
  input  logic                        lk_valid,
  input  logic                        lk_tid,
  input  logic [41:0]                 lk_addr,
  output logic                        rsp_valid,
  output logic                        rsp_tid,
  output logic                        rsp_hit,
  output logic [41:0]                 rsp_start,
  output logic [5:0]                  rsp_length,
  output logic [2:0]                  rsp_exit,
  output logic [41:2]                 rsp_next,      // word addresses
  output logic [41:2]                 rsp_target,

  // PREFILL WRITE
  input  logic                        pw_valid,
  input  logic [7:0]                  pw_set,
  input  logic [63:0]                 pw_entry,
  input  logic                        pw_last,
  output logic                        pw_credit,

  // BIST
  input  logic                        bist_run,
  input  logic                        bist_sel,
  input  logic                        bist_valid,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic [2:0]                  bist_background,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_clear,
  output logic [btb_pkg::WAYS-1:0]    bist_fail,
  output logic                        bist_idle,

  // SCAN
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_mode,
  input  logic [6:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]                  scan_out
);

  localparam int WAYS = btb_pkg::WAYS;

  assign scan_out = '0;

  // INPUT REGISTERS (ungated)
  logic       rst_n_q;
  logic       lk_valid_q;
  logic       pw_valid_q;
  logic       bist_run_q;
  logic       bist_sel_q;
  logic       bist_valid_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic [2:0] bist_background_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_clear_q;
  logic       bist_tail_q;      // one cycle after the last BIST operation
  logic       sweeping;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lk_valid_q        <= 1'b0;
      pw_valid_q        <= 1'b0;
      bist_run_q        <= 1'b0;
      bist_sel_q        <= 1'b0;
      bist_valid_q      <= 1'b0;
      bist_we_q         <= 1'b0;
      bist_addr_q       <= '0;
      bist_background_q <= '0;
      bist_data_q       <= 1'b0;
      bist_cmp_q        <= 1'b0;
      bist_clear_q      <= 1'b0;
      bist_tail_q       <= 1'b0;
    end else begin
      lk_valid_q        <= lk_valid;
      pw_valid_q        <= pw_valid;
      bist_run_q        <= bist_run;
      bist_sel_q        <= bist_sel;
      bist_valid_q      <= bist_valid;
      bist_we_q         <= bist_we;
      bist_addr_q       <= bist_addr;
      bist_background_q <= bist_background;
      bist_data_q       <= bist_data;
      bist_cmp_q        <= bist_cmp;
      bist_clear_q      <= bist_clear;
      bist_tail_q       <= bist_sel_q || bist_valid_q;
    end
  end

  // PAYLOAD REGISTERS
  logic        lk_tid_q;
  logic [41:0] lk_addr_q;
  logic [7:0]  pw_set_q;
  logic [63:0] pw_entry_q;
  logic        pw_last_q;

  // Both payloads are loaded in every cycle on the ungated clock and read
  // only with their valid. A clock gate or a load enable driven by the pin's
  // valid missed the 120 ps input budget, since the gate's clock arrives
  // ahead of the registers' and the enable fans out to every bit. The top
  // and the prefill hold a payload until the next request, so the registers
  // toggle no more than behind a gate.
  always_ff @(posedge clk) begin
    lk_tid_q   <= lk_tid;
    lk_addr_q  <= lk_addr;
    pw_set_q   <= pw_set;
    pw_entry_q <= pw_entry;
    pw_last_q  <= pw_last;
  end

  // ROOT CLOCK GATE
  // Every term is a flop on the ungated clock, so a reset or a request that
  // arrives while the slice sleeps still opens the gate for the next edge.
  logic                 core_clk;
  logic                 root_enable;
  logic                 lookup_busy;
  logic                 queue_busy;
  logic [WAYS-1:0]      background_ce;

  assign root_enable = !rst_n_q
                    || sweeping
                    || lk_valid_q
                    || lookup_busy
                    || pw_valid_q
                    || queue_busy
                    || (|background_ce)
                    || bist_run_q
                    || bist_sel_q
                    || bist_valid_q
                    || bist_clear_q
                    || bist_tail_q;

  btb_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // RESET SWEEP
  logic [7:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sweeping <= 1'b1;
    end else if (sweep_addr == 8'hff) begin
      sweeping <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // SRAM PORT REGISTERS
  // The lookup drives the SRAMs from its own input register, and the sweep
  // and the queue from a second set. Choosing between them after the
  // registers keeps lk_valid off any logic, because the pin leaves no time
  // for a mux in front of a register.
  logic                 queue_read;
  logic                 queue_write;
  logic [7:0]           queue_set;
  logic [WAYS-1:0]      queue_mask;
  logic [WAYS-1:0]      background_we;
  logic [7:0]           background_addr;
  logic                 sweep_slot;       // the background set holds a sweep write
  logic                 lookup_slot;      // the lookup owns this SRAM slot
  logic [WAYS-1:0]      sram_ce;
  logic [WAYS-1:0]      sram_we;
  logic [7:0]           sram_addr;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      background_ce   <= '0;
      background_we   <= '0;
      background_addr <= '0;
      sweep_slot      <= 1'b0;
    end else if (sweeping) begin
      background_ce   <= '1;
      background_we   <= '1;
      background_addr <= sweep_addr;
      sweep_slot      <= 1'b1;
    end else if (queue_read) begin
      background_ce   <= '1;
      background_we   <= '0;
      background_addr <= queue_set;
      sweep_slot      <= 1'b0;
    end else if (queue_write) begin
      background_ce   <= queue_mask;
      background_we   <= queue_mask;
      background_addr <= queue_set;
      sweep_slot      <= 1'b0;
    end else begin
      background_ce   <= '0;
      background_we   <= '0;
      sweep_slot      <= 1'b0;
    end
  end

  assign lookup_slot = lk_valid_q && !sweep_slot;
  assign sram_ce     = lookup_slot ? '1 : background_ce;
  assign sram_we     = lookup_slot ? '0 : background_we;
  assign sram_addr   = lookup_slot ? lk_addr_q[15:8] : background_addr;

  // SRAMS AND COLLARS
  logic [WAYS-1:0][63:0] write_data;
  logic [WAYS-1:0][63:0] read_data;
  logic [WAYS-1:0]       collar_fail;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    btb_mem_collar #(.WIDTH(64)) u_collar (
      .clk             (core_clk),
      .rst_n           (rst_n_q),
      .func_ce         (sram_ce[w]),
      .func_we         (sram_we[w]),
      .func_addr       (sram_addr),
      .func_wdata      (write_data[w]),
      .rdata           (read_data[w]),
      .bist_sel        (bist_sel_q),
      .bist_valid      (bist_valid_q),
      .bist_we         (bist_we_q),
      .bist_addr       (bist_addr_q),
      .bist_background (bist_background_q),
      .bist_data       (bist_data_q),
      .bist_cmp        (bist_cmp_q),
      .bist_clear      (bist_clear_q),
      .fail            (collar_fail[w])
    );
  end

  // LOOKUP PIPELINE
  localparam int GROUPS = WAYS / 4;

  logic                     read_valid;
  logic                     read_done;
  logic [9:0]               read_tag;
  logic [3:0]               read_offset;
  logic [GROUPS-1:0]        group_hit;
  logic [GROUPS-1:0][8:0]   group_rank;
  logic [GROUPS-1:0][5:0]   group_length;
  logic [GROUPS-1:0][2:0]   group_exit;
  logic [GROUPS-1:0][39:0]  group_target;
  logic [WAYS-1:0][2:0]     way_category;
  logic [9:0]               line_tag;

  btb_slice_lookup #(.GROUPS(GROUPS)) u_lookup (
    .clk          (clk),
    .gated_clk    (core_clk),
    .rst_n        (rst_n_q),
    .lookup_valid (lk_valid_q),
    .lookup_slot  (lookup_slot),
    .lookup_tid   (lk_tid_q),
    .lookup_addr  (lk_addr_q),
    .bist_sel     (bist_sel_q),
    .read_valid   (read_valid),
    .read_done    (read_done),
    .read_tag     (read_tag),
    .read_offset  (read_offset),
    .group_hit    (group_hit),
    .group_rank   (group_rank),
    .group_length (group_length),
    .group_exit   (group_exit),
    .group_target (group_target),
    .busy         (lookup_busy),
    .rsp_valid    (rsp_valid),
    .rsp_tid      (rsp_tid),
    .rsp_hit      (rsp_hit),
    .rsp_start    (rsp_start),
    .rsp_length   (rsp_length),
    .rsp_exit     (rsp_exit),
    .rsp_next     (rsp_next),
    .rsp_target   (rsp_target)
  );

  // WAY GROUPS
  // Ways 4g to 4g+3 face channel g. Each group reduces its ways' reads to
  // one lookup candidate and four write-order classes, so that only these
  // cross the logic band.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    btb_slice_group u_group (
      .gated_clk        (core_clk),
      .read_valid       (read_valid),
      .read_done        (read_done),
      .read_tag         (read_tag),
      .read_offset      (read_offset),
      .read_data        (read_data[4*g+3:4*g]),
      .line_tag         (line_tag),
      .candidate_hit    (group_hit[g]),
      .candidate_rank   (group_rank[g]),
      .candidate_length (group_length[g]),
      .candidate_exit   (group_exit[g]),
      .candidate_target (group_target[g]),
      .way_category     (way_category[4*g+3:4*g])
    );
  end

  // WRITE QUEUE
  logic queue_empty;

  btb_slice_queue u_queue (
    .clk           (clk),
    .gated_clk     (core_clk),
    .rst_n         (rst_n_q),
    .stream_valid  (pw_valid_q),
    .stream_set    (pw_set_q),
    .stream_entry  (pw_entry_q),
    .stream_last   (pw_last_q),
    .hold          (sweeping || bist_sel_q),
    .slot_lost     (lk_valid_q || bist_sel_q),
    .read_category (way_category),
    .line_tag      (line_tag),
    .op_read       (queue_read),
    .op_write      (queue_write),
    .op_set        (queue_set),
    .op_mask       (queue_mask),
    .write_data    (write_data),
    .credit        (pw_credit),
    .busy          (queue_busy),
    .empty         (queue_empty)
  );

  // STATUS OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_fail <= '0;
      bist_idle <= 1'b0;
    end else begin
      bist_fail <= collar_fail;
      bist_idle <= !sweeping
                && queue_empty
                && !pw_valid_q
                && !lk_valid_q
                && !lookup_busy;
    end
  end

endmodule
