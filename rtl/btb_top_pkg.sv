// Prediction record carried from the slices through the thread queues to the port.
package btb_top_pkg;

  typedef struct packed {
    logic        hit;
    logic [41:0] start;
    logic [5:0]  length;
    logic [2:0]  exit_type;
    logic [41:0] next;
    logic [41:0] target;
  } prediction_t;

endpackage
