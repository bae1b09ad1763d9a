// Prediction port shared by the two thread queues, served round robin.
module btb_top_pred_port
  import btb_pkg::*;
  import btb_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // QUEUES
  input  prediction_t [THREADS-1:0] head,
  input  logic [THREADS-1:0]        filled_next,
  input  logic [THREADS-1:0]        flush,        // redirect or BIST acting this cycle
  output logic [THREADS-1:0]        pop,

  // PORT
  output logic                      ftq_pred_valid,
  input  logic                      ftq_pred_ready,
  output logic                      ftq_pred_tid,
  output logic                      ftq_pred_hit,
  output logic [41:0]               ftq_pred_start,
  output logic [5:0]                ftq_pred_length,
  output logic [2:0]                ftq_pred_exit,
  output logic [41:0]               ftq_pred_next,
  output logic [41:0]               ftq_pred_target
);

  logic        offer_valid_q;
  logic        offer_tid_q;
  logic        last_tid_q;     // thread served last
  logic        taken;
  logic        hold;
  logic        last_tid;
  prediction_t offered;

  // OFFER
  // The offer is chosen a cycle ahead, so the port sees only registers and a
  // 2:1 mux. A redirect of the offered thread withdraws it at once.
  assign ftq_pred_valid = offer_valid_q && !flush[offer_tid_q];
  assign ftq_pred_tid   = offer_tid_q;
  assign offered        = head[offer_tid_q];

  assign ftq_pred_hit    = offered.hit;
  assign ftq_pred_start  = offered.start;
  assign ftq_pred_length = offered.length;
  assign ftq_pred_exit   = offered.exit_type;
  assign ftq_pred_next   = offered.next;
  assign ftq_pred_target = offered.target;

  // TRANSFER
  assign taken = ftq_pred_valid && ftq_pred_ready;
  assign hold  = ftq_pred_valid && !ftq_pred_ready;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      pop[t] = taken && (offer_tid_q == t[0]);
    end
  end

  // NEXT OFFER
  assign last_tid = taken ? offer_tid_q : last_tid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_tid_q   <= 1'b0;
      last_tid_q    <= 1'b1;
    end else begin
      last_tid_q <= last_tid;
      if (!hold) begin
        offer_valid_q <= |filled_next;
        offer_tid_q   <= (&filled_next) ? !last_tid : filled_next[1];
      end
    end
  end

endmodule
