// Memory test controller for every SRAM, and the core ready state it shares with the steering.
module btb_top_bist (
  input  logic        clk,
  input  logic        rst_n,            // registered at the port
  input  logic        port_rst_n,       // rst_n as it arrives at the port
  input  logic        start_request,    // one aclk cycle per accepted start
  input  logic [4:0]  partition_idle,

  // STATE
  output logic        core_ready,
  output logic        steer_enable,
  output logic        redirect_ready,
  output logic        starting,         // both threads stop at this edge
  output logic        flush,
  output logic        running,
  output logic        done,
  output logic [15:0] cycles,

  // BROADCAST COMMAND
  output logic        bist_run,
  output logic        bist_sel,
  output logic        bist_valid,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [2:0]  bist_background,
  output logic        bist_data,        // invert the background
  output logic        bist_cmp,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    SELECT,
    MARCH,
    FINISH
  } state_t;

  state_t     state_q;
  logic [2:0] wait_q;
  logic [2:0] element_q;
  logic [2:0] background_q;  // 1 to 7, then 0 for March C-
  logic       second_q;      // second operation of a two-operation element
  logic [7:0] word_q;
  logic       start_seen_q;
  logic       all_idle;
  logic       start;
  logic       last_op;
  logic       finish;

  assign all_idle = &partition_idle;

  // START DETECT
  // The request is an aclk register and stays high for two clk cycles. Only
  // its rising edge starts a run, and the edge register resets to 1, so a
  // request cut short or left high by either reset never starts a second one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen_q <= 1'b1;
    end else begin
      start_seen_q <= start_request;
    end
  end

  assign start = start_request && !start_seen_q && (state_q == IDLE) && core_ready;

  // CORE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= port_rst_n && (core_ready || all_idle);
    end
  end

  // ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0,
  // 5: up r0, 6: up r1. Data 0 is the background and 1 its complement.
  // Backgrounds 1 to 7 run elements 0, 1 and 6, and background 0 runs
  // March C- (elements 0 to 5), which leaves every word zero.
  logic       op_we;
  logic       op_data;
  logic [7:0] op_addr;
  logic       two_ops;
  logic       element_end;
  logic [2:0] element_next;

  assign two_ops = (element_q != 3'd0) && (element_q != 3'd5) && (element_q != 3'd6);
  assign op_we   = (element_q == 3'd0) || second_q;
  assign op_addr = ((element_q == 3'd3) || (element_q == 3'd4)) ? ~word_q : word_q;
  assign last_op = (element_q == 3'd5) && (word_q == 8'hff);
  assign finish  = (state_q == FINISH) && (wait_q == 3'd7);

  always_comb begin
    case (element_q)
      3'd1,
      3'd3:    op_data = second_q;
      3'd2,
      3'd4:    op_data = !second_q;
      3'd6:    op_data = 1'b1;
      default: op_data = 1'b0;
    endcase
  end

  assign element_end = (word_q == 8'hff) && !(two_ops && !second_q);

  always_comb begin
    if ((element_q == 3'd1) && (background_q != 3'd0)) begin
      element_next = 3'd6;
    end else if (element_q == 3'd6) begin
      element_next = 3'd0;
    end else begin
      element_next = element_q + 3'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      wait_q       <= 3'd0;
      element_q    <= 3'd0;
      background_q <= 3'd0;
      second_q     <= 1'b0;
      word_q       <= 8'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETTLE;
            wait_q  <= 3'd0;
          end
        end

        // Partitions see bist_run two edges late and may still take a fill or
        // a lookup meanwhile, so their idle flags are trusted only after this.
        SETTLE: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd7) begin
            state_q <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (all_idle) begin
            state_q      <= SELECT;
            element_q    <= 3'd0;
            background_q <= 3'd1;
            second_q     <= 1'b0;
            word_q       <= 8'd0;
          end
        end

        SELECT: begin
          state_q <= MARCH;
        end

        MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            word_q   <= word_q + 8'd1;
          end
          if (element_end) begin
            element_q <= element_next;
            if (element_q == 3'd6) begin
              background_q <= background_q + 3'd1;
            end
          end
          if (last_op) begin
            state_q <= FINISH;
            wait_q  <= 3'd0;
          end
        end

        // The last reads reach the fail bits a few cycles after they leave.
        FINISH: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd7) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run   <= 1'b0;
      bist_sel   <= 1'b0;
      bist_valid <= 1'b0;
      bist_we    <= 1'b0;
      bist_cmp   <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      bist_valid <= (state_q == MARCH);
      bist_we    <= (state_q == MARCH) && op_we;
      bist_cmp   <= (state_q == MARCH) && !op_we;
      if (start) begin
        bist_run <= 1'b1;
      end else if (finish) begin
        bist_run <= 1'b0;
      end
      if ((state_q == WAIT_IDLE) && all_idle) begin
        bist_sel <= 1'b1;
      end else if (finish) begin
        bist_sel <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == MARCH) begin
      bist_addr       <= op_addr;
      bist_background <= background_q;
      bist_data       <= op_data;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      cycles  <= 16'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        done    <= 1'b0;
        cycles  <= 16'd0;
      end else if (running) begin
        if (cycles != 16'hffff) begin
          cycles <= cycles + 16'd1;
        end
        if (finish) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // STEERING CONTROL
  // The threads are flushed in the cycle after the start, together with a
  // redirect taken in the start cycle, and the flush wins.
  assign starting     = start;
  assign flush        = bist_clear;
  assign steer_enable = core_ready && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_ready <= 1'b0;
    end else begin
      redirect_ready <= port_rst_n && (core_ready || all_idle) && !start && !(running && !finish);
    end
  end

endmodule
