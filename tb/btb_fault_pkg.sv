package btb_fault_pkg;

  // SETTINGS
  bit    armed     = 1'b0;
  int    change    = 0;      // bumped by arm and disarm so that models re-match
  string scope     = "";     // instance name in the macro's path, such as u_slice2
  int    index     = -1;     // the first array index after the scope, -1 for any
  int    width     = 0;      // 64, 128 or 32 picks the macro type
  int    bit_index = 0;
  bit    stuck     = 1'b1;
  bit    bridged   = 1'b0;   // bit_index and other_bit are shorted instead of stuck
  int    other_bit = 0;
  bit    wired_or  = 1'b0;   // the bridge reads as OR of both bits, else as AND
  bit    on_write  = 1'b0;   // the bridge acts as the word is written, else as it is read

  // RESULTS
  int    corrupted = 0;      // reads that the fault changed
  string matched   = "";     // path of the last macro that took the fault

  function automatic void arm(string where, int array_index, int macro_width, int data_bit, bit value);
    scope     = where;
    index     = array_index;
    width     = macro_width;
    bit_index = data_bit;
    stuck     = value;
    bridged   = 1'b0;
    corrupted = 0;
    matched   = "";
    armed     = 1'b1;
    change++;
  endfunction

  function automatic void arm_short(string where, int array_index, int macro_width, int first_bit, int second_bit,
                                    bit as_or, bit at_write);
    arm(where, array_index, macro_width, first_bit, 1'b0);
    bridged   = 1'b1;
    other_bit = second_bit;
    wired_or  = as_or;
    on_write  = at_write;
  endfunction

  function automatic void disarm();
    armed = 1'b0;
    change++;
  endfunction

  // The word as the faulty macro stores it (writing) or returns it (reading).
  function automatic logic [127:0] damage(logic [127:0] word, bit writing);
    logic [127:0] result;
    logic         joined;
    result = word;
    if (!bridged && !writing) begin
      result[bit_index] = stuck;
    end else if (bridged && writing == on_write) begin
      joined = wired_or ? word[bit_index] | word[other_bit] : word[bit_index] & word[other_bit];
      result[bit_index] = joined;
      result[other_bit] = joined;
    end
    if (result != word) corrupted++;
    return result;
  endfunction

  // Whether a macro of this width at this path takes the armed fault.
  function automatic bit selects(string path, int macro_width);
    int start;
    int value;
    bit digits;
    if (!armed || macro_width != width) return 1'b0;
    start = -1;
    for (int i = 0; i + scope.len() <= path.len() && start < 0; i++)
      if (path.substr(i, i + scope.len() - 1) == scope) start = i + scope.len();
    if (start < 0) return 1'b0;
    if (index < 0) return 1'b1;
    for (int i = start; i < path.len(); i++) begin
      if (path[i] != "[") continue;
      value  = 0;
      digits = 1'b0;
      for (int j = i + 1; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
        value  = value * 10 + int'(path[j] - "0");
        digits = 1'b1;
      end
      if (digits) return value == index;
    end
    return 1'b0;
  endfunction

endpackage
