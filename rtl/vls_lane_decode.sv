// Operation classes of a lane micro-op.
module vls_lane_decode
  import vls_pkg::*;
(
  input  logic [5:0] op,
  output logic       barrier,
  output logic       alu,
  output logic       compare,
  output logic       multiply,
  output logic       widen_add,
  output logic       widen_multiply,
  output logic       narrow,
  output logic       mask_logic,
  output logic       mask_count,
  output logic       reduce,
  output logic       read_elem,
  output logic       write_elem,
  output logic       load,
  output logic       load_mask,
  output logic       store,
  output logic       store_mask,
  output logic       perm_out,
  output logic       perm_write,
  output logic       writes
);

  assign barrier = op == OP_BARRIER;
  assign alu = op >= OP_ADD && op <= OP_MOVE;
  assign compare = op >= OP_MSEQ && op <= OP_MSGT;
  assign multiply = op >= OP_MUL && op <= OP_NMSUB;
  assign widen_add = op >= OP_WADDU && op <= OP_WSUB;
  assign widen_multiply = op >= OP_WMULU && op <= OP_WMACCUS;
  assign narrow = op == OP_NSRL || op == OP_NSRA;
  assign mask_logic = op >= OP_MAND && op <= OP_MXNOR;
  assign mask_count = op == OP_CPOP || op == OP_FIRST;
  assign reduce = op == OP_REDUCE;
  assign read_elem = op == OP_READ_ELEM;
  assign write_elem = op == OP_WRITE_ELEM;
  assign load = op == OP_LOAD;
  assign load_mask = op == OP_LOAD_MASK;
  assign store = op == OP_STORE;
  assign store_mask = op == OP_STORE_MASK;
  assign perm_out = op == OP_PERM_OUT;
  assign perm_write = op == OP_PERM_WRITE;

  assign writes = alu | compare | multiply | widen_add | widen_multiply | narrow | mask_logic | write_elem | load
                | load_mask | perm_write;

endmodule
