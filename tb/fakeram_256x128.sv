module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [0:255];
  string            path;
  int               seen_change;
  int               fault;
  int               watch_change;
  int               watch;

  initial begin
    path         = $sformatf("%m");
    seen_change  = -1;
    fault        = -1;
    watch_change = -1;
    watch        = -1;
  end

  // FAULT SELECTION
  function automatic logic [WIDTH-1:0] with_fault(logic [WIDTH-1:0] word, bit writing);
    if (seen_change != btb_fault_pkg::change) begin
      seen_change = btb_fault_pkg::change;
      fault       = btb_fault_pkg::selects(path, WIDTH);
    end
    if (fault < 0) return word;
    return WIDTH'(btb_fault_pkg::damage(128'(word), writing, fault));
  endfunction

  // CLOCK WATCH
  always @(posedge clk) begin
    if (watch_change != btb_fault_pkg::change) begin
      watch_change = btb_fault_pkg::change;
      watch        = btb_fault_pkg::watches(path, WIDTH);
    end
    if (watch >= 0) btb_fault_pkg::clocked(watch);
  end

  // ACCESS
  // An unknown enable, write enable or address spoils every word, and the read data is
  // unknown after any cycle without an access.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ((^we_in) === 1'bx || (^addr_in) === 1'bx)) begin
      for (int i = 0; i < 256; i++) memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) memory[addr_in] <= with_fault(wd_in, 1'b1);
      rd_out <= with_fault(memory[addr_in], 1'b0);
    end else begin
      if (ce_in !== 1'b0) for (int i = 0; i < 256; i++) memory[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
