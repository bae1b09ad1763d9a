// Output buffer of one slice: holds one line and sends a stream a cycle.
module btb_prefill_outbuf
  import btb_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset_n,                         // registered
  input  logic        load,
  input  logic [9:0]  line_tag,
  input  logic [7:0]  line_set,
  input  logic [3:0]  line_last,                       // index of the line's last stream
  input  logic [51:0] line_streams [LINE_STREAMS],     // entry bits 51:0
  input  logic        credit_return,                   // registered pw_credit
  output logic        accept,
  output logic        busy,
  output logic        pw_valid,
  output logic        pw_last,
  output logic [7:0]  pw_set,
  output logic [ENTRY_BITS-1:0] pw_entry
);

  localparam int CREDIT_BITS = $clog2(QUEUE_LINES + 1);

  logic        held;        // a line is waiting or being sent
  logic        started;     // its credit is taken
  logic [CREDIT_BITS-1:0] credits;   // one a free line slot of the slice's write queue
  logic [3:0]  index;       // next stream to send
  logic [3:0]  last_index;
  logic        send;
  logic        send_last;
  logic        take_credit;
  logic [9:0]  tag_q;
  logic [7:0]  set_q;
  logic [51:0] streams_q [LINE_STREAMS];
  logic [51:0] stream;
  logic [1:0]  conf;

  // SEND
  assign send        = held && (started || (credits != '0));
  assign send_last   = send && (index == last_index);
  assign take_credit = send && !started;
  assign accept      = !held || send_last;
  assign busy        = held || pw_valid || (credits != CREDIT_BITS'(QUEUE_LINES));

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held       <= 1'b0;
      started    <= 1'b0;
      credits    <= CREDIT_BITS'(QUEUE_LINES);
      index      <= 4'd0;
      last_index <= 4'd0;
      pw_valid   <= 1'b0;
      pw_last    <= 1'b0;
    end else begin
      if (load) begin
        held <= 1'b1;
      end else if (send_last) begin
        held <= 1'b0;
      end

      if (send_last) begin
        started <= 1'b0;
      end else if (send) begin
        started <= 1'b1;
      end

      if (take_credit && !credit_return) begin
        credits <= credits - 1'b1;
      end else if (credit_return && !take_credit) begin
        credits <= credits + 1'b1;
      end

      if (load) begin
        index      <= 4'd0;
        last_index <= line_last;
      end else if (send) begin
        index <= index + 4'd1;
      end

      pw_valid <= send;
      pw_last  <= send_last;
    end
  end

  // LINE STORE
  always_ff @(posedge gated_clk) begin
    if (load) begin
      tag_q     <= line_tag;
      set_q     <= line_set;
      streams_q <= line_streams;
    end
  end

  // CHANNEL REGISTERS
  always_comb begin
    stream = 52'd0;
    for (int k = 0; k < LINE_STREAMS; k++) begin
      if (index == 4'(k)) begin
        stream = streams_q[k];
      end
    end
  end

  assign conf   = (stream[42:40] == EXIT_COND) ? 2'd2 : 2'd3;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pw_set   <= 8'd0;
      pw_entry <= '0;
    end else if (send) begin
      pw_set   <= set_q;
      pw_entry <= {conf, tag_q, stream};
    end
  end

endmodule
