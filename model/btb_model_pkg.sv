package btb_model_pkg;

  // SIZES
  localparam int SLICES       = 4;
  localparam int SETS         = 256;
  localparam int WAYS         = btb_pkg::WAYS;
  localparam int LINE_STREAMS = 4;   // streams a line keeps, set here and not read from the RTL
  localparam int FOOT_WAYS    = 4;
  localparam int MERGE_DEPTH  = 4;

  // EXIT TYPES
  localparam bit [2:0] EXIT_NONE     = 3'd0;
  localparam bit [2:0] EXIT_COND     = 3'd1;
  localparam bit [2:0] EXIT_JUMP     = 3'd2;
  localparam bit [2:0] EXIT_CALL     = 3'd3;
  localparam bit [2:0] EXIT_RETURN   = 3'd4;
  localparam bit [2:0] EXIT_INDIRECT = 3'd5;

  typedef bit [41:0] addr_t;

  typedef struct packed {
    bit [1:0]  conf;
    bit [9:0]  tag;
    bit [3:0]  start;
    bit [4:0]  len_m1;
    bit [2:0]  exit_type;
    bit [39:0] target;
  } entry_t;

  typedef struct packed {
    bit        hit;
    addr_t     start;
    bit [5:0]  length;
    bit [2:0]  exit_type;
    addr_t     next;
    addr_t     target;
  } pred_t;

  typedef entry_t set_t [WAYS];

  // ADDRESS FIELDS
  function automatic bit [9:0] tag_of(addr_t addr); /*verilator no_inline_task*/
    return addr[25:16] ^ addr[35:26] ^ {4'b0, addr[41:36]};
  endfunction

  function automatic int slice_of(addr_t addr);
    return int'(addr[7:6]);
  endfunction

  function automatic int set_of(addr_t addr);
    return int'(addr[15:8]);
  endfunction

  function automatic addr_t next_line(addr_t addr); /*verilator no_inline_task*/
    addr_t line;
    line = {addr[41:6] + 36'd1, 6'd0};
    return line;
  endfunction

  function automatic bit stops(bit [2:0] exit_type);
    return exit_type == EXIT_RETURN || exit_type == EXIT_INDIRECT;
  endfunction

  function automatic string pred_text(pred_t pred);
    return $sformatf("hit %0d start %h length %0d exit %0d next %h target %h",
                     pred.hit, pred.start, pred.length, pred.exit_type, pred.next, pred.target);
  endfunction

  // LINE WRITE
  class line_write;
    int        slice;
    int        set;
    bit [9:0]  tag;
    addr_t     line;
    longint    cycle;
    entry_t    streams[$];
  endclass

  // RV64 DECODE
  // Returns the exit type of one instruction and, for B-type and jal, its target.
  function automatic bit [2:0] decode(bit [31:0] inst, addr_t pc, output addr_t target); /*verilator no_inline_task*/
    bit [6:0]  opcode;
    bit [4:0]  rd;
    bit [4:0]  rs1;
    bit [41:0] imm;
    opcode = inst[6:0];
    rd     = inst[11:7];
    rs1    = inst[19:15];
    target = '0;
    case (opcode)
      7'b1100011: begin
        imm    = {{30{inst[31]}}, inst[7], inst[30:25], inst[11:8], 1'b0};
        target = pc + imm;
        return EXIT_COND;
      end
      7'b1101111: begin
        imm    = {{22{inst[31]}}, inst[19:12], inst[20], inst[30:21], 1'b0};
        target = pc + imm;
        return (rd == 5'd1 || rd == 5'd5) ? EXIT_CALL : EXIT_JUMP;
      end
      7'b1100111: begin
        return (rd == 5'd0 && (rs1 == 5'd1 || rs1 == 5'd5)) ? EXIT_RETURN : EXIT_INDIRECT;
      end
      default: return EXIT_NONE;
    endcase
  endfunction

  // STREAM FORMING
  // Streams start at slot 0 and after each exit and end at the next exit; the first
  // LINE_STREAMS in slot order are kept, and a tail without an exit is not written.
  function automatic void form_streams(addr_t line, bit [511:0] data, bit [15:0] exits_marked,
                                       line_write write); /*verilator no_inline_task*/
    int     first;
    addr_t  pc;
    addr_t  target;
    bit [2:0] kind;
    entry_t entry;
    write.streams.delete();
    first = 0;
    for (int slot = 0; slot < 16; slot++) begin
      if (!exits_marked[slot]) continue;
      pc   = {line[41:6], slot[3:0], 2'b00};
      kind = decode(data[32*slot +: 32], pc, target);
      if (kind == EXIT_NONE) continue;
      if (write.streams.size() < LINE_STREAMS) begin
        entry.conf      = (kind == EXIT_COND) ? 2'd2 : 2'd3;
        entry.tag       = tag_of(line);
        entry.start     = first[3:0];
        entry.len_m1    = 5'(slot - first);
        entry.exit_type = kind;
        entry.target    = stops(kind) ? 40'd0 : target[41:2];
        write.streams.push_back(entry);
      end
      first = slot + 1;
    end
  endfunction

  // STUCK BIT
  // A bit of one way's SRAM of one slice that reads as a constant, to match a fault that
  // the bench places in that macro. Words are stored as written, so only reads change.
  typedef struct packed {
    bit       armed;
    bit [1:0] slice;
    bit [3:0] way;
    bit [5:0] data_bit;
    bit       value;
  } stuck_t;

  function automatic set_t read_set(set_t ways, int slice, stuck_t stuck); /*verilator no_inline_task*/
    set_t      seen;
    bit [63:0] word;
    seen = ways;
    if (stuck.armed && slice == int'(stuck.slice)) begin
      word                 = 64'(ways[stuck.way]);
      word[stuck.data_bit] = stuck.value;
      seen[stuck.way]      = entry_t'(word);
    end
    return seen;
  endfunction

  // LOOKUP IN ONE SET
  function automatic pred_t lookup_set(addr_t addr, set_t ways); /*verilator no_inline_task*/
    pred_t pred;
    int    best;
    int    offset;
    int    best_start;
    int    best_len;
    offset = int'(addr[5:2]);
    best   = -1;
    for (int way = 0; way < WAYS; way++) begin
      entry_t entry;
      entry = ways[way];
      if (entry.conf == 2'd0) continue;
      if (entry.tag != tag_of(addr)) continue;
      if (int'(entry.start) > offset || offset > int'(entry.start) + int'(entry.len_m1)) continue;
      if (best < 0 || int'(entry.start) > best_start ||
          (int'(entry.start) == best_start && int'(entry.len_m1) < best_len)) begin
        best       = way;
        best_start = int'(entry.start);
        best_len   = int'(entry.len_m1);
      end
    end
    pred.start = addr;
    if (best < 0) begin
      pred.hit       = 1'b0;
      pred.length    = 6'(16 - offset);
      pred.exit_type = EXIT_NONE;
      pred.target    = '0;
      pred.next      = next_line(addr);
    end else begin
      pred.hit       = 1'b1;
      pred.length    = 6'(best_start + best_len + 1 - offset);
      pred.exit_type = ways[best].exit_type;
      pred.target    = {ways[best].target, 2'b00};
      pred.next      = stops(pred.exit_type) ? '0 : pred.target;
    end
    return pred;
  endfunction

  // LINE WRITE INTO ONE SET
  // Ways of the same line first, then invalid ways, then the lowest confidence first (conf 1,
  // 2, then 3), each in way order; same-line ways left over are zeroed. Only a faulty SRAM
  // shows a conf 1 entry, since a line writes conf 2 or 3.
  function automatic void write_set(inout set_t ways, input line_write write, input stuck_t stuck); /*verilator no_inline_task*/
    int       order[$];
    int       same;
    bit [9:0] tag;
    set_t     seen;
    tag  = write.tag;
    seen = read_set(ways, write.slice, stuck);
    if (write.streams.size() == 0) return;
    for (int way = 0; way < WAYS; way++)
      if (seen[way].conf != 2'd0 && seen[way].tag == tag) order.push_back(way);
    same = order.size();
    for (int way = 0; way < WAYS; way++)
      if (seen[way].conf == 2'd0) order.push_back(way);
    for (int conf = 1; conf < 4; conf++)
      for (int way = 0; way < WAYS; way++)
        if (int'(seen[way].conf) == conf && seen[way].tag != tag) order.push_back(way);
    for (int j = 0; j < write.streams.size(); j++) ways[order[j]] = write.streams[j];
    for (int j = write.streams.size(); j < same; j++) ways[order[j]] = '0;
  endfunction

  // MODEL
  class btb_model;

    entry_t    table_ways [SLICES][SETS][WAYS];
    line_write pending [SLICES][$];

    bit        foot_valid [SETS][FOOT_WAYS];
    bit [1:0]  foot_age   [SETS][FOOT_WAYS];
    bit [24:0] foot_tag   [SETS][FOOT_WAYS];
    bit [127:0] foot_map  [SETS][FOOT_WAYS];
    bit        foot_unknown [SETS];

    int unsigned merged;
    int unsigned dropped;
    stuck_t      stuck;

    function new();
      clear_tables();
      merged  = 0;
      dropped = 0;
      stuck   = '0;
    endfunction

    function void set_fault(int slice, int way, int data_bit, bit value);
      stuck.armed    = 1'b1;
      stuck.slice    = 2'(slice);
      stuck.way      = 4'(way);
      stuck.data_bit = 6'(data_bit);
      stuck.value    = value;
    endfunction

    function void clear_fault();
      stuck.armed = 1'b0;
    endfunction

    // Reset sweep and the end of a March test both leave every word zero.
    function void clear_tables();
      for (int s = 0; s < SLICES; s++) begin
        pending[s].delete();
        for (int set = 0; set < SETS; set++)
          for (int way = 0; way < WAYS; way++) table_ways[s][set][way] = '0;
      end
      for (int set = 0; set < SETS; set++) begin
        foot_unknown[set] = 1'b0;
        for (int way = 0; way < FOOT_WAYS; way++) begin
          foot_valid[set][way] = 1'b0;
          foot_age[set][way]   = 2'd0;
          foot_tag[set][way]   = '0;
          foot_map[set][way]   = '0;
        end
      end
    endfunction

    function void reset_counters();
      merged  = 0;
      dropped = 0;
    endfunction

    // FOOTPRINT
    function bit is_footprint_record(bit valid, bit taken, bit [2:0] kind);
      return valid && taken && kind >= 3'd1 && kind <= 3'd5;
    endfunction

    // One record that the merge buffer took. Write-backs leave the buffer oldest first, so
    // applying records in arrival order gives the same table.
    function void merge(addr_t pc);
      int set;
      int way;
      int bit_index;
      set       = int'(pc[16:9]);
      bit_index = 16 * int'(pc[8:6]) + int'(pc[5:2]);
      merged++;
      way = foot_find(pc);
      if (way >= 0) begin
        foot_map[set][way][bit_index] = 1'b1;
        return;
      end
      way = -1;
      for (int w = 0; w < FOOT_WAYS && way < 0; w++)
        if (!foot_valid[set][w]) way = w;
      for (int w = 0; w < FOOT_WAYS && way < 0; w++)
        if (foot_age[set][w] == 2'd3) way = w;
      if (way < 0) way = 0;
      for (int w = 0; w < FOOT_WAYS; w++)
        if (w != way && foot_valid[set][w] && foot_age[set][w] != 2'd3) foot_age[set][w]++;
      foot_valid[set][way] = 1'b1;
      foot_age[set][way]   = 2'd0;
      foot_tag[set][way]   = pc[41:17];
      foot_map[set][way]   = '0;
      foot_map[set][way][bit_index] = 1'b1;
    endfunction

    // A record dropped for lack of a free merge entry; the bench says which set it leaves uncertain.
    function void drop(addr_t pc, bit known);
      dropped++;
      if (!known) foot_unknown[int'(pc[16:9])] = 1'b1;
    endfunction

    // A record whose fate is not known leaves its footprint set uncertain.
    function void forget(addr_t pc);
      foot_unknown[int'(pc[16:9])] = 1'b1;
    endfunction

    function int foot_find(addr_t addr);
      int set;
      set = int'(addr[16:9]);
      for (int w = 0; w < FOOT_WAYS; w++)
        if (foot_valid[set][w] && foot_tag[set][w] == addr[41:17]) return w;
      return -1;
    endfunction

    function bit [15:0] line_bitmap(addr_t line);
      int way;
      way = foot_find(line);
      if (way < 0) return '0;
      return foot_map[int'(line[16:9])][way][16 * int'(line[8:6]) +: 16];
    endfunction

    // FILL
    // Forms the line's streams from the footprint as it stands now and queues the line for
    // its slice; the slice writes lines in the order that they were accepted.
    function void fill(addr_t line, bit [511:0] data, longint cycle);
      line_write write;
      write = new();
      form_streams(line, data, line_bitmap(line), write);
      if (write.streams.size() == 0) return;
      write.slice = slice_of(line);
      write.set   = set_of(line);
      write.tag   = tag_of(line);
      write.line  = {line[41:6], 6'd0};
      write.cycle = cycle;
      pending[write.slice].push_back(write);
    endfunction

    function bit footprint_known(addr_t line);
      return !foot_unknown[int'(line[16:9])];
    endfunction

    // Lines accepted before the given cycle are taken as written.
    function void commit_before(longint cycle);
      for (int s = 0; s < SLICES; s++)
        while (pending[s].size() > 0 && pending[s][0].cycle < cycle) begin
          line_write write;
          set_t      ways;
          write = pending[s].pop_front();
          ways  = table_ways[s][write.set];
          write_set(ways, write, stuck);
          table_ways[s][write.set] = ways;
        end
    endfunction

    function void commit_all();
      commit_before(64'h7fff_ffff_ffff_ffff);
    endfunction

    function int pending_lines();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++) count += pending[s].size();
      return count;
    endfunction

    // LOOKUP
    function pred_t lookup(addr_t addr);
      set_t ways;
      ways = table_ways[slice_of(addr)][set_of(addr)];
      return lookup_set(addr, read_set(ways, slice_of(addr), stuck));
    endfunction

    // A lookup may see any prefix of the lines of its set that are still pending.
    function bit agrees(addr_t addr, pred_t seen, output pred_t expected);
      set_t ways;
      int   s;
      int   set;
      s        = slice_of(addr);
      set      = set_of(addr);
      ways     = table_ways[s][set];
      expected = lookup_set(addr, read_set(ways, s, stuck));
      if (expected == seen) return 1'b1;
      foreach (pending[s][i]) begin
        pred_t later;
        if (pending[s][i].set != set) continue;
        write_set(ways, pending[s][i], stuck);
        later = lookup_set(addr, read_set(ways, s, stuck));
        if (later == seen) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Start addresses of the line's streams in the table, for directed lookups.
    function void stream_starts(addr_t line, ref addr_t starts[$]);
      set_t ways;
      ways = table_ways[slice_of(line)][set_of(line)];
      starts.delete();
      for (int way = 0; way < WAYS; way++)
        if (ways[way].conf != 2'd0 && ways[way].tag == tag_of(line))
          starts.push_back({line[41:6], ways[way].start, 2'b00});
    endfunction

    function int valid_entries();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int set = 0; set < SETS; set++)
          for (int way = 0; way < WAYS; way++)
            if (table_ways[s][set][way].conf != 2'd0) count++;
      return count;
    endfunction

  endclass

endpackage
