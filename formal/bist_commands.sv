// Properties of the BIST command lines, proved on the top's RTL (make check-bist-proofs).
// The SRAM macros' read data is free, and the proof steps every register on one clock. The
// properties rest on the BIST engine and the partitions' command registers, all on the
// ungated clk; the engine's start request, idle flags and core_ready are cut and free in
// every cycle, so the gated logic that drives them does not enter the proof.

// The top's rst_n is low for its minimum length, four clk cycles, from the first cycle on,
// and free afterwards.
module bist_reset_assumption (
  input logic clk,
  input logic rst_n
);
  logic [2:0] age = 3'd0;
  always @(posedge clk) if (age != 3'd7) age <= age + 3'd1;
  always @* if (age < 3'd4) assume (!rst_n);
endmodule

// A collar's compare term is 'bist_sel && bist_valid && !bist_we && bist_cmp'. A write and
// a compare never reach a collar together once the collar has seen its reset, so the term
// does not depend on !bist_we.
module bist_collar_properties (
  input logic clk,
  input logic rst_n,
  input logic bist_we,
  input logic bist_cmp
);
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  always @* if (reset_seen) assert (!(bist_we && bist_cmp));  // property: exclusive
endmodule

bind btb_top bist_reset_assumption u_reset_assumption (.clk(clk), .rst_n(rst_n));
bind btb_mem_collar bist_collar_properties u_properties (
  .clk(clk), .rst_n(rst_n), .bist_we(bist_we), .bist_cmp(bist_cmp)
);

// The engine loads its address, background and polarity registers only in MARCH. Loaded in
// every cycle instead, they would differ only in cycles in which no partition passes a BIST
// operation to its collars: a collar uses them only with bist_valid, at the SRAM's enable
// and in its compare one cycle later. The free registers below are loaded in every cycle,
// then pass one register stage like each partition's, and must equal the partitions'
// registers whenever a partition's bist_valid is 1, from the end of the first reset on.
module bist_address_properties (
  input logic clk
);
  logic [2:0] age = 3'd0;
  always @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  logic [7:0] free_addr;
  logic [2:0] free_background;
  logic       free_data;
  logic [7:0] stage_addr;
  logic [2:0] stage_background;
  logic       stage_data;

  always @(posedge clk) begin
    free_addr        <= u_bist.op_addr;
    free_background  <= u_bist.background_q;
    free_data        <= u_bist.op_data;
    stage_addr       <= free_addr;
    stage_background <= free_background;
    stage_data       <= free_data;
  end

  always @* if (age >= 3'd4) begin
    if (u_slice0.bist_valid_q)
      assert ({u_slice0.bist_addr_q, u_slice0.bist_background_q, u_slice0.bist_data_q} == {stage_addr, stage_background, stage_data});  // property: address
    if (u_slice1.bist_valid_q)
      assert ({u_slice1.bist_addr_q, u_slice1.bist_background_q, u_slice1.bist_data_q} == {stage_addr, stage_background, stage_data});  // property: address
    if (u_slice2.bist_valid_q)
      assert ({u_slice2.bist_addr_q, u_slice2.bist_background_q, u_slice2.bist_data_q} == {stage_addr, stage_background, stage_data});  // property: address
    if (u_slice3.bist_valid_q)
      assert ({u_slice3.bist_addr_q, u_slice3.bist_background_q, u_slice3.bist_data_q} == {stage_addr, stage_background, stage_data});  // property: address
    if (u_prefill.bist_valid_q)
      assert ({u_prefill.bist_addr_q, u_prefill.bist_background_q, u_prefill.bist_data_q} == {stage_addr, stage_background, stage_data});  // property: address
  end
endmodule

bind btb_top bist_address_properties u_address_properties (.clk(clk));
