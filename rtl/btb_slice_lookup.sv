// Lookup stages B and C of a slice: per-way compare, way select and result registers.
module btb_slice_lookup (
  input  logic                              clk,
  input  logic                              gated_clk,
  input  logic                              rst_n,           // registered at the pin
  input  logic                              lookup_valid,    // stage A
  input  logic                              lookup_slot,     // stage A owns the SRAM slot
  input  logic                              lookup_tid,
  input  logic [41:0]                       lookup_addr,
  input  logic                              bist_sel,
  input  logic [btb_pkg::WAYS-1:0][63:0]    read_data,
  output logic                              busy,
  output logic                              rsp_valid,
  output logic                              rsp_tid,
  output logic                              rsp_hit,
  output logic [41:0]                       rsp_start,
  output logic [5:0]                        rsp_length,
  output logic [2:0]                        rsp_exit,
  output logic [41:0]                       rsp_next,
  output logic [41:0]                       rsp_target
);

  localparam int WAYS  = btb_pkg::WAYS;
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  // Bit of the pair (w, v), v < w, in a triangle of pair results
  function automatic int pair(input int w, input int v);
    return w * (w - 1) / 2 + v;
  endfunction

  // VALID CHAIN (ungated)
  logic read_valid;      // stage B
  logic read_done;       // stage B read the SRAMs for this lookup
  logic select_valid;    // stage C

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_done    <= 1'b0;
      select_valid <= 1'b0;
      rsp_valid    <= 1'b0;
    end else begin
      read_valid   <= lookup_valid;
      read_done    <= lookup_slot && !bist_sel;
      select_valid <= read_valid;
      rsp_valid    <= select_valid;
    end
  end

  assign busy = read_valid || select_valid;

  // STAGE B
  logic        read_tid;
  logic [41:0] read_addr;

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      read_tid  <= lookup_tid;
      read_addr <= lookup_addr;
    end
  end

  logic [9:0] read_tag;
  logic [3:0] read_offset;

  assign read_tag    = btb_pkg::tag_fold(read_addr);
  assign read_offset = read_addr[5:2];

  btb_pkg::entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0]            way_hit;
  logic [WAYS-1:0][8:0]       way_rank;          // {start, ~len_m1}: larger wins
  logic [PAIRS-1:0]           way_lower_wins;    // way v beats way w, for v < w
  logic [WAYS-1:0][5:0]       way_end;
  logic [WAYS-1:0][5:0]       way_length;

  // A lookup that lost its slot to the sweep or to BIST sees X on the
  // SRAM outputs, so its hits are forced off and it answers a miss.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w]  = btb_pkg::entry_t'(read_data[w]);
      way_end[w]    = {2'b00, way_entry[w].start} + {1'b0, way_entry[w].len_m1};
      way_length[w] = way_end[w] + 6'd1 - {2'b00, read_offset};
      way_hit[w]    = read_done
                   && (way_entry[w].conf != 2'd0)
                   && (way_entry[w].tag == read_tag)
                   && (way_entry[w].start <= read_offset)
                   && ({2'b00, read_offset} <= way_end[w]);
      way_rank[w]   = {way_entry[w].start, ~way_entry[w].len_m1};
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < w; v++) begin
        way_lower_wins[pair(w, v)] = way_rank[v] >= way_rank[w];
      end
    end
  end

  // CANDIDATE REGISTERS
  logic [WAYS-1:0]        candidate_hit;
  logic [PAIRS-1:0]       candidate_lower_wins;
  logic [WAYS-1:0][5:0]   candidate_length;
  logic [WAYS-1:0][2:0]   candidate_exit;
  logic [WAYS-1:0][39:0]  candidate_target;
  logic                   select_tid;
  logic [41:0]            select_addr;

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      select_tid  <= read_tid;
      select_addr <= read_addr;
      candidate_lower_wins <= way_lower_wins;
      for (int w = 0; w < WAYS; w++) begin
        candidate_hit[w]    <= way_hit[w];
        candidate_length[w] <= way_length[w];
        candidate_exit[w]   <= way_entry[w].exit_type;
        candidate_target[w] <= way_entry[w].target;
      end
    end
  end

  // STAGE C WAY SELECT
  // Every pair of ways is ranked in stage B, beside the compare, so stage C
  // holds only the AND of the pair results and the data mux.
  logic [WAYS-1:0] way_wins;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_wins[w] = candidate_hit[w];
      for (int v = 0; v < WAYS; v++) begin
        if ((v < w) && candidate_hit[v] && candidate_lower_wins[pair(w, v)]) begin
          way_wins[w] = 1'b0;
        end
        if ((v > w) && candidate_hit[v] && !candidate_lower_wins[pair(v, w)]) begin
          way_wins[w] = 1'b0;
        end
      end
    end
  end

  logic [5:0]  chosen_length;
  logic [2:0]  chosen_exit;
  logic [39:0] chosen_target;

  always_comb begin
    chosen_length = '0;
    chosen_exit   = '0;
    chosen_target = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_length = chosen_length | ({6{way_wins[w]}} & candidate_length[w]);
      chosen_exit   = chosen_exit | ({3{way_wins[w]}} & candidate_exit[w]);
      chosen_target = chosen_target | ({40{way_wins[w]}} & candidate_target[w]);
    end
  end

  // RESULT
  logic        select_hit;
  logic [35:0] next_line;
  logic [5:0]  miss_length;
  logic [41:2] hit_next;
  logic [41:2] next_word;
  logic [41:2] target_word;

  assign select_hit  = |candidate_hit;
  assign next_line   = select_addr[41:6] + 36'd1;
  assign miss_length = 6'd16 - {2'b00, select_addr[5:2]};
  assign hit_next    = btb_pkg::exit_stops(chosen_exit) ? 40'd0 : chosen_target;

  // Targets and next addresses are instruction addresses, so bits 1:0 are tied
  // to zero instead of registered.
  assign rsp_next   = {next_word, 2'b00};
  assign rsp_target = {target_word, 2'b00};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rsp_tid    <= 1'b0;
      rsp_hit    <= 1'b0;
      rsp_start  <= '0;
      rsp_length <= '0;
      rsp_exit   <= '0;
      next_word   <= '0;
      target_word <= '0;
    end else if (select_valid) begin
      rsp_tid    <= select_tid;
      rsp_hit    <= select_hit;
      rsp_start  <= select_addr;
      rsp_length <= select_hit ? chosen_length : miss_length;
      rsp_exit   <= select_hit ? chosen_exit : btb_pkg::EXIT_NONE;
      next_word   <= select_hit ? hit_next : {next_line, 4'd0};
      target_word <= select_hit ? chosen_target : 40'd0;
    end
  end

endmodule
