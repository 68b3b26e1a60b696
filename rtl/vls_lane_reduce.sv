// Lane partials of reductions, mask counts and first-set searches.
module vls_lane_reduce
  import vls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        reduce,
  input  logic        first,
  input  logic        last,
  input  logic [1:0]  sew,
  input  logic [3:0]  kind,
  input  logic [31:0] source,
  input  logic [3:0]  active_elements,
  input  logic [4:0]  elem_word,         // elem div 32
  input  logic [5:0]  count,
  input  logic        found,
  input  logic [4:0]  position,
  input  logic [1:0]  lane_id,

  output logic [31:0] value
);

  // ELEMENTS
  // Values travel sign-extended for signed kinds and zero-extended otherwise. Inactive elements take the kind's
  // neutral value at the source width.
  logic        signed_kind;
  logic        widening;
  logic [31:0] neutral;
  logic [31:0] values [4];

  assign signed_kind = kind == RED_MIN || kind == RED_MAX || kind == RED_WSUM;
  assign widening = kind == RED_WSUMU || kind == RED_WSUM;

  always_comb begin
    case (kind)
      RED_AND, RED_MINU: neutral = sew == SEW_8 ? 32'h0000_00FF : sew == SEW_16 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      RED_MIN: neutral = sew == SEW_8 ? 32'h0000_007F : sew == SEW_16 ? 32'h0000_7FFF : 32'h7FFF_FFFF;
      RED_MAX: neutral = sew == SEW_8 ? 32'hFFFF_FF80 : sew == SEW_16 ? 32'hFFFF_8000 : 32'h8000_0000;
      default: neutral = '0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      values[i] = neutral;
    end
    case (sew)
      SEW_8: begin
        for (int i = 0; i < 4; i++) begin
          if (active_elements[i]) begin
            values[i] = {{24{signed_kind & source[8 * i + 7]}}, source[8 * i +: 8]};
          end
        end
      end
      SEW_16: begin
        for (int i = 0; i < 2; i++) begin
          if (active_elements[i]) begin
            values[i] = {{16{signed_kind & source[16 * i + 15]}}, source[16 * i +: 16]};
          end
        end
      end
      default: begin
        if (active_elements[0]) begin
          values[0] = source;
        end
      end
    endcase
  end

  // WORD PARTIAL
  // Four 8-bit elements reduce within 16 bits, two 16-bit ones within 32.
  logic [31:0] low_pair;
  logic [15:0] high_pair;
  logic [15:0] quad;
  logic [31:0] partial;

  vls_lane_combine #(.WIDTH(32)) u_low_pair (
    .kind(kind),
    .a(values[0]),
    .b(values[1]),
    .result(low_pair)
  );

  vls_lane_combine #(.WIDTH(16)) u_high_pair (
    .kind(kind),
    .a(values[2][15:0]),
    .b(values[3][15:0]),
    .result(high_pair)
  );

  vls_lane_combine #(.WIDTH(16)) u_quad (
    .kind(kind),
    .a(low_pair[15:0]),
    .b(high_pair),
    .result(quad)
  );

  assign partial = sew == SEW_8 ? {{16{signed_kind & quad[15]}}, quad} : low_pair;

  // EXECUTE 2 REGISTERS
  logic        stage_clk;
  logic        valid_q;
  logic        reduce_q;
  logic        first_q;
  logic        last_q;
  logic [1:0]  sew_q;
  logic [3:0]  kind_q;
  logic        signed_q;
  logic        widening_q;
  logic [31:0] partial_q;
  logic [5:0]  count_q;
  logic        found_q;
  logic [9:0]  bit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= start;
    end
  end

  vls_clock_gate u_stage_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    reduce_q <= reduce;
    first_q <= first;
    last_q <= last;
    sew_q <= sew;
    kind_q <= kind;
    signed_q <= signed_kind;
    widening_q <= widening;
    partial_q <= partial;
    count_q <= count;
    found_q <= found;
    bit_q <= {elem_word, position};
  end

  // ACCUMULATOR
  // A new instruction starts after the micro-op with last, so the first partial replaces the old value.
  logic        open;
  logic        acc_clk;
  logic [31:0] acc;
  logic        acc_found;
  logic [31:0] combined;
  logic [31:0] reduced;
  logic [10:0] counted;
  logic        take;
  logic [9:0]  first_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (valid_q) begin
      open <= !last_q;
    end
  end

  vls_lane_combine #(.WIDTH(32)) u_accumulate (
    .kind(kind_q),
    .a(acc),
    .b(partial_q),
    .result(combined)
  );

  assign reduced = open ? combined : partial_q;
  assign counted = (open ? acc[10:0] : 11'd0) + 11'(count_q);
  assign take = !open || !acc_found;
  assign first_bit = take ? bit_q : acc[9:0];

  // LANE VALUE REGISTERS
  logic       value_reduce;
  logic       value_first;
  logic       value_signed;
  logic [1:0] value_width;

  vls_clock_gate u_acc_gate (
    .clk(clk),
    .enable(valid_q),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= reduce_q ? reduced : first_q ? {22'd0, first_bit} : {21'd0, counted};
    acc_found <= (open && acc_found) || found_q;
    value_reduce <= reduce_q;
    value_first <= first_q;
    value_signed <= signed_q;
    value_width <= widening_q ? sew_q + 2'd1 : sew_q;
  end

  // LANE VALUE
  // Read in the cycle after the update. Sums wrap at the accumulation width and are extended from it.
  logic [31:0] extended;

  always_comb begin
    case (value_width)
      SEW_8: extended = {{24{value_signed & acc[7]}}, acc[7:0]};
      SEW_16: extended = {{16{value_signed & acc[15]}}, acc[15:0]};
      default: extended = acc;
    endcase
  end

  assign value = value_reduce ? extended
               : value_first ? (acc_found ? {20'd0, acc[9:0], lane_id} : 32'hFFFF_FFFF)
               : acc;

endmodule
