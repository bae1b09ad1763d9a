// Proof that a slice's write queue never holds a line in a slot while the prefill's output
// buffer for that slice reports itself idle (make check-queue-credit-proof). The slice's BIST
// idle flag takes the queue's empty, whose term slot_count == 0 the slice's control mutant
// 105 drops. The prefill's flag is registered on the same clk edge and is 0 after any cycle
// in which a buffer is busy. With this property the prefill's flag is therefore 0 in every
// cycle in which the two forms of the slice's flag differ, and the top's AND of the five
// flags is the same for both. The same check shows, on the flattened RTL, that the queue's
// empty reaches no register but the slice's flag and that the AND is the only reader of the
// five flags (scripts/check_flag_readers.py).
//
// The model joins the RTL's output buffer (btb_prefill_outbuf) and write queue
// (btb_slice_queue) as the top joins them, through the registers that stand between them in
// the RTL:
// - the top's reset register, and one register of it in each partition;
// - the slice's pin registers of pw_valid (reset), pw_last, pw_set and pw_entry (not reset);
// - the prefill's pin register of pw_credit (reset).
// These registers and wires, the prefill's loading of a buffer only while the buffer accepts
// a line, and the prefill's busy and idle flag are proved on the top's RTL by
// formal/queue_credit_environment.sv in the same check.
//
// Everything else that reaches the two modules is free: the pin reset (of any length), the
// line that the prefill loads and when, the queue's hold and slot_lost, and the ways'
// categories. Each partition's root clock gate is a free enable, latched while clk is low as
// the gate cell does. The slice's is open whenever the queue is reset or busy, and the
// queue's hold is 1 in every cycle after a cycle of reset: both are proved on the slice's RTL
// by formal/queue_environment.sv. The prefill's gate is left free, since the buffer's control
// registers are on the ungated clk. Every register starts at zero, and the inputs change
// only while clk is low.
//
// The check's bad cases: a buffer whose busy leaves out the credit count (BROKEN = 1,
// generated from the RTL into the build folder) must fail the property in a bounded run
// from reset, and a top with two slices' credits crossed must fail a fact of the
// environment.

