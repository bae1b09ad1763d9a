// Shared field layouts, exit codes and address functions.
package btb_pkg;

  // SIZES
  localparam int WAYS         = 12;    // ways per slice, 4 to 16
  // Streams that one line keeps, at most WAYS and 16. Four, since a line's
  // streams reach all of a slice's ways in one write, and the slice's route
  // closes with a four-stream crossbar and not with a sixteen-stream one.
  localparam int LINE_STREAMS = 4;
  localparam int SLICES       = 4;
  localparam int QUEUE_LINES  = 4;     // line slots of a slice's write queue, a power of two
  localparam int THREADS      = 2;

  // EXIT TYPES
  localparam logic [2:0] EXIT_NONE     = 3'd0;
  localparam logic [2:0] EXIT_COND     = 3'd1;
  localparam logic [2:0] EXIT_JUMP     = 3'd2;
  localparam logic [2:0] EXIT_CALL     = 3'd3;
  localparam logic [2:0] EXIT_RETURN   = 3'd4;
  localparam logic [2:0] EXIT_INDIRECT = 3'd5;

  // ENTRY FIELDS
  localparam int ENTRY_BITS = 64;

  typedef struct packed {
    logic [1:0]  conf;
    logic [9:0]  tag;
    logic [3:0]  start;
    logic [4:0]  len_m1;
    logic [2:0]  exit_type;
    logic [39:0] target;
  } entry_t;

  // Partial tag of a stream's line: a fold of address bits 41:16.
  function automatic logic [9:0] tag_fold(input logic [41:0] addr);
    return addr[25:16] ^ addr[35:26] ^ {4'b0, addr[41:36]};
  endfunction

  // A return or an indirect exit stops the thread.
  function automatic logic exit_stops(input logic [2:0] exit_type);
    return (exit_type == EXIT_RETURN) || (exit_type == EXIT_INDIRECT);
  endfunction

endpackage
