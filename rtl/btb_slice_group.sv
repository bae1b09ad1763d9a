// Stage B of the four ways that share one macro channel: compare, group winner and write-order class.
module btb_slice_group (
  input  logic                 gated_clk,
  input  logic                 read_valid,      // stage B
  input  logic                 read_done,       // stage B read the SRAMs for this lookup
  input  logic [9:0]           read_tag,
  input  logic [3:0]           read_offset,
  input  logic [3:0][63:0]     read_data,
  input  logic [9:0]           line_tag,        // line at the head of the write queue
  output logic                 candidate_hit,
  output logic [8:0]           candidate_rank,  // {start, ~len_m1}: larger wins
  output logic [5:0]           candidate_length,
  output logic [2:0]           candidate_exit,
  output logic [39:0]          candidate_target,
  output logic [3:0][2:0]      way_category
);

  // WAY COMPARE
  // A lookup that lost its slot to the sweep or to BIST sees X on the
  // SRAM outputs, so its hits are forced off and it answers a miss.
  btb_pkg::entry_t [3:0] way_entry;
  logic [3:0]            way_hit;
  logic [3:0][8:0]       way_rank;
  logic [3:0][5:0]       way_end;
  logic [3:0][5:0]       way_length;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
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
  end

  // GROUP WINNER
  // A lower way wins a tie, so it needs only an equal rank to beat a higher one.
  logic [3:0] way_wins;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_wins[w] = way_hit[w];
      for (int v = 0; v < 4; v++) begin
        if ((v < w) && way_hit[v] && (way_rank[v] >= way_rank[w])) begin
          way_wins[w] = 1'b0;
        end
        if ((v > w) && way_hit[v] && (way_rank[v] > way_rank[w])) begin
          way_wins[w] = 1'b0;
        end
      end
    end
  end

  logic [8:0]  chosen_rank;
  logic [5:0]  chosen_length;
  logic [2:0]  chosen_exit;
  logic [39:0] chosen_target;

  always_comb begin
    chosen_rank   = '0;
    chosen_length = '0;
    chosen_exit   = '0;
    chosen_target = '0;
    for (int w = 0; w < 4; w++) begin
      chosen_rank   = chosen_rank | ({9{way_wins[w]}} & way_rank[w]);
      chosen_length = chosen_length | ({6{way_wins[w]}} & way_length[w]);
      chosen_exit   = chosen_exit | ({3{way_wins[w]}} & way_entry[w].exit_type);
      chosen_target = chosen_target | ({40{way_wins[w]}} & way_entry[w].target);
    end
  end

  // CANDIDATE REGISTERS
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      candidate_hit    <= |way_hit;
      candidate_rank   <= chosen_rank;
      candidate_length <= chosen_length;
      candidate_exit   <= chosen_exit;
      candidate_target <= chosen_target;
    end
  end

  // WRITE ORDER CLASS
  // 0 for a valid entry of the queued line, else conf + 1. Only these three
  // bits of each way go on to the queue.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if ((read_data[w][63:62] != 2'd0) && (read_data[w][61:52] == line_tag)) begin
        way_category[w] = 3'd0;
      end else begin
        way_category[w] = {1'b0, read_data[w][63:62]} + 3'd1;
      end
    end
  end

endmodule
