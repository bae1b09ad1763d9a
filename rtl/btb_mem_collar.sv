// BIST collar: input select, local compare and sticky fail bit for one SRAM.
module btb_mem_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,       // synchronous, already registered
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_sel,
  input  logic             bist_valid,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [2:0]       bist_background,
  input  logic             bist_data,         // invert the background
  input  logic             bist_cmp,
  input  logic             bist_clear,
  output logic             fail
);

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic             check_pending;
  logic [2:0]       check_background;
  logic             check_data;
  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] expected_word;
  logic             mismatch;

  // BACKGROUND WORDS
  // Background b sets bit i to bit b-1 of i, and background 0 is solid. The
  // patterns are constants, so each word is one pattern and its polarity.
  logic [7:0][WIDTH-1:0] patterns;

  for (genvar b = 0; b < 8; b++) begin : g_background
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (b == 0) begin : g_solid
        assign patterns[b][i] = 1'b0;
      end else begin : g_alternate
        assign patterns[b][i] = ((i >> (b - 1)) & 1) == 1;
      end
    end
  end

  assign write_word = patterns[bist_background] ^ {WIDTH{bist_data}};

  // INPUT SELECT
  assign sram_ce    = bist_sel ? bist_valid : func_ce;
  assign sram_we    = bist_sel ? bist_we : func_we;
  assign sram_addr  = bist_sel ? bist_addr : func_addr;
  assign sram_wdata = bist_sel ? write_word : func_wdata;

  btb_sram #(.WIDTH(WIDTH)) u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata)
  );

  // COMPARE
  // The read data appears one cycle after the command, so the expected
  // background and polarity travel with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending    <= 1'b0;
      check_background <= 3'd0;
      check_data       <= 1'b0;
    end else begin
      check_pending    <= bist_sel && bist_valid && !bist_we && bist_cmp;
      check_background <= bist_background;
      check_data       <= bist_data;
    end
  end

  assign expected_word = patterns[check_background] ^ {WIDTH{check_data}};
  assign mismatch      = check_pending && (rdata != expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
