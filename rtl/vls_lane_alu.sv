// Single-cycle SIMD integer ALU of a lane on 8, 16 and 32-bit elements.
module vls_lane_alu
  import vls_pkg::*;
(
  input  logic [5:0]  op,
  input  logic [1:0]  sew,
  input  logic [31:0] op1,
  input  logic [63:0] op2,
  input  logic [3:0]  merge_bits,      // v0 bits of the word's elements
  output logic [31:0] result,
  output logic [3:0]  compare_bits
);

  // CLASSES
  logic widen;
  logic widen_signed;
  logic narrow;
  logic arith;
  logic [1:0] add_width;

  assign widen = op >= OP_WADDU && op <= OP_WSUB;
  assign widen_signed = op == OP_WADD || op == OP_WSUB;
  assign narrow = op == OP_NSRL || op == OP_NSRA;
  assign arith = op == OP_SRA || op == OP_NSRA;
  assign add_width = widen ? sew + 2'd1 : sew;

  // WIDENED SOURCES
  // Widening operations find their source half in the low 16 bits of each operand.
  function automatic logic [31:0] widen_half(logic [15:0] half, logic [1:0] width, logic sign);
    if (width == SEW_8) begin
      return {{8{sign & half[15]}}, half[15:8], {8{sign & half[7]}}, half[7:0]};
    end
    return {{16{sign & half[15]}}, half};
  endfunction

  logic [31:0] source2;
  logic [31:0] source1;

  assign source2 = widen ? widen_half(op2[15:0], sew, widen_signed) : op2[31:0];
  assign source1 = widen ? widen_half(op1[15:0], sew, widen_signed) : op1;

  // ADDER
  // Spacer bits between bytes either pass the carry or start the next element with its own carry in.
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        carry_in;
  logic [2:0]  split;
  logic [34:0] spaced_x;
  logic [34:0] spaced_y;
  logic [35:0] spaced_sum;
  logic [31:0] sum;
  logic [3:0]  carry_out;

  always_comb begin
    if (op == OP_ADD || op == OP_WADDU || op == OP_WADD) begin
      add_x = source2;
      add_y = source1;
      carry_in = 1'b0;
    end else if (op == OP_RSUB) begin
      add_x = source1;
      add_y = ~source2;
      carry_in = 1'b1;
    end else begin
      add_x = source2;
      add_y = ~source1;
      carry_in = 1'b1;
    end
  end

  assign split = {add_width == SEW_8, add_width != SEW_32, add_width == SEW_8};

  always_comb begin
    spaced_x = {add_x[31:24], split[2] ? carry_in : 1'b1, add_x[23:16], split[1] ? carry_in : 1'b1, add_x[15:8],
                split[0] ? carry_in : 1'b1, add_x[7:0]};
    spaced_y = {add_y[31:24], split[2] & carry_in, add_y[23:16], split[1] & carry_in, add_y[15:8],
                split[0] & carry_in, add_y[7:0]};
  end

  assign spaced_sum = {1'b0, spaced_x} + {1'b0, spaced_y} + {35'd0, carry_in};
  assign sum = {spaced_sum[34:27], spaced_sum[25:18], spaced_sum[16:9], spaced_sum[7:0]};
  assign carry_out = {spaced_sum[35], spaced_sum[26], spaced_sum[17], spaced_sum[8]};

  // COMPARES
  logic [3:0] byte_equal;
  logic [3:0] equal;
  logic [3:0] below;
  logic [3:0] less;
  logic [3:0] sign2;
  logic [3:0] sign1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_equal[b] = op2[8 * b +: 8] == op1[8 * b +: 8];
    end
    equal = '0;
    below = '0;
    sign2 = '0;
    sign1 = '0;
    case (sew)
      SEW_8: begin
        equal = byte_equal;
        below = ~carry_out;
        sign2 = {op2[31], op2[23], op2[15], op2[7]};
        sign1 = {op1[31], op1[23], op1[15], op1[7]};
      end
      SEW_16: begin
        equal[1:0] = {&byte_equal[3:2], &byte_equal[1:0]};
        below[1:0] = ~{carry_out[3], carry_out[1]};
        sign2[1:0] = {op2[31], op2[15]};
        sign1[1:0] = {op1[31], op1[15]};
      end
      default: begin
        equal[0] = &byte_equal;
        below[0] = ~carry_out[3];
        sign2[0] = op2[31];
        sign1[0] = op1[31];
      end
    endcase
    for (int i = 0; i < 4; i++) begin
      less[i] = sign2[i] != sign1[i] ? sign2[i] : below[i];
    end
  end

  always_comb begin
    case (op)
      OP_MSEQ: compare_bits = equal;
      OP_MSNE: compare_bits = ~equal;
      OP_MSLTU: compare_bits = below;
      OP_MSLT: compare_bits = less;
      OP_MSLEU: compare_bits = below | equal;
      OP_MSLE: compare_bits = less | equal;
      OP_MSGTU: compare_bits = ~(below | equal);
      default: compare_bits = ~(less | equal);
    endcase
  end

  // MINIMUM, MAXIMUM AND MERGE
  logic [3:0]  take2;
  logic [31:0] pick;
  logic [31:0] merged;

  always_comb begin
    case (op)
      OP_MINU: take2 = below;
      OP_MIN: take2 = less;
      OP_MAXU: take2 = ~below;
      default: take2 = ~less;
    endcase
    for (int b = 0; b < 4; b++) begin
      pick[8 * b +: 8] = take2[b >> sew] ? op2[8 * b +: 8] : op1[8 * b +: 8];
      merged[8 * b +: 8] = merge_bits[b >> sew] ? op1[8 * b +: 8] : op2[8 * b +: 8];
    end
  end

  // SHIFT AMOUNTS
  // Each byte carries the amount of its element, reduced modulo the element width.
  logic [4:0] amount [8];
  logic [1:0] right_width;

  assign right_width = narrow ? sew + 2'd1 : sew;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (narrow && sew == SEW_8) begin
        amount[b] = {1'b0, op1[8 * (b / 2) +: 4]};
      end else if (narrow) begin
        amount[b] = op1[16 * (b / 4) +: 5];
      end else if (sew == SEW_8) begin
        amount[b] = {2'b00, op1[8 * (b % 4) +: 3]};
      end else if (sew == SEW_16) begin
        amount[b] = {1'b0, op1[16 * ((b / 2) % 2) +: 4]};
      end else begin
        amount[b] = op1[4:0];
      end
    end
  end

  // RIGHT SHIFTER
  logic [63:0] right_in;
  logic [63:0] right_out;
  logic [7:0]  fill;

  assign right_in = narrow ? op2 : {32'd0, op2[31:0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (right_width)
        2'd0: fill[b] = arith & right_in[8 * b + 7];
        2'd1: fill[b] = arith & right_in[8 * (b | 1) + 7];
        default: fill[b] = arith & right_in[8 * (b | 3) + 7];
      endcase
    end
  end

  always_comb begin
    logic [63:0] value;
    logic        in_element;
    value = right_in;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 64; i++) begin
        case (right_width)
          2'd0: in_element = (i % 8) + (1 << k) < 8;
          2'd1: in_element = (i % 16) + (1 << k) < 16;
          default: in_element = (i % 32) + (1 << k) < 32;
        endcase
        if (amount[i / 8][k]) begin
          right_out[i] = in_element ? value[(i + (1 << k)) % 64] : fill[i / 8];
        end else begin
          right_out[i] = value[i];
        end
      end
      value = right_out;
    end
  end

  // LEFT SHIFTER
  logic [31:0] left_out;

  always_comb begin
    logic [31:0] value;
    logic        in_element;
    value = op2[31:0];
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        case (sew)
          SEW_8: in_element = (i % 8) >= (1 << k);
          SEW_16: in_element = (i % 16) >= (1 << k);
          default: in_element = (i % 32) >= (1 << k);
        endcase
        if (amount[i / 8][k]) begin
          left_out[i] = in_element ? value[(i + 32 - (1 << k)) % 32] : 1'b0;
        end else begin
          left_out[i] = value[i];
        end
      end
      value = left_out;
    end
  end

  // NARROWED RESULT
  logic [31:0] narrowed;

  assign narrowed = sew == SEW_8 ? {right_out[55:48], right_out[39:32], right_out[23:16], right_out[7:0]}
                  : {right_out[47:32], right_out[15:0]};

  // RESULT
  always_comb begin
    case (op)
      OP_AND: result = op2[31:0] & op1;
      OP_OR: result = op2[31:0] | op1;
      OP_XOR: result = op2[31:0] ^ op1;
      OP_SLL: result = left_out;
      OP_SRL, OP_SRA: result = right_out[31:0];
      OP_MINU, OP_MIN, OP_MAXU, OP_MAX: result = pick;
      OP_MERGE: result = merged;
      OP_MOVE: result = op1;
      OP_NSRL, OP_NSRA: result = narrowed;
      OP_MAND: result = op2[31:0] & op1;
      OP_MNAND: result = ~(op2[31:0] & op1);
      OP_MANDN: result = op2[31:0] & ~op1;
      OP_MOR: result = op2[31:0] | op1;
      OP_MNOR: result = ~(op2[31:0] | op1);
      OP_MORN: result = op2[31:0] | ~op1;
      OP_MXOR: result = op2[31:0] ^ op1;
      OP_MXNOR: result = ~(op2[31:0] ^ op1);
      default: result = sum;
    endcase
  end

endmodule
