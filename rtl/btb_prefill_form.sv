// Stream ends of a line: one slot mask for each stream, in slot order.
module btb_prefill_form
  import btb_pkg::*;
(
  input  logic [15:0]             exits,         // slots that end a stream
  output logic [15:0]             stream_end [LINE_STREAMS],   // one-hot end slot
  output logic [4:0]              stream_count
);

  logic [2:0] nibble_count [4];
  logic [4:0] nibble_base [4];
  logic [4:0] slot_rank [16];    // exits in the slots below
  logic [4:0] total;

  // NIBBLE COUNTS
  // Ranks are summed per nibble and then across nibbles, so the adder
  // depth stays at three small adders instead of a 16-step chain.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_count[n] = 3'(exits[4*n]) + 3'(exits[4*n+1]) + 3'(exits[4*n+2]) + 3'(exits[4*n+3]);
    end
  end

  assign nibble_base[0] = 5'd0;
  assign nibble_base[1] = 5'(nibble_count[0]);
  assign nibble_base[2] = 5'(nibble_count[0]) + 5'(nibble_count[1]);
  assign nibble_base[3] = 5'(nibble_count[0]) + 5'(nibble_count[1]) + 5'(nibble_count[2]);
  assign total          = nibble_base[3] + 5'(nibble_count[3]);

  // SLOT RANKS
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      slot_rank[4*n]   = nibble_base[n];
      slot_rank[4*n+1] = nibble_base[n] + 5'(exits[4*n]);
      slot_rank[4*n+2] = nibble_base[n] + 5'(exits[4*n]) + 5'(exits[4*n+1]);
      slot_rank[4*n+3] = nibble_base[n] + 5'(exits[4*n]) + 5'(exits[4*n+1]) + 5'(exits[4*n+2]);
    end
  end

  // STREAM ENDS
  always_comb begin
    for (int j = 0; j < LINE_STREAMS; j++) begin
      for (int i = 0; i < 16; i++) begin
        stream_end[j][i] = exits[i] && (slot_rank[i] == 5'(j));
      end
    end
  end

  assign stream_count = (total > 5'(LINE_STREAMS)) ? 5'(LINE_STREAMS) : total;

endmodule
