// Facts of the top's RTL that formal/queue_credit.sv builds its model on, proved on the
// top's RTL (make check-queue-credit-proof). The proof steps every register on one clock;
// every register named here is on the ungated clk. The SRAM macros' read data is free.

// For slice S: the top joins the prefill's write channel and credit of S to the slice's
// pins, both partitions take the top's clk and reset register, their pin registers load as
// the model's do, and the prefill loads the buffer of S only while it accepts a line.
module queue_credit_slice_properties (
  input logic        clk,
  input logic        top_clk,
  input logic        top_rst_n,
  input logic        top_reset_n_q,
  // prefill
  input logic        prefill_clk,
  input logic        prefill_rst_n,
  input logic        prefill_reset_n_q,
  input logic        prefill_pw_valid,
  input logic        prefill_pw_last,
  input logic [7:0]  prefill_pw_set,
  input logic [63:0] prefill_pw_entry,
  input logic        prefill_pw_credit,
  input logic        prefill_credit_q,
  input logic        buffer_clk,
  input logic        buffer_reset_n,
  input logic        buffer_load,
  input logic        buffer_accept,
  input logic        buffer_credit_return,
  input logic        buffer_pw_valid,
  input logic        buffer_pw_last,
  input logic        buffer_busy,
  input logic        prefill_busy,
  // slice
  input logic        slice_clk,
  input logic        slice_rst_n,
  input logic        slice_rst_n_q,
  input logic        slice_pw_valid,
  input logic        slice_pw_last,
  input logic [7:0]  slice_pw_set,
  input logic [63:0] slice_pw_entry,
  input logic        slice_pw_credit,
  input logic        slice_pw_valid_q,
  input logic        slice_pw_last_q,
  input logic [7:0]  slice_pw_set_q,
  input logic [63:0] slice_pw_entry_q,
  input logic        queue_clk,
  input logic        queue_rst_n,
  input logic        queue_stream_valid,
  input logic        queue_stream_last,
  input logic [7:0]  queue_stream_set,
  input logic [63:0] queue_stream_entry,
  input logic        queue_credit
);
  // The previous edge's values, and whether there was one.
  logic        stepped = 1'b0;
  logic        rst_n_last;
  logic        top_reset_last;
  logic        prefill_reset_last;
  logic        slice_reset_last;
  logic        pw_valid_last;
  logic        pw_last_last;
  logic [7:0]  pw_set_last;
  logic [63:0] pw_entry_last;
  logic        pw_credit_last;

  always @(posedge clk) begin
    stepped            <= 1'b1;
    rst_n_last         <= top_rst_n;
    top_reset_last     <= top_reset_n_q;
    prefill_reset_last <= prefill_reset_n_q;
    slice_reset_last   <= slice_rst_n_q;
    pw_valid_last      <= slice_pw_valid;
    pw_last_last       <= slice_pw_last;
    pw_set_last        <= slice_pw_set;
    pw_entry_last      <= slice_pw_entry;
    pw_credit_last     <= prefill_pw_credit;
  end

  always @* begin
    // Wires of the top and of the partitions.
    assert (prefill_clk == top_clk && slice_clk == top_clk);                  // property: clock
    assert (buffer_clk == top_clk && queue_clk == top_clk);                   // property: clock
    assert (prefill_rst_n == top_reset_n_q && slice_rst_n == top_reset_n_q);  // property: reset
    assert (buffer_reset_n == prefill_reset_n_q);                             // property: reset
    assert (queue_rst_n == slice_rst_n_q);                                    // property: reset
    assert (slice_pw_valid == prefill_pw_valid);                              // property: channel
    assert (slice_pw_last == prefill_pw_last);                                // property: channel
    assert (slice_pw_set == prefill_pw_set);                                  // property: channel
    assert (slice_pw_entry == prefill_pw_entry);                              // property: channel
    assert (prefill_pw_valid == buffer_pw_valid);                             // property: channel
    assert (prefill_pw_last == buffer_pw_last);                               // property: channel
    assert (prefill_pw_credit == slice_pw_credit);                            // property: channel
    assert (slice_pw_credit == queue_credit);                                 // property: channel
    assert (buffer_credit_return == prefill_credit_q);                        // property: channel
    assert (queue_stream_valid == slice_pw_valid_q);                          // property: channel
    assert (queue_stream_last == slice_pw_last_q);                            // property: channel
    assert (queue_stream_set == slice_pw_set_q);                              // property: channel
    assert (queue_stream_entry == slice_pw_entry_q);                          // property: channel
    // The prefill loads a buffer only while it accepts a line, and its busy takes the
    // buffer's.
    if (buffer_load) assert (buffer_accept);                                  // property: load
    if (buffer_busy) assert (prefill_busy);                                   // property: busy
    // Pin registers, from the second edge on.
    if (stepped) begin
      assert (top_reset_n_q == rst_n_last);                                   // property: register
      assert (prefill_reset_n_q == top_reset_last);                           // property: register
      assert (slice_rst_n_q == top_reset_last);                               // property: register
      assert (slice_pw_valid_q == (slice_reset_last && pw_valid_last));       // property: register
      assert (slice_pw_last_q == pw_last_last);                               // property: register
      assert (slice_pw_set_q == pw_set_last);                                 // property: register
      assert (slice_pw_entry_q == pw_entry_last);                             // property: register
      assert (prefill_credit_q == (prefill_reset_last && pw_credit_last));    // property: register
    end
  end
