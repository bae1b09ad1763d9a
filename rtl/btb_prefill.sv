// Prefill partition: footprint table, retire merge, and line predecode into stream entries.
module btb_prefill
  import btb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [41:0]  fill_addr,       // bits 5:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [511:0] fill_data,

  input  logic [1:0]   ret_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [83:0]  ret_pc,          // bits 1:0 of each record are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]   ret_type,
  input  logic [1:0]   ret_taken,
  output logic [31:0]  ret_merged,
  output logic [31:0]  ret_dropped,

  output logic [3:0]   pw_valid,
  output logic [3:0]   pw_last,
  input  logic [3:0]   pw_credit,
  output logic [31:0]  pw_set,
  output logic [255:0] pw_entry,

  input  logic         bist_run,
  input  logic         bist_sel,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [2:0]   bist_background,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,
  output logic         bist_idle,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,       // read once the chains are stitched
  input  logic [14:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [14:0]  scan_out
);

  // PORT REGISTERS
  logic         reset_n_q;
  logic         fill_valid_q;
  logic         fill_ready_q;
  logic [35:0]  fill_line_q;           // address bits 41:6
  logic [511:0] fill_data_q;
  logic [1:0]   footprint;
  logic [1:0]   record_valid_q;
  logic [39:0]  record_pc_q [2];       // address bits 41:2
  logic [3:0]   credit_q;
  logic         bist_run_q;
  logic         bist_sel_q;
  logic         bist_valid_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic [2:0]   bist_background_q;
  logic         bist_data_q;
  logic         bist_cmp_q;
  logic         bist_clear_q;
  logic [1:0]   bist_hold;             // keeps the clock for the last compare
  logic         bist_idle_q;
  logic [7:0]   bist_fail_q;

  // CLOCKS
  logic         gated_clk;
  logic         root_enable;
  logic         fill_clk;
  logic         fill_take;
  logic [1:0]   record_clk;

  // RESET SWEEP
  logic         sweep_q;
  logic [7:0]   sweep_count;

  // P0
  logic [1:0]   skid_count;
  logic [35:0]  skid_line [2];
  logic [511:0] skid_data [2];
  logic         head_valid;
  logic [35:0]  head_line;
  logic [511:0] head_data;
  logic         pop;
  logic         pop_skid;
  logic [1:0]   skid_count_next;
  logic         skid_write0;
  logic         skid_write1;

  // P1
  logic         p1_valid;
  logic [35:0]  p1_line;
  logic [511:0] p1_data;
  logic         p1_advance;
  logic         p1_can_take;
  logic         p1_valid_next;
  logic [2:0]   slot_exit [16];
  logic [20:0]  slot_target [16];      // high bits down and up, target bits 20:2

  // P2
  logic [1:0]   p2_valid;
  logic [1:0]   p2_fresh;              // SRAM data of this entry is on rd_out
  logic         p2_write;
  logic         p2_read;
  logic [35:0]  p2_line [2];
  logic [2:0]   p2_exit [2][16];
  logic [20:0]  p2_target [2][16];
  logic [31:0]  p2_tag [2][4];
  logic [127:0] p2_map [2][4];
  logic         p2_ready;
  logic         p2_advance;
  logic         p2_can_take;
  logic [35:0]  form_line;
  logic [3:0]   way_match [2];
  logic [15:0]  line_map [2];
  logic [15:0]  entry_exits [2];
  logic [15:0]  exits;
  logic [15:0]  stream_end [LINE_STREAMS];
  logic [4:0]   stream_count;

  // P3
  logic         p3_valid;
  logic [1:0]   p3_slice;
  logic [4:0]   p3_count;
  logic [35:0]  p3_line;
  logic [2:0]   p3_exit [16];
  logic [20:0]  p3_target [16];
  logic [20:0]  p3_high_up;
  logic [20:0]  p3_high_down;
  logic [15:0]  p3_end [LINE_STREAMS];
  logic         p3_advance;
  logic         p3_can_take;
  logic [3:0]   end_slot [LINE_STREAMS];
  logic [3:0]   start_slot [LINE_STREAMS];
  logic [2:0]   stream_exit [LINE_STREAMS];
  logic [20:0]  stream_part [LINE_STREAMS];
  logic [39:0]  stream_target [LINE_STREAMS];
  logic [51:0]  line_streams [LINE_STREAMS];
  logic [9:0]   line_tag;
  logic [3:0]   line_last;

  // OUTPUT BUFFERS
  logic [3:0]   buffer_accept;
  logic [3:0]   buffer_load;
  logic [3:0]   buffer_busy;

  // MERGE BUFFER
  logic         records_on;
  logic         records_drop;
  logic         grant;
  logic         wb_read_request;
  logic         wb_write_request;
  logic [7:0]   wb_set;
  logic [3:0]   wb_tag_we;
  logic [31:0]  wb_tag_wdata [4];
  logic [3:0]   wb_map_we;
  logic [127:0] wb_map_wdata [4];
  logic         merge_busy;
  logic         merge_counting;

  // SRAM COMMANDS
  logic         fill_read;
  logic [7:0]   fill_set;
  logic [7:0]   cmd_ce;                // bitmap ways 0 to 3, then tag ways 0 to 3
  logic [7:0]   cmd_we;
  logic [7:0]   cmd_addr;
  logic         cmd_wdata_load;
  logic [7:0]   sram_ce;
  logic [7:0]   sram_we;
  logic [7:0]   sram_addr [8];
  logic [127:0] map_wdata_q [4];
  logic [31:0]  tag_wdata_q [4];
  logic [127:0] map_rdata [4];
  logic [31:0]  tag_rdata [4];
  logic [7:0]   collar_fail;

  logic         busy;

  // PORT REGISTERS
  // The valids, credits, reset and BIST controls sit on the ungated clock,
  // so that traffic into a sleeping partition is caught and wakes it.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      footprint[r] = ret_valid[r] && ret_taken[r] && (ret_type[3*r +: 3] != EXIT_NONE) && (ret_type[3*r +: 3] <= EXIT_INDIRECT);
    end
  end

  assign fill_take = fill_valid && fill_ready_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      fill_valid_q      <= 1'b0;
      record_valid_q    <= 2'b00;
      credit_q          <= 4'd0;
      bist_run_q        <= 1'b0;
      bist_sel_q        <= 1'b0;
      bist_valid_q      <= 1'b0;
      bist_we_q         <= 1'b0;
      bist_addr_q       <= 8'd0;
      bist_background_q <= 3'd0;
      bist_data_q       <= 1'b0;
      bist_cmp_q        <= 1'b0;
      bist_clear_q      <= 1'b0;
    end else begin
      fill_valid_q      <= fill_take;
      record_valid_q    <= footprint;
      credit_q          <= pw_credit;
      bist_run_q        <= bist_run;
      bist_sel_q        <= bist_sel;
      bist_valid_q      <= bist_valid;
      bist_we_q         <= bist_we;
      bist_addr_q       <= bist_addr;
      bist_background_q <= bist_background;
      bist_data_q       <= bist_data;
      bist_cmp_q        <= bist_cmp;
      bist_clear_q      <= bist_clear;
    end
  end

  // PAYLOAD REGISTERS
  btb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line_q <= fill_addr[41:6];
    fill_data_q <= fill_data;
  end

  for (genvar r = 0; r < 2; r++) begin : g_record
    btb_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (footprint[r]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[r])
    );

    logic [39:0] pc_q;

    always_ff @(posedge record_clk[r]) begin
      pc_q <= ret_pc[42*r+2 +: 40];
    end

    assign record_pc_q[r] = pc_q;
  end

  // ROOT CLOCK GATE
  assign root_enable = !reset_n_q
                    || sweep_q
                    || bist_run_q
                    || bist_sel_q
                    || bist_valid_q
                    || bist_clear_q
                    || (bist_hold != 2'd0)
                    || fill_valid_q
                    || (record_valid_q != 2'b00)
                    || (credit_q != 4'd0)
                    || merge_counting
                    || busy;

  btb_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A collar compares two edges after its last BIST command.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bist_hold <= 2'd0;
    end else if (bist_sel_q || bist_valid_q || bist_clear_q) begin
      bist_hold <= 2'd3;
    end else if (bist_hold != 2'd0) begin
      bist_hold <= bist_hold - 2'd1;
    end
  end

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sweep_q     <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweep_q) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_q <= 1'b0;
      end
    end
  end

  // P0 SKID BUFFER
  // The port register is one more place for a line. fill_ready is raised
  // only when the skid can take both the line in the port register and one
  // more offered in the ready cycle, without looking at this cycle's offer.
  assign head_valid = (skid_count != 2'd0) || fill_valid_q;
  assign head_line  = (skid_count != 2'd0) ? skid_line[0] : fill_line_q;
  assign head_data  = (skid_count != 2'd0) ? skid_data[0] : fill_data_q;
  assign pop        = head_valid && p1_can_take;
  assign pop_skid   = pop && (skid_count != 2'd0);

  assign skid_count_next = skid_count + 2'(fill_valid_q) - 2'(pop);
  assign skid_write0     = (fill_valid_q && !pop && (skid_count == 2'd0))
                        || (pop_skid && (skid_count == 2'd1) && fill_valid_q)
                        || (pop_skid && (skid_count == 2'd2));
  assign skid_write1     = fill_valid_q && (((skid_count == 2'd1) && !pop) || ((skid_count == 2'd2) && pop_skid));

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      skid_count   <= 2'd0;
      fill_ready_q <= 1'b0;
    end else begin
      skid_count   <= skid_count_next;
      fill_ready_q <= !sweep_q && !bist_run_q && ((3'(skid_count_next) + 3'(fill_ready_q)) <= 3'd1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_write0) begin
      skid_line[0] <= (pop_skid && (skid_count == 2'd2)) ? skid_line[1] : fill_line_q;
      skid_data[0] <= (pop_skid && (skid_count == 2'd2)) ? skid_data[1] : fill_data_q;
    end
    if (skid_write1) begin
      skid_line[1] <= fill_line_q;
      skid_data[1] <= fill_data_q;
    end
  end

  assign fill_ready = fill_ready_q;

  // P1 READ AND PREDECODE
  // The footprint read is issued for the line entering P1 and repeated
  // while it waits. The read sampled on the edge that moves the line into P2
  // is the one whose data that entry captures.
  assign p1_advance    = p1_valid && p2_can_take;
  assign p1_can_take   = !p1_valid || p1_advance;
  assign p1_valid_next = pop || (p1_valid && !p1_advance);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p1_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      p1_line <= head_line;
      p1_data <= head_data;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    btb_prefill_decode u_decode (
      .instr        (p1_data[32*i +: 32]),
      .pc_low     ({p1_line[14:0], 4'(i)}),
      .exit_type  (slot_exit[i]),
      .target_low (slot_target[i][18:0]),
      .high_up    (slot_target[i][19]),
      .high_down  (slot_target[i][20])
    );
  end

  // P2 FOOTPRINT DATA AND STREAM ENDS
  // Two entries in turn: one captures its SRAM data while the other forms
  // its streams or waits for P3.
  assign p2_ready    = p2_valid[p2_read] && !p2_fresh[p2_read];
  assign p2_advance  = p2_ready && p3_can_take;
  assign p2_can_take = !p2_valid[p2_write] || p2_advance;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p2_valid <= 2'b00;
      p2_fresh <= 2'b00;
      p2_write <= 1'b0;
      p2_read  <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        p2_valid[e] <= (p2_valid[e] && !(p2_advance && (p2_read == 1'(e)))) || (p1_advance && (p2_write == 1'(e)));
        p2_fresh[e] <= p1_advance && (p2_write == 1'(e));
      end
      p2_write <= p2_write ^ p1_advance;
      p2_read  <= p2_read ^ p2_advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (p1_advance && (p2_write == 1'(e))) begin
        p2_line[e]   <= p1_line;
        p2_exit[e]   <= slot_exit;
        p2_target[e] <= slot_target;
      end
      if (p2_fresh[e]) begin
        p2_tag[e] <= tag_rdata;
        p2_map[e] <= map_rdata;
      end
    end
  end

  assign form_line = p2_line[p2_read];

  // Each entry finds its own exits, and only the 16-bit result is chosen
  // by p2_read, to keep that select off the wide tag and bitmap words.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      line_map[e] = 16'd0;
      for (int w = 0; w < 4; w++) begin
        way_match[e][w] = p2_tag[e][w][31] && (p2_tag[e][w][24:0] == p2_line[e][35:11]);
        if (way_match[e][w]) begin
          line_map[e] = line_map[e] | p2_map[e][w][16*p2_line[e][2:0] +: 16];
        end
      end
      for (int i = 0; i < 16; i++) begin
        entry_exits[e][i] = line_map[e][i] && (p2_exit[e][i] != EXIT_NONE);
      end
    end
  end

  assign exits = entry_exits[p2_read];

  btb_prefill_form u_form (
    .exits        (exits),
    .stream_end   (stream_end),
    .stream_count (stream_count)
  );

  // P3 STREAM FIELDS
  assign p3_advance  = p3_valid && ((p3_count == 5'd0) || buffer_accept[p3_slice]);
  assign p3_can_take = !p3_valid || p3_advance;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p3_valid <= 1'b0;
      p3_slice <= 2'd0;
      p3_count <= 5'd0;
    end else begin
      if (p2_advance) begin
        p3_valid <= 1'b1;
        p3_slice <= form_line[1:0];
        p3_count <= stream_count;
      end else if (p3_advance) begin
        p3_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (p2_advance) begin
      p3_line   <= form_line;
      p3_exit   <= p2_exit[p2_read];
      p3_target <= p2_target[p2_read];
      p3_end    <= stream_end;
    end
  end

  assign p3_high_up   = p3_line[35:15] + 21'd1;
  assign p3_high_down = p3_line[35:15] - 21'd1;

  always_comb begin
    for (int j = 0; j < LINE_STREAMS; j++) begin
      end_slot[j]    = 4'd0;
      stream_exit[j] = EXIT_NONE;
      stream_part[j] = 21'd0;
      for (int i = 0; i < 16; i++) begin
        if (p3_end[j][i]) begin
          end_slot[j]    = end_slot[j] | 4'(i);
          stream_exit[j] = stream_exit[j] | p3_exit[i];
          stream_part[j] = stream_part[j] | p3_target[i];
        end
      end
      if (exit_stops(stream_exit[j])) begin
        stream_target[j] = 40'd0;
      end else if (stream_part[j][19]) begin
        stream_target[j] = {p3_high_up, stream_part[j][18:0]};
      end else if (stream_part[j][20]) begin
        stream_target[j] = {p3_high_down, stream_part[j][18:0]};
      end else begin
        stream_target[j] = {p3_line[35:15], stream_part[j][18:0]};
      end
    end
    start_slot[0] = 4'd0;
    for (int j = 1; j < LINE_STREAMS; j++) begin
      start_slot[j] = end_slot[j-1] + 4'd1;
    end
    for (int j = 0; j < LINE_STREAMS; j++) begin
      line_streams[j] = {start_slot[j], 1'b0, end_slot[j] - start_slot[j], stream_exit[j], stream_target[j]};
    end
  end

  assign line_tag  = tag_fold({p3_line, 6'd0});
  assign line_last = 4'(p3_count - 5'd1);

  // OUTPUT BUFFERS
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign buffer_load[s] = p3_valid && (p3_count != 5'd0) && (p3_slice == 2'(s)) && buffer_accept[s];

    btb_prefill_outbuf u_buffer (
      .clk           (clk),
      .gated_clk     (gated_clk),
      .reset_n       (reset_n_q),
      .load          (buffer_load[s]),
      .line_tag      (line_tag),
      .line_set      (p3_line[9:2]),
      .line_last     (line_last),
      .line_streams  (line_streams),
      .credit_return (credit_q[s]),
      .accept        (buffer_accept[s]),
      .busy          (buffer_busy[s]),
      .pw_valid      (pw_valid[s]),
      .pw_last       (pw_last[s]),
      .pw_set        (pw_set[8*s +: 8]),
      .pw_entry      (pw_entry[64*s +: 64])
    );
  end

  // MERGE BUFFER
  // The write-back takes the SRAMs only when no fill line is in P0 or P1,
  // which leaves every fill read ahead of it.
  assign records_on   = reset_n_q && !sweep_q && !bist_run_q;
  assign records_drop = reset_n_q && !sweep_q && bist_run_q;
  assign grant        = reset_n_q && !sweep_q && !bist_sel_q && !head_valid && !p1_valid;

  btb_prefill_merge u_merge (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .reset_n       (reset_n_q),
    .record_valid  (record_valid_q),
    .record_pc     (record_pc_q),
    .records_on    (records_on),
    .records_drop  (records_drop),
    .grant         (grant),
    .tag_rdata     (tag_rdata),
    .map_rdata     (map_rdata),
    .read_request  (wb_read_request),
    .write_request (wb_write_request),
    .set           (wb_set),
    .tag_we        (wb_tag_we),
    .tag_wdata     (wb_tag_wdata),
    .map_we        (wb_map_we),
    .map_wdata     (wb_map_wdata),
    .busy          (merge_busy),
    .counting      (merge_counting),
    .ret_merged    (ret_merged),
    .ret_dropped   (ret_dropped)
  );

  // SRAM COMMANDS
  assign fill_read = p1_valid_next;
  assign fill_set  = (p1_valid && !p1_advance) ? p1_line[10:3] : head_line[10:3];

  always_comb begin
    cmd_ce         = 8'h00;
    cmd_we         = 8'h00;
    cmd_addr       = wb_set;
    cmd_wdata_load = 1'b0;
    if (sweep_q) begin
      cmd_ce         = 8'hff;
      cmd_we         = 8'hff;
      cmd_addr       = sweep_count;
      cmd_wdata_load = 1'b1;
    end else if (fill_read) begin
      cmd_ce   = 8'hff;
      cmd_addr = fill_set;
    end else if (wb_write_request && grant) begin
      cmd_ce         = {wb_tag_we, wb_map_we};
      cmd_we         = {wb_tag_we, wb_map_we};
      cmd_wdata_load = 1'b1;
    end else if (wb_read_request && grant) begin
      cmd_ce = 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sram_ce <= 8'h00;
      sram_we <= 8'h00;
    end else begin
      sram_ce <= cmd_ce;
      sram_we <= cmd_we;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (cmd_ce[m]) begin
        sram_addr[m] <= cmd_addr;
      end
    end
    if (cmd_wdata_load) begin
      for (int w = 0; w < 4; w++) begin
        map_wdata_q[w] <= sweep_q ? 128'd0 : wb_map_wdata[w];
        tag_wdata_q[w] <= sweep_q ? 32'd0 : wb_tag_wdata[w];
      end
    end
  end

  // BIST COLLARS
  for (genvar w = 0; w < 4; w++) begin : g_way
    btb_mem_collar #(.WIDTH(128)) u_map_collar (
      .clk             (gated_clk),
      .rst_n           (reset_n_q),
      .func_ce         (sram_ce[w]),
      .func_we         (sram_we[w]),
      .func_addr       (sram_addr[w]),
      .func_wdata      (map_wdata_q[w]),
      .rdata           (map_rdata[w]),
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

    btb_mem_collar #(.WIDTH(32)) u_tag_collar (
      .clk             (gated_clk),
      .rst_n           (reset_n_q),
      .func_ce         (sram_ce[4+w]),
      .func_we         (sram_we[4+w]),
      .func_addr       (sram_addr[4+w]),
      .func_wdata      (tag_wdata_q[w]),
      .rdata           (tag_rdata[w]),
      .bist_sel        (bist_sel_q),
      .bist_valid      (bist_valid_q),
      .bist_we         (bist_we_q),
      .bist_addr       (bist_addr_q),
      .bist_background (bist_background_q),
      .bist_data       (bist_data_q),
      .bist_cmp        (bist_cmp_q),
      .bist_clear      (bist_clear_q),
      .fail            (collar_fail[4+w])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      bist_fail_q <= 8'h00;
    end else begin
      bist_fail_q <= collar_fail;
    end
  end

  assign bist_fail = bist_fail_q;

  // BUSY AND IDLE
  assign busy = (skid_count != 2'd0)
             || p1_valid
             || (p2_valid != 2'b00)
             || p3_valid
             || (sram_ce != 8'h00)
             || merge_busy
             || (buffer_busy != 4'h0);

  // Records that arrive once bist_run is registered are only counted, so
  // they do not hold bist_idle low.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bist_idle_q <= 1'b0;
    end else begin
      bist_idle_q <= !sweep_q && !fill_valid_q && ((record_valid_q == 2'b00) || bist_run_q) && !busy;
    end
  end

  assign bist_idle = bist_idle_q;

  // SCAN
  // The chains are stitched after placement; until then the outputs are 0.
  assign scan_out = 15'd0;

endmodule
