// Lookup pipeline of a slice around the groups: address registers, group select and result registers.
module btb_slice_lookup #(
  parameter int GROUPS = btb_pkg::WAYS / 4
) (
  input  logic                              clk,
  input  logic                              gated_clk,
  input  logic                              rst_n,           // registered at the pin
  input  logic                              lookup_valid,    // stage A
  input  logic                              lookup_slot,     // stage A owns the SRAM slot
  input  logic                              lookup_tid,
  input  logic [41:0]                       lookup_addr,
  input  logic                              bist_sel,
  output logic                              read_valid,      // stage B
  output logic                              read_done,       // stage B read the SRAMs for this lookup
  output logic [9:0]                        read_tag,
  output logic [3:0]                        read_offset,
  input  logic [GROUPS-1:0]                 group_hit,       // stage C, one winner a group
  input  logic [GROUPS-1:0][8:0]            group_rank,
  input  logic [GROUPS-1:0][5:0]            group_length,
  input  logic [GROUPS-1:0][2:0]            group_exit,
  input  logic [GROUPS-1:0][39:0]           group_target,
  output logic                              busy,
  output logic                              rsp_valid,
  output logic                              rsp_tid,
  output logic                              rsp_hit,
  output logic [41:0]                       rsp_start,
  output logic [5:0]                        rsp_length,
  output logic [2:0]                        rsp_exit,
  output logic [41:2]                       rsp_next,      // word addresses
  output logic [41:2]                       rsp_target
);

  // VALID CHAIN (ungated)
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
  // The compare and the pre-select of each group of four ways sit in the
  // group's own channel, and only the group winners come back here.
  logic        read_tid;
  logic [41:0] read_addr;

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      read_tid  <= lookup_tid;
      read_addr <= lookup_addr;
    end
  end

  assign read_tag    = btb_pkg::tag_fold(read_addr);
  assign read_offset = read_addr[5:2];

  logic        select_tid;
  logic [41:0] select_addr;

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      select_tid  <= read_tid;
      select_addr <= read_addr;
    end
  end

  // STAGE C GROUP SELECT
  // Same order as inside a group: a lower group wins a tie of rank.
  logic [GROUPS-1:0] group_wins;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_wins[g] = group_hit[g];
      for (int h = 0; h < GROUPS; h++) begin
        if ((h < g) && group_hit[h] && (group_rank[h] >= group_rank[g])) begin
          group_wins[g] = 1'b0;
        end
        if ((h > g) && group_hit[h] && (group_rank[h] > group_rank[g])) begin
          group_wins[g] = 1'b0;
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
    for (int g = 0; g < GROUPS; g++) begin
      chosen_length = chosen_length | ({6{group_wins[g]}} & group_length[g]);
      chosen_exit   = chosen_exit | ({3{group_wins[g]}} & group_exit[g]);
      chosen_target = chosen_target | ({40{group_wins[g]}} & group_target[g]);
    end
  end

  // RESULT
  logic        select_hit;
  logic [35:0] next_line;
  logic [5:0]  miss_length;
  logic [41:2] hit_next;
  logic [41:2] next_word;
  logic [41:2] target_word;

  assign select_hit  = |group_hit;
  assign next_line   = select_addr[41:6] + 36'd1;
  assign miss_length = 6'd16 - {2'b00, select_addr[5:2]};
  assign hit_next    = btb_pkg::exit_stops(chosen_exit) ? 40'd0 : chosen_target;

  // Targets and next addresses are instruction addresses, so bits 1:0 are tied
  // to zero instead of registered.
  assign rsp_next   = next_word;
  assign rsp_target = target_word;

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
