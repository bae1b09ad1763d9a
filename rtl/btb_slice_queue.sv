// Prefill write queue of a slice: QUEUE_LINES lines, each written in one read and one write slot.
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
  localparam int LINES      = btb_pkg::QUEUE_LINES;
  localparam int LINE_BITS  = $clog2(LINES);
  localparam int COUNT_BITS = $clog2(STREAMS + 1);
  localparam int RANK_BITS  = $clog2(WAYS);
  localparam int PAIRS      = WAYS * (WAYS - 1) / 2;

  // Bit of the pair (w, v), v < w, in a triangle of pair results
  function automatic int pair(input int w, input int v);
    return w * (w - 1) / 2 + v;
  endfunction

  typedef logic [LINE_BITS-1:0] line_t;

  // LINE SLOTS
  // A slot keeps the line's tag and set once and each stream's conf and
  // low 52 bits; every stream of a line carries the same tag.
  logic [LINES-1:0][COUNT_BITS-1:0]  slot_count;      // ungated
  logic [LINES-1:0]                  slot_complete;   // ungated
  logic [LINES-1:0]                  slot_read;       // ungated, read done and not yet handed to the write
  logic [LINES-1:0][9:0]             slot_tag;
  logic [LINES-1:0][7:0]             slot_set;
  logic [LINES-1:0][STREAMS-1:0][53:0] slot_stream;

  line_t  tail;                                       // ungated, slot taking streams
  logic   accept;
  logic   store;

  assign accept = stream_valid && !slot_complete[tail];
  assign store  = accept && (int'(slot_count[tail]) < STREAMS);

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < LINES; s++) begin
      if (store && (tail == line_t'(s)) && (slot_count[s] == '0)) begin
        slot_tag[s] <= stream_entry[61:52];
        slot_set[s] <= stream_set;
      end
      for (int j = 0; j < STREAMS; j++) begin
        if (store && (tail == line_t'(s)) && (int'(slot_count[s]) == j)) begin
          slot_stream[s][j] <= {stream_entry[63:62], stream_entry[51:0]};
        end
      end
    end
  end

  // PIPELINE STATE
  // A line is read as soon as its first stream is in, and its ways are
  // chosen once its last stream is in. The stages after the read are KEY
  // (pair order), SELECT (way choice) and WRITE (write data), and each
  // holds one line. A line's slot is freed, and its credit returned, when
  // it moves into WRITE, which keeps its own set, mask and data.
  line_t  read_line;       // ungated, next line to read
  logic   read_sent;       // ungated, the background register holds a read of read_line
  logic   read_back;       // ungated, read data of back_line is on the SRAM outputs
  line_t  back_line;
  logic   key_valid;       // ungated
  line_t  key_line;
  logic   select_valid;    // ungated
  line_t  select_line;
  logic   write_valid;     // ungated
  logic   write_sent;      // ungated, the background register holds this write

  logic   read_taken;
  logic   write_taken;
  logic   key_move;
  logic   select_move;
  logic   rewrite;
  line_t  next_read;
  logic   read_ready;
  logic   read_clash;
  logic   read_room;
  logic [2:0] lines_after;

  logic [7:0]       write_set;
  logic [WAYS-1:0]  write_mask;

  assign read_taken  = read_sent && !slot_lost;
  assign write_taken = write_sent && !slot_lost;

  // Every stage after the read moves on whenever the stage ahead of it is
  // free or being freed, and never waits for hold.
  assign select_move = select_valid && (!write_valid || write_taken);
  assign key_move    = key_valid && slot_complete[key_line] && (!select_valid || select_move);

  // SRAM OPERATION
  // Writes go first. A read waits while an earlier line of its set is not
  // yet written, unless that write is taken in this slot, so the read
  // always sees it. A read also waits while three lines are past their
  // reads, which leaves KEY free when its data comes back.
  assign rewrite   = write_valid && !write_taken;
  assign next_read = read_taken ? read_line + 1'b1 : read_line;

  assign read_ready = (slot_count[next_read] != '0) && !slot_read[next_read];

  always_comb begin
    read_clash = rewrite && (write_set == slot_set[next_read]);
    for (int s = 0; s < LINES; s++) begin
      if ((slot_read[s] || (read_taken && (read_line == line_t'(s))))
          && (slot_set[s] == slot_set[next_read])) begin
        read_clash = 1'b1;
      end
    end
  end

  assign lines_after = 3'(read_taken) + 3'(read_back) + 3'(key_valid) + 3'(select_valid) + 3'(rewrite);
  assign read_room   = lines_after <= 3'd2;

  always_comb begin
    op_write = 1'b0;
    op_read  = 1'b0;
    op_set   = slot_set[next_read];
    op_mask  = select_mask;
    if (!hold) begin
      if (rewrite) begin
        op_write = 1'b1;
        op_set   = write_set;
        op_mask  = write_mask;
      end else if (select_move) begin
        op_write = 1'b1;
        op_set   = slot_set[select_line];
      end else if (read_ready && !read_clash && read_room) begin
        op_read = 1'b1;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count    <= '0;
      slot_complete <= '0;
      slot_read     <= '0;
      tail          <= '0;
      read_line     <= '0;
      read_sent     <= 1'b0;
      read_back     <= 1'b0;
      key_valid     <= 1'b0;
      select_valid  <= 1'b0;
      write_valid   <= 1'b0;
      write_sent    <= 1'b0;
      credit        <= 1'b0;
    end else begin
      read_sent    <= op_read;
      read_back    <= read_taken;
      write_sent   <= op_write;
      credit       <= select_move;
      key_valid    <= read_back || (key_valid && !key_move);
      select_valid <= key_move || (select_valid && !select_move);
      write_valid  <= select_move || rewrite;
      if (read_taken) begin
        read_line            <= read_line + 1'b1;
        slot_read[read_line] <= 1'b1;
      end
      if (store) begin
        slot_count[tail] <= slot_count[tail] + 1'b1;
      end
      if (accept && stream_last) begin
        slot_complete[tail] <= 1'b1;
        tail                <= tail + 1'b1;
      end
      if (select_move) begin
        slot_count[select_line]    <= '0;
        slot_complete[select_line] <= 1'b0;
        slot_read[select_line]     <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_taken) begin
      back_line <= read_line;
    end
    if (read_back) begin
      key_line <= back_line;
    end
    if (key_move) begin
      select_line <= key_line;
    end
    if (select_move) begin
      write_set  <= slot_set[select_line];
      write_mask <= select_mask;
    end
  end

  // Tag of the line whose read data comes back in the next cycle
  always_ff @(posedge gated_clk) begin
    if (read_sent) begin
      line_tag <= slot_tag[read_line];
    end
  end

  assign busy  = (slot_count != '0) || write_valid;
  assign empty = (slot_count == '0) && !write_valid;

  // WAY CATEGORIES
  // Order of use: ways of this line, then invalid, then conf 1, 2 and 3.
  // Each group classes its own ways, and the pairwise order is compared
  // here, beside the read, so that the next cycle holds only the counting.
  logic [PAIRS-1:0]           read_ahead;     // way v comes before way w, for v < w
  logic [PAIRS-1:0]           ahead;
  logic [WAYS-1:0]            line_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < w; v++) begin
        read_ahead[pair(w, v)] = read_category[v] <= read_category[w];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_back) begin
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
      way_written[w] = int'(rank[w]) < int'(slot_count[key_line]);
      way_cleared[w] = line_way[w] && !way_written[w];
    end
  end

  logic [WAYS-1:0][RANK_BITS-1:0] way_stream;     // stream that way w takes
  logic [WAYS-1:0]                way_takes;      // way w takes a stream
  logic [WAYS-1:0]                select_mask;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      way_takes   <= '0;
      select_mask <= '0;
    end else if (key_move) begin
      way_takes   <= way_written;
      select_mask <= way_written | way_cleared;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (key_move) begin
      way_stream <= rank;
    end
  end

  // WRITE DATA
  // Loaded whenever WRITE is not holding a write, so it reads zero from the
  // second edge of reset on, which is what the sweep writes. A cleared way
  // takes no stream and gets zero.
  logic [STREAMS-1:0][53:0]    select_stream;
  logic [9:0]                  select_tag;
  logic [WAYS-1:0][63:0]       write_next;

  assign select_stream = slot_stream[select_line];
  assign select_tag    = slot_tag[select_line];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_next[w] = '0;
      for (int j = 0; j < STREAMS; j++) begin
        if (way_takes[w] && (int'(way_stream[w]) == j)) begin
          write_next[w] = write_next[w] | {select_stream[j][53:52], select_tag, select_stream[j][51:0]};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rewrite) begin
      write_data <= write_next;
    end
  end

endmodule
