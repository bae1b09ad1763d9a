// The prefill's guard on retire records, proved redundant on the top's RTL (make check-records-proof).
// The merge buffer takes a record only while records_on, whose terms reset_n_q and !sweep_q
// never matter: the top passes records to the prefill only while core_ready is 1, which it
// is only after every sweep has ended and until the reset reaches the prefill. So a
// record registered in the prefill always finds it out of reset with its sweep ended, and
// the merge buffer's take is the same with the guard or without it. The slices' outputs
// are free in every cycle, and so is the SRAMs' read data.

// The top's rst_n is low for its minimum length, four clk cycles, from the first cycle on,
// and every later reset lasts at least as long.
module records_reset_assumption (
  input logic clk,
  input logic rst_n
);
  logic [2:0] age = 3'd0;
  logic [2:0] low_run = 3'd0;   // cycles of rst_n low just before this one, up to 4
  always @(posedge clk) if (age != 3'd7) age <= age + 3'd1;
  always @(posedge clk) low_run <= rst_n ? 3'd0 : (low_run == 3'd4) ? 3'd4 : low_run + 3'd1;
  always @* if (age < 3'd4) assume (!rst_n);
  always @* if (rst_n && low_run != 3'd0) assume (low_run == 3'd4);
endmodule

// The lemmas carry the argument through the induction: the count of reset cycles follows
// the reset registers, core_ready is 1 only while the top's reset register is 1 and the
// prefill is out of reset with its sweep ended, and the prefill's idle flag is 1 only after
// its sweep.
module records_guard_properties (
  input logic clk
);
  logic [2:0] age = 3'd0;
  always @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  always @* if (age >= 3'd6) begin
    assert (u_records_reset.low_run <= 3'd4);                                        // lemma: reset count
    assert ((u_records_reset.low_run == 3'd0) == u_bist.rst_n);                      // lemma: reset count
    if (u_records_reset.low_run >= 3'd2) assert (!u_prefill.reset_n_q);              // lemma: reset count
    if (u_bist.core_ready) assert (u_bist.rst_n);                                    // lemma: top reset
    if (u_bist.core_ready) assert (u_prefill.reset_n_q && !u_prefill.sweep_q);       // lemma: prefill ready
    if (u_prefill.bist_idle_q) assert (!u_prefill.sweep_q);                          // lemma: idle after sweep
    if (u_prefill.record_valid_q != 2'b00) assert (u_prefill.reset_n_q && !u_prefill.sweep_q);  // property: guard
  end
endmodule

bind btb_top records_reset_assumption u_records_reset (.clk(clk), .rst_n(rst_n));
bind btb_top records_guard_properties u_records_guard (.clk(clk));
