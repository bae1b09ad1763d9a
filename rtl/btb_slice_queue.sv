// Prefill write queue of a slice: two lines, each written in one read and one write slot.
module btb_slice_queue (
  input  logic                              clk,
  input  logic                              gated_clk,
  input  logic                              rst_n,           // registered at the pin
  input  logic                              stream_valid,
  input  logic [7:0]                        stream_set,
  input  logic [63:0]                       stream_entry,
  input  logic                              stream_last,
  input  logic                              hold,            // sweep or BIST owns the SRAMs
  input  logic                              slot_lost,       // the slot offered last cycle went to a lookup or to BIST
  input  logic [btb_pkg::WAYS-1:0][2:0]     read_category,   // classed against line_tag in the groups
  output logic [9:0]                        line_tag,
  output logic                              op_read,
  output logic                              op_write,
  output logic [7:0]                        op_set,
  output logic [btb_pkg::WAYS-1:0]          op_mask,
  output logic [btb_pkg::WAYS-1:0][63:0]    write_data,
  output logic                              credit,
  output logic                              busy,
  output logic                              empty
);

  localparam int WAYS       = btb_pkg::WAYS;
  localparam int STREAMS    = btb_pkg::LINE_STREAMS;
  localparam int COUNT_BITS = $clog2(STREAMS + 1);
  localparam int RANK_BITS  = $clog2(WAYS);
  localparam int PAIRS      = WAYS * (WAYS - 1) / 2;

  // Bit of the pair (w, v), v < w, in a triangle of pair results
  function automatic int pair(input int w, input int v);
    return w * (w - 1) / 2 + v;
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_SENT,
    STATE_KEY,
    STATE_SELECT,
    STATE_WRITE,
    STATE_WRITE_SENT
  } state_t;

  // LINE SLOTS
  logic [1:0][COUNT_BITS-1:0]       slot_count;      // ungated
  logic [1:0]                       slot_complete;   // ungated
  logic                             head;            // ungated
  logic [1:0][7:0]                  slot_set;
  logic [1:0][STREAMS-1:0][63:0]    slot_stream;

  logic tail;
  logic accept;
  logic store;

  assign tail   = slot_complete[head] ? !head : head;
  assign accept = stream_valid && !slot_complete[tail];
  assign store  = accept && (int'(slot_count[tail]) < STREAMS);

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (store && (tail == s[0]) && (slot_count[s] == '0)) begin
        slot_set[s] <= stream_set;
      end
      for (int j = 0; j < STREAMS; j++) begin
        if (store && (tail == s[0]) && (int'(slot_count[s]) == j)) begin
          slot_stream[s][j] <= stream_entry;
        end
      end
    end
  end

  // SLOT CONTROL
  state_t state;
  state_t state_next;
  logic   done;

  assign done = (state == STATE_WRITE_SENT) && !slot_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count    <= '0;
      slot_complete <= '0;
      head          <= 1'b0;
      state         <= STATE_IDLE;
      credit        <= 1'b0;
    end else begin
      state  <= state_next;
      credit <= done;
      if (done) begin
        slot_count[head]    <= '0;
        slot_complete[head] <= 1'b0;
        head                <= !head;
      end
      if (store) begin
        slot_count[tail] <= slot_count[tail] + 1'b1;
      end
      if (accept && stream_last) begin
        slot_complete[tail] <= 1'b1;
      end
    end
  end

  // A slot goes to the SRAMs at the next edge unless a lookup arrives at the
  // pin in the same cycle. The loss is seen one cycle later in slot_lost,
  // and the operation is offered again at once.
  always_comb begin
    state_next = state;
    op_read    = 1'b0;
    op_write   = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (slot_complete[head] && !hold) begin
          op_read    = 1'b1;
          state_next = STATE_READ_SENT;
        end
      end
      STATE_READ_SENT: begin
        if (!slot_lost) begin
          state_next = STATE_KEY;
        end else if (!hold) begin
          op_read = 1'b1;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_KEY: begin
        state_next = STATE_SELECT;
      end
      STATE_SELECT: begin
        state_next = STATE_WRITE;
      end
      STATE_WRITE: begin
        if (!hold) begin
          op_write   = 1'b1;
          state_next = STATE_WRITE_SENT;
        end
      end
      STATE_WRITE_SENT: begin
        if (!slot_lost) begin
          state_next = STATE_IDLE;
        end else if (!hold) begin
          op_write = 1'b1;
        end else begin
          state_next = STATE_WRITE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign op_set = slot_set[head];
  assign busy   = (state != STATE_IDLE) || slot_complete[head];
  assign empty  = (slot_count[0] == '0) && (slot_count[1] == '0);

  // WAY CATEGORIES
  // Order of use: ways of this line, then invalid, then conf 1, 2 and 3.
  // Each group classes its own ways, and the pairwise order is compared
  // here, beside the read, so that the next cycle holds only the counting.
  logic [PAIRS-1:0]           read_ahead;     // way v comes before way w, for v < w
  logic [PAIRS-1:0]           ahead;
  logic [WAYS-1:0]            line_way;

  assign line_tag = slot_stream[head][0][61:52];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < w; v++) begin
        read_ahead[pair(w, v)] = read_category[v] <= read_category[w];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == STATE_KEY) begin
      ahead <= read_ahead;
      for (int w = 0; w < WAYS; w++) begin
        line_way[w] <= read_category[w] == 3'd0;
      end
    end
  end

  // WAY ORDER
  logic [WAYS-1:0][RANK_BITS-1:0] rank;
  logic [WAYS-1:0]                way_written;
  logic [WAYS-1:0]                way_cleared;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rank[w] = '0;
      for (int v = 0; v < WAYS; v++) begin
        if ((v < w) && ahead[pair(w, v)]) begin
          rank[w] = rank[w] + 1'b1;
        end
        if ((v > w) && !ahead[pair(v, w)]) begin
          rank[w] = rank[w] + 1'b1;
        end
      end
      way_written[w] = int'(rank[w]) < int'(slot_count[head]);
      way_cleared[w] = line_way[w] && !way_written[w];
    end
  end

  logic [WAYS-1:0][RANK_BITS-1:0] way_stream;     // stream that way w takes
  logic [WAYS-1:0]                way_takes;      // way w takes a stream

  always_ff @(posedge gated_clk) begin
    if (!rst_n || done) begin
      way_takes <= '0;
      op_mask   <= '0;
    end else if (state == STATE_SELECT) begin
      way_takes <= way_written;
      op_mask   <= way_written | way_cleared;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == STATE_SELECT) begin
      way_stream <= rank;
    end
  end

  // WRITE DATA
  // Free-running, so it reads zero from the second edge of reset on, which
  // is what the sweep writes. A cleared way takes no stream and gets zero.
  logic [STREAMS-1:0][63:0]    head_stream;
  logic [WAYS-1:0][63:0]       write_next;

  assign head_stream = slot_stream[head];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_next[w] = '0;
      for (int j = 0; j < STREAMS; j++) begin
        if (way_takes[w] && (int'(way_stream[w]) == j)) begin
          write_next[w] = write_next[w] | head_stream[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    write_data <= write_next;
  end

endmodule
