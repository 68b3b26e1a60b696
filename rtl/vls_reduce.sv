// Reduction tree over the four lanes' partials, with the vs1 element and the scalar moves.
module vls_reduce (
  input  logic             clk,
  input  logic             rst,

  // DISPATCHER
  input  logic             start,
  input  logic [3:0]       kind,
  input  logic [1:0]       sew,       // result width
  input  logic             with_vs1,
  output logic             done,
  output logic [63:0]      result,

  // LANES
  input  logic [3:0]       lane_valid,
  input  logic [3:0][31:0] lane_data
);

  import vls_pkg::*;

  typedef enum logic [2:0] {
    COMBINE_ADD,
    COMBINE_AND,
    COMBINE_OR,
    COMBINE_XOR,
    COMBINE_MINU,
    COMBINE_MIN,
    COMBINE_MAXU,
    COMBINE_MAX
  } combine_t;

  // One comparator serves both signednesses: flipping the sign bits turns a signed order into an unsigned one.
  function automatic logic [31:0] combine(input combine_t operation, input logic [31:0] a, input logic [31:0] b);
    logic flip;
    logic less;
    flip = (operation == COMBINE_MIN) || (operation == COMBINE_MAX);
    less = {a[31] ^ flip, a[30:0]} < {b[31] ^ flip, b[30:0]};
    case (operation)
      COMBINE_AND: combine = a & b;
      COMBINE_OR: combine = a | b;
      COMBINE_XOR: combine = a ^ b;
      COMBINE_MINU: combine = less ? a : b;
      COMBINE_MIN: combine = less ? a : b;
      COMBINE_MAXU: combine = less ? b : a;
      COMBINE_MAX: combine = less ? b : a;
      default: combine = a + b;
    endcase
  endfunction

  // OPERATION
  logic [3:0] kind_q;
  logic [1:0] sew_q;
  logic with_vs1_q;
  combine_t operation;
  logic element_only;
  logic reduction;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= RED_SUM;
      sew_q <= SEW_8;
      with_vs1_q <= 1'b0;
    end else if (start) begin
      kind_q <= kind;
      sew_q <= sew;
      with_vs1_q <= with_vs1;
    end
  end

  always_comb begin
    case (kind_q)
      RED_AND: operation = COMBINE_AND;
      RED_OR: operation = COMBINE_OR;
      RED_XOR: operation = COMBINE_XOR;
      RED_MINU: operation = COMBINE_MINU;
      RED_MIN: operation = COMBINE_MIN;
      RED_MAXU: operation = COMBINE_MAXU;
      RED_MAX: operation = COMBINE_MAX;
      RED_FIRST: operation = COMBINE_MINU;
      default: operation = COMBINE_ADD;
    endcase
  end

  assign element_only = (kind_q == RED_ELEMENT);
  assign reduction = (kind_q <= RED_WSUM);

  // LANE INPUT REGISTERS
  // Lane 0 sends the vs1 element first when the reduction has one.
  logic [3:0] held;
  logic vs1_held;
  logic [3:0][31:0] value;
  logic [31:0] vs1;
  logic [3:0] capture;
  logic capture_vs1;
  logic fire;
  logic [31:0] width_mask;

  assign capture_vs1 = lane_valid[0] && with_vs1_q && !vs1_held;
  assign capture = lane_valid & {3'b111, !capture_vs1};
  assign fire = held[0]
              && (element_only || (held[3:1] == 3'b111))
              && (vs1_held || !with_vs1_q);

  always_ff @(posedge clk) begin
    if (rst || start || fire) begin
      held <= 4'd0;
      vs1_held <= 1'b0;
    end else begin
      held <= held | capture;
      vs1_held <= vs1_held || capture_vs1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_value
    always_ff @(posedge clk) begin
      if (capture[l]) begin
        value[l] <= lane_data[l];
      end
    end
  end

  // The vs1 element arrives sign-extended, while unsigned partials are zero-extended, so an unsigned minimum or
  // maximum takes it at the element width.
  logic unsigned_order;

  assign unsigned_order = (operation == COMBINE_MINU) || (operation == COMBINE_MAXU);

  always_ff @(posedge clk) begin
    if (capture_vs1) begin
      vs1 <= unsigned_order ? (lane_data[0] & width_mask) : lane_data[0];
    end
  end

  // TREE
  // The level registers run freely, because their inputs hold still from the firing cycle until the result leaves.
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] total;
  logic [31:0] combined;
  logic [31:0] final_value;
  logic extend;
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    pair_low <= element_only ? value[0] : combine(operation, value[0], value[1]);
    pair_high <= combine(operation, value[2], value[3]);
    total <= element_only ? pair_low : combine(operation, pair_low, pair_high);
  end

  always_comb begin
    case (sew_q)
      SEW_8: width_mask = 32'h0000_00FF;
      SEW_16: width_mask = 32'h0000_FFFF;
      default: width_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign combined = with_vs1_q ? combine(operation, total, vs1) : total;

  always_ff @(posedge clk) begin
    final_value <= reduction ? (combined & width_mask) : combined;
    extend <= element_only || (kind_q == RED_FIRST);
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], fire};
    end
  end

  assign done = stage[2];
  assign result = {{32{extend && final_value[31]}}, final_value};

endmodule
