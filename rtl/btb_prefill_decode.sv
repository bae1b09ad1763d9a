// Exit class and branch target of one instruction slot of a filled line.
module btb_prefill_decode
  import btb_pkg::*;
(
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] instr,       // bit 21 is offset bit 1
  // verilator lint_on UNUSEDSIGNAL
  input  logic [18:0] pc_low,      // slot address bits 20:2
  output logic [2:0]  exit_type,
  output logic [18:0] target_low,  // target bits 20:2
  output logic        high_up,     // target bits 41:21 are the line's plus one
  output logic        high_down    // or minus one
);

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic        is_branch;
  logic        is_jal;
  logic        is_jalr;
  logic        rd_link;
  logic        rs1_link;
  logic [18:0] branch_offset;       // immediate bits 20:2
  logic [18:0] jump_offset;
  logic [18:0] offset;
  logic [19:0] low_sum;

  // FIELDS
  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign rd     = instr[11:7];
  assign rs1    = instr[19:15];

  // OPCODE CLASS
  // Reserved branch encodings (funct3 2 and 3) and jalr with a non-zero
  // funct3 are not instructions, so they are not exits.
  assign is_branch = (opcode == 7'b1100011) && (funct3 != 3'b010) && (funct3 != 3'b011);
  assign is_jal    = opcode == 7'b1101111;
  assign is_jalr   = (opcode == 7'b1100111) && (funct3 == 3'b000);
  assign rd_link   = (rd == 5'd1) || (rd == 5'd5);
  assign rs1_link  = (rs1 == 5'd1) || (rs1 == 5'd5);

  always_comb begin
    exit_type = EXIT_NONE;
    if (is_branch) begin
      exit_type = EXIT_COND;
    end else if (is_jal && rd_link) begin
      exit_type = EXIT_CALL;
    end else if (is_jal) begin
      exit_type = EXIT_JUMP;
    end else if (is_jalr && (rd == 5'd0) && rs1_link) begin
      exit_type = EXIT_RETURN;
    end else if (is_jalr) begin
      exit_type = EXIT_INDIRECT;
    end
  end

  // IMMEDIATES
  // Offset bit 1 is dropped: without compressed instructions a target with
  // bit 1 set traps, and it never carries into bit 2.
  assign branch_offset = {{9{instr[31]}}, instr[7], instr[30:25], instr[11:9]};
  assign jump_offset   = {instr[31], instr[19:12], instr[20], instr[30:22]};
  assign offset        = is_jal ? jump_offset : branch_offset;

  // TARGET ADDER
  // Only the low 19 bits are added per slot. The high bits are the line's
  // own, one more or one less, and are put together once a stream has
  // chosen its exit slot.
  assign low_sum    = {1'b0, pc_low} + {1'b0, offset};
  assign target_low = low_sum[18:0];
  assign high_up    = low_sum[19] && !offset[18];
  assign high_down  = !low_sum[19] && offset[18];

endmodule
