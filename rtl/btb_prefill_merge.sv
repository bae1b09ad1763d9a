// Retire merge buffer and its read-modify-write into the footprint table.
module btb_prefill_merge (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset_n,                  // registered
  input  logic [1:0]   record_valid,             // registered footprint records
  input  logic [39:0]  record_pc [2],            // branch address bits 41:2
  input  logic         records_on,               // merge records
  input  logic         records_drop,             // drop and count every record
  input  logic         grant,                    // the footprint SRAMs are free next edge
  input  logic [31:0]  tag_rdata [4],
  input  logic [127:0] map_rdata [4],
  output logic         read_request,
  output logic         write_request,
  output logic [7:0]   set,
  output logic [3:0]   tag_we,
  output logic [31:0]  tag_wdata [4],
  output logic [3:0]   map_we,
  output logic [127:0] map_wdata [4],
  output logic         busy,
  output logic         counting,                 // counter updates pending
  output logic [31:0]  ret_merged,
  output logic [31:0]  ret_dropped
);

  localparam int ENTRIES = 4;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_DATA,
    WB_CALC
  } wb_state_t;

  // buffer control, on the ungated clock
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         head;
  logic [2:0]         count;
  wb_state_t          state;

  // buffer contents
  logic [32:0]        entry_region [ENTRIES];    // address bits 41:9
  logic [127:0]       entry_mask [ENTRIES];
  logic [31:0]        wb_tag [4];
  logic [127:0]       wb_map [4];

  logic [32:0]        record_region [2];
  logic [127:0]       record_bit [2];
  logic               take [2];
  logic               commit;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] match [2];
  logic               hit0;
  logic               hit1;
  logic               same_region;
  logic               join_new;                  // record 1 joins the entry record 0 takes
  logic               alloc0;
  logic               alloc1;
  logic               drop0;
  logic               drop1;
  logic [2:0]         count_after0;
  logic [1:0]         slot0;
  logic [1:0]         slot1;
  logic [ENTRIES-1:0] into0;
  logic [ENTRIES-1:0] into1;
  logic [ENTRIES-1:0] allocated;
  logic [1:0]         merged_now;
  logic [1:0]         dropped_now;
  logic [1:0]         merged_add;                // counted one cycle later
  logic [1:0]         dropped_add;

  logic [24:0]        head_tag;
  logic [127:0]       head_mask;
  logic [3:0]         way_hit;
  logic               found;
  logic [3:0]         way_invalid;
  logic [3:0]         way_oldest;
  logic [3:0]         candidates;
  logic [3:0]         victim;

  // RECORD FIELDS
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_region[r] = record_pc[r][39:7];
      record_bit[r]    = 128'd1 << record_pc[r][6:0];
      take[r]          = record_valid[r] && records_on;
    end
  end

  // MATCH AND ALLOCATE
  // The entry committed to the SRAMs this cycle takes no more bits: a record
  // of its region allocates a new entry, which is written back after it.
  assign commit = (state == WB_CALC) && grant;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      open[e]     = entry_valid[e] && !(commit && (head == 2'(e)));
      match[0][e] = take[0] && open[e] && (entry_region[e] == record_region[0]);
      match[1][e] = take[1] && open[e] && (entry_region[e] == record_region[1]);
    end
  end

  // The committed entry's place is free at this edge, so it counts as free
  // for a new entry, which may take that very place.
  assign hit0         = |match[0];
  assign alloc0       = take[0] && !hit0 && ((count - 3'(commit)) != 3'd4);
  assign slot0        = head + count[1:0];
  assign count_after0 = count + 3'(alloc0);
  assign same_region  = record_region[0] == record_region[1];
  assign join_new     = take[1] && alloc0 && same_region;
  assign hit1         = (|match[1]) || join_new;
  assign alloc1       = take[1] && !hit1 && ((count_after0 - 3'(commit)) != 3'd4);
  assign slot1        = head + count_after0[1:0];
  assign drop0        = (record_valid[0] && records_drop) || (take[0] && !hit0 && !alloc0);
  assign drop1        = (record_valid[1] && records_drop) || (take[1] && !hit1 && !alloc1);
  assign merged_now   = 2'(take[0] && !drop0) + 2'(take[1] && !drop1);
  assign dropped_now  = 2'(drop0) + 2'(drop1);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      into0[e]     = match[0][e] || (alloc0 && (slot0 == 2'(e)));
      into1[e]     = match[1][e] || (join_new && (slot0 == 2'(e))) || (alloc1 && (slot1 == 2'(e)));
      allocated[e] = (alloc0 && (slot0 == 2'(e))) || (alloc1 && (slot1 == 2'(e)));
    end
  end

  // BUFFER CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head        <= 2'd0;
      count       <= 3'd0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= open[e] || allocated[e];
      end
      head  <= head + 2'(commit);
      count <= count_after0 + 3'(alloc1) - 3'(commit);
    end
  end

  // BUFFER CONTENTS
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocated[e]) begin
        entry_region[e] <= (alloc0 && (slot0 == 2'(e))) ? record_region[0] : record_region[1];
      end
      if (into0[e] || into1[e]) begin
        entry_mask[e] <= (allocated[e] ? 128'd0 : entry_mask[e])
                       | (into0[e] ? record_bit[0] : 128'd0)
                       | (into1[e] ? record_bit[1] : 128'd0);
      end
    end
  end

  // COUNTERS
  // The decisions are registered before the 32-bit adders, which would
  // not fit behind the match logic in one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_add  <= 2'd0;
      dropped_add <= 2'd0;
    end else begin
      merged_add  <= merged_now;
      dropped_add <= dropped_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      ret_merged  <= 32'd0;
      ret_dropped <= 32'd0;
    end else begin
      if (merged_add != 2'd0) begin
        ret_merged <= ret_merged + 32'(merged_add);
      end
      if (dropped_add != 2'd0) begin
        ret_dropped <= ret_dropped + 32'(dropped_add);
      end
    end
  end

  // WRITE-BACK SEQUENCE
  // One write-back is in flight at a time, so a read never sees a set
  // whose earlier write is still pending.
  assign read_request  = (state == WB_IDLE) && (count != 3'd0);
  assign write_request = state == WB_CALC;
  assign busy          = (count != 3'd0) || (state != WB_IDLE);
  assign counting      = (merged_add != 2'd0) || (dropped_add != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WB_IDLE;
    end else begin
      case (state)
        WB_IDLE: begin
          if (read_request && grant) begin
            state <= WB_READ;
          end
        end
        WB_READ: begin
          state <= WB_DATA;
        end
        WB_DATA: begin
          state <= WB_CALC;
        end
        default: begin
          if (grant) begin
            state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == WB_DATA) begin
      wb_tag <= tag_rdata;
      wb_map <= map_rdata;
    end
  end

  // MODIFY
  assign set       = entry_region[head][7:0];
  assign head_tag  = entry_region[head][32:8];
  assign head_mask = entry_mask[head];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w]     = wb_tag[w][31] && (wb_tag[w][24:0] == head_tag);
      way_invalid[w] = !wb_tag[w][31];
      way_oldest[w]  = wb_tag[w][31] && (wb_tag[w][30:29] == 2'd3);
    end
  end

  assign found = |way_hit;

  // First invalid way, else the first way of age 3. Ages are kept so that
  // exactly one way has age 3 once all four are valid.
  assign candidates = (way_invalid != 4'b0000) ? way_invalid : way_oldest;
  assign victim     = candidates & ~(candidates - 4'd1);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (victim[w]) begin
        tag_wdata[w] = {1'b1, 2'd0, 4'd0, head_tag};
      end else if (wb_tag[w][31] && (wb_tag[w][30:29] != 2'd3)) begin
        tag_wdata[w] = {wb_tag[w][31], wb_tag[w][30:29] + 2'd1, wb_tag[w][28:0]};
      end else begin
        tag_wdata[w] = wb_tag[w];
      end
      map_wdata[w] = (way_hit[w] ? wb_map[w] : 128'd0) | head_mask;
    end
  end

  assign tag_we = found ? 4'b0000 : 4'b1111;
  assign map_we = found ? way_hit : victim;

endmodule
