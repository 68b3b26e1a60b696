// Instruction record and micro-op shapes shared by the dispatcher's units.
package vls_dispatch_pkg;

  // MICRO-OP SHAPES
  localparam logic [3:0] SEQ_SINGLE = 4'd0;      // 32-bit words j of vd, vs2 and vs1
  localparam logic [3:0] SEQ_WIDEN = 4'd1;
  localparam logic [3:0] SEQ_NARROW = 4'd2;
  localparam logic [3:0] SEQ_COMPARE = 4'd3;
  localparam logic [3:0] SEQ_MASK = 4'd4;
  localparam logic [3:0] SEQ_COUNT = 4'd5;       // vcpop.m, vfirst.m
  localparam logic [3:0] SEQ_REDUCE = 4'd6;
  localparam logic [3:0] SEQ_MEMORY = 4'd7;
  localparam logic [3:0] SEQ_MEMORY_MASK = 4'd8; // vlm.v, vsm.v
  localparam logic [3:0] SEQ_PERM_OUT = 4'd9;    // first phase of a permute
  localparam logic [3:0] SEQ_PERM_WRITE = 4'd10;
  localparam logic [3:0] SEQ_GATHER = 4'd11;     // vrgather.vv second phase
  localparam logic [3:0] SEQ_KEEP = 4'd12;       // undisturbed elements of an overlap group

  // INSTRUCTION RECORD
  // One lane FIFO entry. The sequencer derives every per-lane count from vl, so single micro-ops
  // (vmv.x.s, vmv.s.x, a reduction result, a barrier) carry a made-up vl that gives lane 0 or every
  // lane exactly one micro-op. vl is held as its last element index and that index div 4 less one,
  // which leaves the lane's own (vl - lane - 1) div 4 a choice between two values.
  typedef struct packed {
    logic [3:0]  shape;
    logic [5:0]  op;
    logic [1:0]  sew;
    logic        masked;
    logic        scalar_op;
    logic        reads_vs2;
    logic        reads_vs1;
    logic        writes_vd;
    logic        reads_vd;      // multiply-add
    logic        mask_dest;
    logic        reads_mask;    // masked or merge
    logic        lower_bound;   // vslideup: body starts at the offset in scalar
    logic [4:0]  vd;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic        empty;           // vl = 0
    logic [12:0] last_element;    // vl - 1
    logic [10:0] last_quad_less;  // (vl - 1) div 4 - 1
    logic [31:0] scalar;
  } seq_record_t;

  function automatic seq_record_t set_length(seq_record_t record, logic [12:0] vl);
    seq_record_t result;
    result = record;
    result.empty = (vl == 13'd0);
    result.last_element = vl - 13'd1;
    result.last_quad_less = 11'((vl - 13'd5) >> 2);
    return result;
  endfunction

  // SINGLE MICRO-OP LENGTHS
  localparam logic [12:0] VL_LANE0_ONLY = 13'd1;
  localparam logic [12:0] VL_EVERY_LANE = 13'd4;
  localparam logic [12:0] VL_ONE_REGISTER = 13'd128;  // 16 64-bit words a lane at 32 bits

endpackage