module queue_credit_model #(
  parameter bit BROKEN = 1'b0,
  parameter bit LEMMAS = 1'b1       // 0 in the bad case
) (
  input logic                          clk,
  input logic                          rst_n_in,
  input logic                          load_in,
  input logic [9:0]                    line_tag_in,
  input logic [7:0]                    line_set_in,
  input logic [3:0]                    line_last_in,
  input logic [btb_pkg::LINE_STREAMS-1:0][51:0] line_streams_in,
  input logic                          hold_in,
  input logic                          slot_lost_in,
  input logic [btb_pkg::WAYS-1:0][2:0] category_in,
  input logic                          slice_gate_in,
  input logic                          prefill_gate_in
);
  localparam int WAYS    = btb_pkg::WAYS;
  localparam int STREAMS = btb_pkg::LINE_STREAMS;
  localparam int LINES   = btb_pkg::QUEUE_LINES;

  logic                  rst_n = 1'b0;
  logic                  load_request = 1'b0;
  logic [9:0]            line_tag = '0;
  logic [7:0]            line_set = '0;
  logic [3:0]            line_last = '0;
  logic [STREAMS-1:0][51:0] line_streams_packed = '0;
  logic                  hold = 1'b0;
  logic                  slot_lost = 1'b0;
  logic [WAYS-1:0][2:0]  category = '0;
  logic                  slice_gate = 1'b1;
  logic                  prefill_gate = 1'b1;

  always @(negedge clk) begin
    rst_n               <= rst_n_in;
    load_request        <= load_in;
    line_tag            <= line_tag_in;
    line_set            <= line_set_in;
    line_last           <= line_last_in;
    line_streams_packed <= line_streams_in;
    hold                <= hold_in;
    slot_lost           <= slot_lost_in;
    category            <= category_in;
    slice_gate          <= slice_gate_in;
    prefill_gate        <= prefill_gate_in;
  end

  logic slice_clk;
  logic prefill_clk;
  assign slice_clk   = clk && slice_gate;
  assign prefill_clk = clk && prefill_gate;

  // RESET REGISTERS
  logic top_reset_n_q = 1'b0;       // btb_top reset_n_q
  logic slice_rst_n_q = 1'b0;       // btb_slice rst_n_q
  logic prefill_reset_n_q = 1'b0;   // btb_prefill reset_n_q

  always @(posedge clk) begin
    top_reset_n_q     <= rst_n;
    slice_rst_n_q     <= top_reset_n_q;
    prefill_reset_n_q <= top_reset_n_q;
  end

  // PREFILL: OUTPUT BUFFER AND CREDIT PIN REGISTER
  logic                  accept;
  logic                  load;
  logic                  buffer_busy;
  logic                  pw_valid;
  logic                  pw_last;
  logic [7:0]            pw_set;
  logic [63:0]           pw_entry;
  logic                  pw_credit;
  logic                  credit_q = 1'b0;
  logic [51:0]           line_streams [STREAMS];

  always_comb begin
    for (int j = 0; j < STREAMS; j++) begin
      line_streams[j] = line_streams_packed[j];
    end
  end

  assign load = load_request && accept;

  always @(posedge clk) begin
    if (!prefill_reset_n_q) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pw_credit;
    end
  end

  if (BROKEN) begin : g_buffer
    btb_prefill_outbuf_broken u_buffer (
      .clk (clk), .gated_clk (prefill_clk), .reset_n (prefill_reset_n_q), .load (load),
      .line_tag (line_tag), .line_set (line_set), .line_last (line_last),
      .line_streams (line_streams), .credit_return (credit_q), .accept (accept),
      .busy (buffer_busy), .pw_valid (pw_valid), .pw_last (pw_last), .pw_set (pw_set),
      .pw_entry (pw_entry)
    );
  end else begin : g_buffer
    btb_prefill_outbuf u_buffer (
      .clk (clk), .gated_clk (prefill_clk), .reset_n (prefill_reset_n_q), .load (load),
      .line_tag (line_tag), .line_set (line_set), .line_last (line_last),
      .line_streams (line_streams), .credit_return (credit_q), .accept (accept),
      .busy (buffer_busy), .pw_valid (pw_valid), .pw_last (pw_last), .pw_set (pw_set),
      .pw_entry (pw_entry)
    );
  end

  // SLICE: PIN REGISTERS AND WRITE QUEUE
  logic                  pw_valid_q = 1'b0;
  logic                  pw_last_q = 1'b0;
  logic [7:0]            pw_set_q = '0;
  logic [63:0]           pw_entry_q = '0;

  always @(posedge clk) begin
    if (!slice_rst_n_q) begin
      pw_valid_q <= 1'b0;
    end else begin
      pw_valid_q <= pw_valid;
    end
    pw_set_q   <= pw_set;
    pw_entry_q <= pw_entry;
    pw_last_q  <= pw_last;
  end

  logic [9:0]            queue_line_tag;
  logic                  op_read;
  logic                  op_write;
  logic [7:0]            op_set;
  logic [WAYS-1:0]       op_mask;
  logic [WAYS-1:0][63:0] write_data;
  logic                  queue_busy;
  logic                  queue_empty;

  btb_slice_queue u_queue (
    .clk (clk), .gated_clk (slice_clk), .rst_n (slice_rst_n_q),
    .stream_valid (pw_valid_q), .stream_set (pw_set_q), .stream_entry (pw_entry_q),
    .stream_last (pw_last_q), .hold (hold), .slot_lost (slot_lost), .read_category (category),
    .line_tag (queue_line_tag), .op_read (op_read), .op_write (op_write), .op_set (op_set),
    .op_mask (op_mask), .write_data (write_data), .credit (pw_credit), .busy (queue_busy),
    .empty (queue_empty)
  );

  // ENVIRONMENT
  // The two facts of formal/queue_environment.sv, judged while clk is low, when the inputs
  // hold the values that the next edge takes.
  logic slice_rst_n_last = 1'b1;
  always @(posedge clk) slice_rst_n_last <= slice_rst_n_q;

  always @* begin
    if (!clk) begin
      if (!slice_rst_n_last) assume (hold);
      if (!slice_rst_n_q || queue_busy) assume (slice_gate);
    end
  end

  // LEMMAS
  // Invariants that make the proof inductive, proved with it. Every credit that the buffer
  // has out stands for one line: a line that holds a slot, a line whose first stream is on
  // its way to the queue, or a credit on its way back.
  logic [2:0] slots_taken;
  logic       first_sent;       // the first stream of a line, in the prefill's channel register
  logic       first_pinned;     // the first stream of a line, in the slice's pin register
  logic [2:0] lines_out;

  always_comb begin
    slots_taken = '0;
    for (int s = 0; s < LINES; s++) begin
      slots_taken = slots_taken + 3'(u_queue.slot_count[s] != '0);
    end
  end

  assign first_sent   = pw_valid && !(pw_valid_q && !pw_last_q);
  assign first_pinned = pw_valid_q && (u_queue.slot_count[u_queue.tail] == '0);
  assign lines_out    = slots_taken + 3'(first_sent) + 3'(first_pinned) + 3'(pw_credit) + 3'(credit_q);

  // The oldest line of the queue: the next to leave its slot for the write stage.
  localparam int LINE_BITS = $clog2(LINES);
  typedef logic [LINE_BITS-1:0] line_t;
  line_t head = '0;

  always @(posedge clk) begin
    if (!slice_rst_n_q) begin
      head <= '0;
    end else if (u_queue.select_move) begin
      head <= head + 1'b1;
    end
  end

  line_t lines_done;            // complete lines, oldest first, unless the queue is full
  logic  full;                  // every slot holds a complete line
  assign lines_done = u_queue.tail - head;
  assign full       = u_queue.slot_complete[u_queue.tail];

  if (LEMMAS) begin : g_lemmas
    always @* begin
      // Both partitions leave reset together, and every credit out is a line.
      assert (slice_rst_n_q == prefill_reset_n_q);                                     // lemma: reset
      assert (g_buffer.u_buffer.credits <= LINES);                                      // lemma: credits
      if (prefill_reset_n_q)
        assert (3'(LINES) - 3'(g_buffer.u_buffer.credits) == lines_out);                // lemma: credits
      // The buffer sends a line's streams on consecutive edges.
      assert (g_buffer.u_buffer.started == (pw_valid && !pw_last));                     // lemma: buffer
      if (g_buffer.u_buffer.started) assert (g_buffer.u_buffer.held);                   // lemma: buffer
      if (g_buffer.u_buffer.started) assert (g_buffer.u_buffer.index != '0);            // lemma: buffer
      if (g_buffer.u_buffer.held && !g_buffer.u_buffer.started)
        assert (g_buffer.u_buffer.index == '0);                                         // lemma: buffer
      if (g_buffer.u_buffer.held)
        assert (g_buffer.u_buffer.index <= g_buffer.u_buffer.last_index);               // lemma: buffer
      if (g_buffer.u_buffer.started && (g_buffer.u_buffer.index >= 4'd2))
        assert (pw_valid_q && !pw_last_q);                                              // lemma: buffer
      if (g_buffer.u_buffer.started && (g_buffer.u_buffer.index == 4'd1))
        assert (first_sent);                                                            // lemma: buffer
      if (pw_valid_q && !pw_last_q) assert (pw_valid);                                  // lemma: channel
      // Slots fill in ring order from head, and a line that is still coming in has its
      // next stream in the slice's pin register.
      if (full) assert (u_queue.tail == head);                                          // lemma: ring
      for (int s = 0; s < LINES; s++) begin
        if (full) begin
          assert (u_queue.slot_complete[s]);                                            // lemma: ring
          assert (u_queue.slot_count[s] != '0);                                         // lemma: ring
        end else if (line_t'(line_t'(s) - head) < lines_done) begin
          assert (u_queue.slot_complete[s]);                                            // lemma: ring
          assert (u_queue.slot_count[s] != '0);                                         // lemma: ring
        end else if (line_t'(s) != u_queue.tail) begin
          assert (!u_queue.slot_complete[s]);                                           // lemma: ring
          assert (u_queue.slot_count[s] == '0);                                         // lemma: ring
        end
      end
      if ((u_queue.slot_count[u_queue.tail] != '0) && !full) assert (pw_valid_q);       // lemma: ring
      if (pw_valid_q) assert (!full);                                                   // lemma: room
      // Lines pass the read, KEY and SELECT in ring order from head.
      if (u_queue.select_valid) assert (u_queue.select_line == head);                   // lemma: stage
      if (u_queue.key_valid)
        assert (u_queue.key_line == line_t'(head + line_t'(u_queue.select_valid)));     // lemma: stage
      if (u_queue.read_back)
        assert (u_queue.back_line == line_t'(head + line_t'(u_queue.select_valid)
                                             + line_t'(u_queue.key_valid)));           // lemma: stage
      assert (u_queue.read_line == line_t'(head + line_t'(u_queue.select_valid)
                                           + line_t'(u_queue.key_valid)
                                           + line_t'(u_queue.read_back)));             // lemma: stage
      for (int s = 0; s < LINES; s++) begin
        assert (u_queue.slot_read[s] ==
                ((u_queue.select_valid && (u_queue.select_line == line_t'(s)))
                 || (u_queue.key_valid && (u_queue.key_line == line_t'(s)))
                 || (u_queue.read_back && (u_queue.back_line == line_t'(s)))));        // lemma: stage
      end
      assert (3'(u_queue.read_sent) + 3'(u_queue.read_back) + 3'(u_queue.key_valid)
              + 3'(u_queue.select_valid) + 3'(u_queue.write_valid) <= 3'd3);           // lemma: room
      if (u_queue.read_sent) assert (u_queue.slot_count[u_queue.read_line] != '0);      // lemma: stage
      if (u_queue.read_back) assert (u_queue.slot_count[u_queue.back_line] != '0);      // lemma: stage
      if (u_queue.key_valid) assert (u_queue.slot_count[u_queue.key_line] != '0);       // lemma: stage
      if (u_queue.select_valid) assert (u_queue.slot_complete[u_queue.select_line]);    // lemma: stage
    end
  end

  // PROPERTY
  // With both partitions out of reset, a line in any slot keeps the buffer busy.
  always @* begin
    if (!clk) begin
      if (slice_rst_n_q && prefill_reset_n_q && (u_queue.slot_count != '0))
        assert (buffer_busy);                                           // property: credit
    end
  end

  // COVERS
  // Reached in the check's cover run: a line in a slot beside a write in progress, every
  // credit taken, a credit coming back, and a slot taken while the queue's write stage is
  // empty, the cycle in which the two forms of the slice's flag differ.
  always @* begin
    if (!clk) begin
      cover (slice_rst_n_q && (u_queue.slot_count != '0) && u_queue.write_valid);
      cover (prefill_reset_n_q && (g_buffer.u_buffer.credits == '0));
      cover (prefill_reset_n_q && credit_q);
      cover (slice_rst_n_q && (u_queue.slot_count != '0) && !u_queue.write_valid);
    end
  end
endmodule
