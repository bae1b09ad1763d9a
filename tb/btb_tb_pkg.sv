package btb_tb_pkg;
  import btb_model_pkg::*;

  // The functions are compiled once each instead of inlined at every call, which keeps
  // the compiled bench small.

  // HASH
  function automatic bit [63:0] mix(bit [63:0] value); /*verilator no_inline_task*/
    value ^= value >> 30;
    value *= 64'hbf58_476d_1ce4_e5b9;
    value ^= value >> 27;
    value *= 64'h94d0_49bb_1331_11eb;
    value ^= value >> 31;
    return value;
  endfunction

  // INSTRUCTION ENCODING
  function automatic bit [31:0] op_addi(int rd, int rs1, int imm); /*verilator no_inline_task*/
    return {12'(imm), 5'(rs1), 3'b000, 5'(rd), 7'b0010011};
  endfunction

  function automatic bit [31:0] op_load(int rd, int rs1, int imm); /*verilator no_inline_task*/
    return {12'(imm), 5'(rs1), 3'b011, 5'(rd), 7'b0000011};
  endfunction

  function automatic bit [31:0] op_branch(addr_t pc, addr_t target, int funct3); /*verilator no_inline_task*/
    bit [41:0] offset;
    offset = target - pc;
    return {offset[12], offset[10:5], 5'd11, 5'd10, 3'(funct3), offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic bit [31:0] op_jal(addr_t pc, addr_t target, int rd); /*verilator no_inline_task*/
    bit [41:0] offset;
    offset = target - pc;
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'(rd), 7'b1101111};
  endfunction

  function automatic bit [31:0] op_jalr(int rd, int rs1); /*verilator no_inline_task*/
    return {12'd0, 5'(rs1), 3'b000, 5'(rd), 7'b1100111};
  endfunction

  function automatic bit [31:0] op_return(); /*verilator no_inline_task*/
    return op_jalr(0, 1);
  endfunction

  function automatic addr_t slot_pc(addr_t line, int slot); /*verilator no_inline_task*/
    return {line[41:6], 4'(slot), 2'b00};
  endfunction

  function automatic bit [31:0] slot_word(bit [511:0] data, int slot); /*verilator no_inline_task*/
    return data[32*slot +: 32];
  endfunction

  // SYNTHETIC PROGRAM
  // The instruction at any address of a code area is a fixed function of the address,
  // with branch targets inside the area.
  function automatic bit [31:0] code_word(addr_t pc, addr_t base, int lines); /*verilator no_inline_task*/
    bit [63:0] hash;
    int        kind;
    int        size;
    addr_t     target;
    bit [41:0] offset;
    hash = mix({22'd0, pc} ^ 64'h1234_5678_9abc_def0);
    kind = int'(hash[7:0] % 100);
    size = lines * 64;
    if (kind < 50) return op_addi(1 + int'(hash[12:8] % 31), int'(hash[17:13]), int'(hash[29:18]));
    if (kind < 66) return op_load(2 + int'(hash[12:8] % 29), int'(hash[17:13]), int'(hash[29:18]));
    if (kind < 80) begin
      offset = 42'(int'(hash[40:30] % 1024) * 4 - 2048);
      target = pc + offset;
      if (target < base || target >= base + 42'(size)) target = pc - offset;
      return op_branch(pc, target, int'(hash[44:42] % 6) < 2 ? int'(hash[44:42] % 6) : int'(hash[44:42] % 6) + 2);
    end
    target = base + 42'(int'(hash[51:36] % (lines * 16)) * 4);
    if (kind < 86) return op_jal(pc, target, hash[52] ? 0 : 6);
    if (kind < 91) return op_jal(pc, target, hash[52] ? 1 : 5);
    if (kind < 96) return op_jalr(0, hash[53] ? 1 : 5);
    return op_jalr(hash[54] ? 1 : 0, 6 + int'(hash[56:55]));
  endfunction

  function automatic bit [511:0] code_line(addr_t line, addr_t base, int lines); /*verilator no_inline_task*/
    bit [511:0] data;
    for (int slot = 0; slot < 16; slot++) data[32*slot +: 32] = code_word(slot_pc(line, slot), base, lines);
    return data;
  endfunction

endpackage
