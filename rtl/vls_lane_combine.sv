// One step of a reduction: two values of one kind combined.
module vls_lane_combine
  import vls_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [3:0]       kind,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] result
);

  always_comb begin
    case (kind)
      RED_AND: result = a & b;
      RED_OR: result = a | b;
      RED_XOR: result = a ^ b;
      RED_MINU: result = a < b ? a : b;
      RED_MIN: result = $signed(a) < $signed(b) ? a : b;
      RED_MAXU: result = a > b ? a : b;
      RED_MAX: result = $signed(a) > $signed(b) ? a : b;
      default: result = a + b;
    endcase
  end

endmodule