endmodule

// The prefill's idle flag falls whenever its busy is 1, on the edge on which the slice's
// flag would rise.
module queue_credit_idle_properties (
  input logic clk,
  input logic reset_n_q,
  input logic busy,
  input logic bist_idle
);
  logic stepped = 1'b0;
  logic busy_last;
  always @(posedge clk) begin
    stepped   <= 1'b1;
    busy_last <= busy || !reset_n_q;
  end
  always @* begin
    if (stepped && busy_last) assert (!bist_idle);                            // property: idle
  end
endmodule

bind btb_prefill queue_credit_idle_properties u_queue_credit_idle (
  .clk (clk), .reset_n_q (reset_n_q), .busy (busy), .bist_idle (bist_idle)
);

`define QUEUE_CREDIT_SLICE(S) \
bind btb_top queue_credit_slice_properties u_queue_credit_slice``S ( \
  .clk (clk), .top_clk (clk), .top_rst_n (rst_n), .top_reset_n_q (reset_n_q), \
  .prefill_clk (u_prefill.clk), .prefill_rst_n (u_prefill.rst_n), \
  .prefill_reset_n_q (u_prefill.reset_n_q), .prefill_pw_valid (u_prefill.pw_valid[S]), \
  .prefill_pw_last (u_prefill.pw_last[S]), .prefill_pw_set (u_prefill.pw_set[8*S +: 8]), \
  .prefill_pw_entry (u_prefill.pw_entry[64*S +: 64]), .prefill_pw_credit (u_prefill.pw_credit[S]), \
  .prefill_credit_q (u_prefill.credit_q[S]), \
  .buffer_clk (u_prefill.g_slice[S].u_buffer.clk), \
  .buffer_reset_n (u_prefill.g_slice[S].u_buffer.reset_n), \
  .buffer_load (u_prefill.g_slice[S].u_buffer.load), \
  .buffer_accept (u_prefill.g_slice[S].u_buffer.accept), \
  .buffer_credit_return (u_prefill.g_slice[S].u_buffer.credit_return), \
  .buffer_pw_valid (u_prefill.g_slice[S].u_buffer.pw_valid), \
  .buffer_pw_last (u_prefill.g_slice[S].u_buffer.pw_last), \
  .buffer_busy (u_prefill.g_slice[S].u_buffer.busy), .prefill_busy (u_prefill.busy), \
  .slice_clk (u_slice``S.clk), .slice_rst_n (u_slice``S.rst_n), .slice_rst_n_q (u_slice``S.rst_n_q), \
  .slice_pw_valid (u_slice``S.pw_valid), .slice_pw_last (u_slice``S.pw_last), \
  .slice_pw_set (u_slice``S.pw_set), .slice_pw_entry (u_slice``S.pw_entry), \
  .slice_pw_credit (u_slice``S.pw_credit), .slice_pw_valid_q (u_slice``S.pw_valid_q), \
  .slice_pw_last_q (u_slice``S.pw_last_q), .slice_pw_set_q (u_slice``S.pw_set_q), \
  .slice_pw_entry_q (u_slice``S.pw_entry_q), \
  .queue_clk (u_slice``S.u_queue.clk), .queue_rst_n (u_slice``S.u_queue.rst_n), \
  .queue_stream_valid (u_slice``S.u_queue.stream_valid), \
  .queue_stream_last (u_slice``S.u_queue.stream_last), \
  .queue_stream_set (u_slice``S.u_queue.stream_set), \
  .queue_stream_entry (u_slice``S.u_queue.stream_entry), \
  .queue_credit (u_slice``S.u_queue.credit) \
);

`QUEUE_CREDIT_SLICE(0)
`QUEUE_CREDIT_SLICE(1)
`QUEUE_CREDIT_SLICE(2)
`QUEUE_CREDIT_SLICE(3)
`undef QUEUE_CREDIT_SLICE
