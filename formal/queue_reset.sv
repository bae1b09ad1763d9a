// Proof that the slice's control mutant 104 (read_sent of the write queue keeps loading
// op_read during reset) changes no port of the queue that the slice uses, for every reset of
// MIN_RESET or more edges (make check-queue-reset-proof). The design's reset lasts at least
// four clk cycles at the pin and reaches the queue through one register, so the queue sees
// four edges; the proof runs at two, and its bad case at one, where it must fail.
//
// The original queue and the mutated copy (generated from the RTL into the build folder)
// share every input. The clock gate of the slice is a free enable, latched while clk is low
// as the gate cell does; it is open whenever the queue is reset or busy, the two terms of the
// slice's root enable that the queue drives (proved on the slice's RTL by
// formal/queue_environment.sv in the same check). The hold input is 1 in every cycle after a
// cycle of reset, since the slice's sweep starts on the first edge of reset (proved there
// too). The ways' categories, which the slice's groups class against line_tag, are free and
// equal while the two copies' line_tag agree, and free and independent while they differ.
// Every register starts at zero, and the inputs change only while clk is low.

// The clock is a free input of the proof: the registers take their edges wherever it rises.
module queue_reset_miter #(
  parameter int MIN_RESET = 2,
  parameter bit LEMMAS = 1'b1       // 0 in the bad case, which must fail at a port
) (
  input logic                          clk,
  input logic                          rst_n_in,
  input logic                          stream_valid_in,
  input logic [7:0]                    stream_set_in,
  input logic [63:0]                   stream_entry_in,
  input logic                          stream_last_in,
  input logic                          hold_in,
  input logic                          slot_lost_in,
  input logic [btb_pkg::WAYS-1:0][2:0] category_in,
  input logic [btb_pkg::WAYS-1:0][2:0] category_other_in,
  input logic                          gate_in
);
  localparam int WAYS = btb_pkg::WAYS;

  logic                  rst_n = 1'b0;
  logic                  stream_valid = 1'b0;
  logic [7:0]            stream_set = '0;
  logic [63:0]           stream_entry = '0;
  logic                  stream_last = 1'b0;
  logic                  hold = 1'b0;
  logic                  slot_lost = 1'b0;
  logic [WAYS-1:0][2:0]  category = '0;
  logic [WAYS-1:0][2:0]  category_other = '0;
  logic                  gate = 1'b1;

  always @(negedge clk) begin
    rst_n          <= rst_n_in;
    stream_valid   <= stream_valid_in;
    stream_set     <= stream_set_in;
    stream_entry   <= stream_entry_in;
    stream_last    <= stream_last_in;
    hold           <= hold_in;
    slot_lost      <= slot_lost_in;
    category       <= category_in;
    category_other <= category_other_in;
    gate           <= gate_in;
  end

  logic gated_clk;
  assign gated_clk = clk && gate;

  // THE TWO QUEUES
  logic [9:0]                    line_tag_o, line_tag_m;
  logic                          op_read_o, op_read_m;
  logic                          op_write_o, op_write_m;
  logic [7:0]                    op_set_o, op_set_m;
  logic [WAYS-1:0]               op_mask_o, op_mask_m;
  logic [WAYS-1:0][63:0]         write_data_o, write_data_m;
  logic                          credit_o, credit_m;
  logic                          busy_o, busy_m;
  logic                          empty_o, empty_m;
  logic [WAYS-1:0][2:0]          category_m;

  assign category_m = (line_tag_m == line_tag_o) ? category : category_other;

  btb_slice_queue u_original (
    .clk (clk), .gated_clk (gated_clk), .rst_n (rst_n),
    .stream_valid (stream_valid), .stream_set (stream_set), .stream_entry (stream_entry),
    .stream_last (stream_last), .hold (hold), .slot_lost (slot_lost), .read_category (category),
    .line_tag (line_tag_o), .op_read (op_read_o), .op_write (op_write_o), .op_set (op_set_o),
    .op_mask (op_mask_o), .write_data (write_data_o), .credit (credit_o), .busy (busy_o),
    .empty (empty_o)
  );

  btb_slice_queue_mutant u_mutant (
    .clk (clk), .gated_clk (gated_clk), .rst_n (rst_n),
    .stream_valid (stream_valid), .stream_set (stream_set), .stream_entry (stream_entry),
    .stream_last (stream_last), .hold (hold), .slot_lost (slot_lost), .read_category (category_m),
    .line_tag (line_tag_m), .op_read (op_read_m), .op_write (op_write_m), .op_set (op_set_m),
    .op_mask (op_mask_m), .write_data (write_data_m), .credit (credit_m), .busy (busy_m),
    .empty (empty_m)
  );

  // ENVIRONMENT
  // Counted on the clk edges: the edges so far, and the edges of the present reset.
  logic [3:0] edges = '0;
  logic [3:0] low_edges = '0;
  logic       rst_n_last = 1'b1;

  always @(posedge clk) begin
    if (edges != 4'hf) edges <= edges + 4'd1;
    if (!rst_n) begin
      if (low_edges != 4'hf) low_edges <= low_edges + 4'd1;
    end else begin
      low_edges <= '0;
    end
    rst_n_last <= rst_n;
  end

  // Judged while clk is low, when the inputs hold the values that the next edge takes.
  always @* begin
    if (!clk) begin
      if (int'(edges) < MIN_RESET) assume (!rst_n);
      if (rst_n && (low_edges != '0)) assume (int'(low_edges) >= MIN_RESET);
      if (!rst_n_last) assume (hold);
      if (!rst_n || busy_o) assume (gate);
    end
  end

  // LEMMAS
  // Invariants that make the proof inductive, proved with it. The copies differ only in
  // read_sent, one cycle into a reset, and in the line registers that it loads, which no
  // stage reads before it loads them again.
  if (LEMMAS) begin : g_lemmas
    always @* begin
      assert ((low_edges != '0) == !rst_n_last);                                  // lemma: count
      assert (u_original.slot_count    == u_mutant.slot_count);                    // lemma: equal
      assert (u_original.slot_complete == u_mutant.slot_complete);                 // lemma: equal
      assert (u_original.slot_read     == u_mutant.slot_read);                     // lemma: equal
      assert (u_original.slot_tag      == u_mutant.slot_tag);                      // lemma: equal
      assert (u_original.slot_set      == u_mutant.slot_set);                      // lemma: equal
      assert (u_original.slot_stream   == u_mutant.slot_stream);                   // lemma: equal
      assert (u_original.tail          == u_mutant.tail);                          // lemma: equal
      assert (u_original.read_line     == u_mutant.read_line);                     // lemma: equal
      assert (u_original.read_back     == u_mutant.read_back);                     // lemma: equal
      assert (u_original.key_valid     == u_mutant.key_valid);                     // lemma: equal
      assert (u_original.key_line      == u_mutant.key_line);                      // lemma: equal
      assert (u_original.select_valid  == u_mutant.select_valid);                  // lemma: equal
      assert (u_original.select_line   == u_mutant.select_line);                   // lemma: equal
      assert (u_original.write_valid   == u_mutant.write_valid);                   // lemma: equal
      assert (u_original.write_sent    == u_mutant.write_sent);                    // lemma: equal
      assert (u_original.credit        == u_mutant.credit);                        // lemma: equal
      assert (u_original.write_set     == u_mutant.write_set);                     // lemma: equal
      assert (u_original.write_mask    == u_mutant.write_mask);                    // lemma: equal
      assert (u_original.ahead         == u_mutant.ahead);                         // lemma: equal
      assert (u_original.line_way      == u_mutant.line_way);                      // lemma: equal
      assert (u_original.way_takes     == u_mutant.way_takes);                     // lemma: equal
      assert (u_original.select_mask   == u_mutant.select_mask);                   // lemma: equal
      assert (u_original.way_stream    == u_mutant.way_stream);                    // lemma: equal
      assert (u_original.write_data    == u_mutant.write_data);                    // lemma: equal
      if (u_original.read_sent != u_mutant.read_sent) assert (low_edges == 4'd1);  // lemma: sent
      if (u_original.read_sent) assert (u_original.slot_count[u_original.read_line] != '0);  // lemma: busy
      if (u_original.read_back) assert (u_original.back_line == u_mutant.back_line);         // lemma: line
      if (u_original.read_back) assert (u_original.line_tag == u_mutant.line_tag);           // lemma: tag
    end
  end

  // PORTS
  // The slice takes op_set and op_mask only with op_read or op_write, and line_tag only
  // through the categories above.
  always @* begin
    if (!clk) begin
      assert (op_read_m == op_read_o);                                  // property: read
      assert (op_write_m == op_write_o);                                // property: write
      if (op_read_o || op_write_o) assert (op_set_m == op_set_o);       // property: set
      if (op_read_o || op_write_o) assert (op_mask_m == op_mask_o);     // property: mask
      assert (write_data_m == write_data_o);                            // property: data
      assert (credit_m == credit_o);                                    // property: credit
      assert (busy_m == busy_o);                                        // property: busy
      assert (empty_m == empty_o);                                      // property: empty
    end
  end

  // COVERS
  // Reached in the check's cover run: the mutant's read_sent leaves the original's, and
  // reads, writes and credits follow a reset.
  always @* begin
    cover (u_original.read_sent != u_mutant.read_sent);
    if (!clk) begin
      cover (rst_n && rst_n_last && op_read_o);
      cover (rst_n && rst_n_last && op_write_o);
      cover (rst_n && credit_o);
    end
  end
endmodule
