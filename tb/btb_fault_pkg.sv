package btb_fault_pkg;

  typedef struct {
    string scope;        // instance name in the macro's path, such as u_slice2
    int    index;        // the first array index after the scope, -1 for any
    int    width;        // 64, 128 or 32 picks the macro type
    int    bit_index;
    bit    stuck;
    bit    bridged;      // bit_index and other_bit are shorted instead of stuck
    int    other_bit;
    bit    wired_or;     // the short reads as OR of both bits, else as AND
    bit    on_write;     // the short acts as the word is written, else as it is read
    bit    watch;        // changes nothing and only counts the macro's accesses and clock edges
    int    accesses;
    int    edges;        // rising edges at the macro's clk, with or without an access
    int    corrupted;    // words that this fault changed
    string matched;      // path of the macro that took it
  } fault_t;

  // SETTINGS
  // Faults add up until disarm. A macro takes the first whose scope holds it, and a scope
  // with no index holds many.
  fault_t faults [$];
  bit     armed     = 1'b0;
  int     change    = 0;      // bumped by arm and disarm so that models re-match

  // RESULTS
  int     corrupted = 0;      // words that any fault changed
  string  matched   = "";     // path of the last macro that took a fault

  function automatic void arm(string where, int array_index, int macro_width, int data_bit, bit value);
    fault_t fault;
    fault.scope     = where;
    fault.index     = array_index;
    fault.width     = macro_width;
    fault.bit_index = data_bit;
    fault.stuck     = value;
    fault.bridged   = 1'b0;
    fault.other_bit = 0;
    fault.wired_or  = 1'b0;
    fault.on_write  = 1'b0;
    fault.watch     = 1'b0;
    fault.accesses  = 0;
    fault.edges     = 0;
    fault.corrupted = 0;
    fault.matched   = "";
    if (!armed) begin
      corrupted = 0;
      matched   = "";
    end
    faults.push_back(fault);
    armed = 1'b1;
    change++;
  endfunction

  function automatic void arm_short(string where, int array_index, int macro_width, int first_bit, int second_bit,
                                    bit as_or, bit at_write);
    arm(where, array_index, macro_width, first_bit, 1'b0);
    faults[faults.size() - 1].bridged   = 1'b1;
    faults[faults.size() - 1].other_bit = second_bit;
    faults[faults.size() - 1].wired_or  = as_or;
    faults[faults.size() - 1].on_write  = at_write;
  endfunction

  function automatic void arm_watch(string where, int array_index, int macro_width);
    arm(where, array_index, macro_width, 0, 1'b0);
    faults[faults.size() - 1].watch = 1'b1;
  endfunction

  function automatic void disarm();
    faults.delete();
    armed = 1'b0;
    change++;
  endfunction

  // The word as the faulty macro stores it (writing) or returns it (reading).
  function automatic logic [127:0] damage(logic [127:0] word, bit writing, int which);
    logic [127:0] result;
    logic         joined;
    fault_t       fault;
    fault  = faults[which];
    result = word;
    if (fault.watch) begin
      faults[which].accesses++;
      return result;
    end
    if (!fault.bridged && !writing) begin
      result[fault.bit_index] = fault.stuck;
    end else if (fault.bridged && writing == fault.on_write) begin
      joined = fault.wired_or ? word[fault.bit_index] | word[fault.other_bit]
                              : word[fault.bit_index] & word[fault.other_bit];
      result[fault.bit_index] = joined;
      result[fault.other_bit] = joined;
    end
    if (result != word) begin
      corrupted++;
      faults[which].corrupted++;
    end
    return result;
  endfunction

  // The armed fault that a macro of this width at this path takes, or -1.
  function automatic int selects(string path, int macro_width);
    foreach (faults[k])
      if (macro_width == faults[k].width && in_scope(path, faults[k].scope, faults[k].index)) begin
        faults[k].matched = path;
        matched           = path;
        return k;
      end
    return -1;
  endfunction

  // The watch that a macro of this width at this path takes, or -1. Unlike selects it sets
  // no matched path, so a macro that is clocked but never accessed does not show there.
  function automatic int watches(string path, int macro_width);
    foreach (faults[k])
      if (macro_width == faults[k].width && in_scope(path, faults[k].scope, faults[k].index))
        return faults[k].watch ? k : -1;
    return -1;
  endfunction

  function automatic void clocked(int which);
    faults[which].edges++;
  endfunction

  function automatic bit in_scope(string path, string scope, int index);
    int start;
    int value;
    bit digits;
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
