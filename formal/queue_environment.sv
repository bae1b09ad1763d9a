// Properties of the slice that formal/queue_reset.sv assumes, proved on the slice's RTL
// (make check-queue-reset-proof). The proof steps every register on one clock. Both
// properties rest on registers of the ungated clk and on the terms of the root enable, so
// the gated registers, which the proof steps on every edge, do not enter them. The SRAM
// macros' read data is free.

// The two facts about the slice that the miter assumes, proved on the slice's RTL: the
// queue's hold is 1 in every cycle after a cycle of reset, and the root clock gate is open
// whenever the queue is reset or busy.
module queue_environment_properties (
  input logic clk,
  input logic rst_n_q,
  input logic queue_hold,
  input logic queue_busy,
  input logic root_enable
);
  logic rst_n_last = 1'b1;
  always @(posedge clk) rst_n_last <= rst_n_q;
  always @* begin
    if (!rst_n_last) assert (queue_hold);                      // property: hold
    if (!rst_n_q || queue_busy) assert (root_enable);          // property: gate
  end
endmodule

bind btb_slice queue_environment_properties u_queue_environment (
  .clk (clk), .rst_n_q (rst_n_q), .queue_hold (u_queue.hold), .queue_busy (queue_busy),
  .root_enable (root_enable)
);
