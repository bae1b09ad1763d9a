// Prediction port shared by the two thread queues, with a ready bit for each thread.
module btb_top_pred_port
  import btb_pkg::*;
  import btb_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // QUEUES
  input  prediction_t [THREADS-1:0] head,
  input  logic [THREADS-1:0]        filled_kept,
  input  logic [THREADS-1:0]        filled_taken,
  input  logic [THREADS-1:0]        flush,        // redirect or BIST acting this cycle
  input  logic [THREADS-1:0]        flush_next,   // redirect or BIST start taken this cycle
  output logic [THREADS-1:0]        pop,
  output logic [THREADS-1:0]        offered_now,  // the registered offer names this thread

  // PORT
  output logic                      ftq_pred_valid,
  input  logic [THREADS-1:0]        ftq_pred_ready,
  output logic                      ftq_pred_tid,
  output logic                      ftq_pred_hit,
  output logic [41:0]               ftq_pred_start,
  output logic [5:0]                ftq_pred_length,
  output logic [2:0]                ftq_pred_exit,
  output logic [41:0]               ftq_pred_next,
  output logic [41:0]               ftq_pred_target
);

  localparam int READY_CASES = 2 ** THREADS;

  logic        offer_valid_q;
  logic        offer_tid_q;
  logic        last_tid_q;     // thread served last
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

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      offered_now[t] = offer_valid_q && (offer_tid_q == t[0]);
    end
  end

  // TRANSFER
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      pop[t] = ftq_pred_valid && (offer_tid_q == t[0]) && ftq_pred_ready[t];
    end
  end

  // NEXT OFFER
  // The next offer is worked out for each value of the ready bits, and the
  // bits pick one result just ahead of the registers, because they arrive
  // late in the cycle. A thread that is ready now is preferred, and a tie
  // goes to the thread not served last. An untaken offer stays unless the
  // other thread is the better choice. A thread redirected this cycle has
  // nothing to offer next cycle.
  logic [READY_CASES-1:0][THREADS-1:0] case_ready;
  logic [READY_CASES-1:0]              case_taken;
  logic [READY_CASES-1:0][THREADS-1:0] case_filled;
  logic [READY_CASES-1:0][THREADS-1:0] case_preferred;
  logic [READY_CASES-1:0][THREADS-1:0] case_choice;
  logic [READY_CASES-1:0]              case_valid;
  logic [READY_CASES-1:0]              case_tid;
  logic [READY_CASES-1:0]              case_last;

  always_comb begin
    for (int r = 0; r < READY_CASES; r++) begin
      case_ready[r]  = THREADS'(r);
      case_taken[r]  = ftq_pred_valid && case_ready[r][offer_tid_q];
      case_filled[r] = filled_kept & ~flush_next;
      if (case_taken[r]) begin
        case_filled[r][offer_tid_q] = filled_taken[offer_tid_q] && !flush_next[offer_tid_q];
      end
      case_preferred[r] = case_filled[r] & case_ready[r];
      case_choice[r]    = (case_preferred[r] != '0) ? case_preferred[r] : case_filled[r];

      case_last[r]  = case_taken[r] ? offer_tid_q : last_tid_q;
      case_valid[r] = |case_filled[r];
      case_tid[r]   = (&case_choice[r]) ? !case_last[r] : case_choice[r][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_tid_q   <= 1'b0;
      last_tid_q    <= 1'b1;
    end else begin
      offer_valid_q <= case_valid[ftq_pred_ready];
      offer_tid_q   <= case_tid[ftq_pred_ready];
      last_tid_q    <= case_last[ftq_pred_ready];
    end
  end

endmodule
