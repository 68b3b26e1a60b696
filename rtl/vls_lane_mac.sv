// Two-stage SIMD multiply-accumulate of a lane on 8, 16 and 32-bit elements.
module vls_lane_mac
  import vls_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  sew,
  input  logic        widen,
  input  logic        signed_a,
  input  logic        signed_b,
  input  logic        high,
  input  logic        negate,
  input  logic [31:0] factor_a,
  input  logic [31:0] factor_b,
  input  logic [31:0] addend,       // inverted already for the negated forms
  output logic [31:0] result
);

  // SEGMENTS
  // Element k of width w multiplies into columns 2kw to 2kw+2w-1, and no carry crosses into the next segment.
  function automatic logic [63:0] segment_kill(logic [1:0] width);
    return {15'd0, width == SEW_8, 15'd0, width != SEW_32, 15'd0, width == SEW_8, 16'd0};
  endfunction

  logic [63:0] kill;

  assign kill = segment_kill(sew);

  function automatic logic [63:0] carries(logic [63:0] x, logic [63:0] y, logic [63:0] z, logic [63:0] stop);
    return {(x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]), 1'b0} & ~stop;
  endfunction

  // PARTIAL PRODUCTS
  // Unsigned products of each segment, then two rows and a pair of ones per segment for the signs:
  // a*b = ua*ub - 2^w (sa ub + sb ua), modulo 2^2w. Rows of factor a's byte k see only the bytes of factor b in
  // the same segment.
  localparam int ROWS = 35;

  logic [31:0] segment_b [4];
  logic [63:0] rows [ROWS];
  logic [3:0]  sign_a;
  logic [3:0]  sign_b;
  logic [63:0] fix_a;
  logic [63:0] fix_b;
  logic [63:0] fix_ones;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        case (sew)
          SEW_8: segment_b[k][8 * j +: 8] = j == k ? factor_b[8 * j +: 8] : 8'd0;
          SEW_16: segment_b[k][8 * j +: 8] = j / 2 == k / 2 ? factor_b[8 * j +: 8] : 8'd0;
          default: segment_b[k][8 * j +: 8] = factor_b[8 * j +: 8];
        endcase
      end
    end
  end

  always_comb begin
    sign_a = '0;
    sign_b = '0;
    fix_a = '0;
    fix_b = '0;
    fix_ones = '0;
    case (sew)
      SEW_8: begin
        for (int k = 0; k < 4; k++) begin
          sign_a[k] = signed_a & factor_a[8 * k + 7];
          sign_b[k] = signed_b & factor_b[8 * k + 7];
          fix_a[16 * k + 8 +: 8] = sign_a[k] ? ~factor_b[8 * k +: 8] : 8'd0;
          fix_b[16 * k + 8 +: 8] = sign_b[k] ? ~factor_a[8 * k +: 8] : 8'd0;
          fix_ones[16 * k + 8 +: 2] = {sign_a[k] & sign_b[k], sign_a[k] ^ sign_b[k]};
        end
      end
      SEW_16: begin
        for (int k = 0; k < 2; k++) begin
          sign_a[k] = signed_a & factor_a[16 * k + 15];
          sign_b[k] = signed_b & factor_b[16 * k + 15];
          fix_a[32 * k + 16 +: 16] = sign_a[k] ? ~factor_b[16 * k +: 16] : 16'd0;
          fix_b[32 * k + 16 +: 16] = sign_b[k] ? ~factor_a[16 * k +: 16] : 16'd0;
          fix_ones[32 * k + 16 +: 2] = {sign_a[k] & sign_b[k], sign_a[k] ^ sign_b[k]};
        end
      end
      default: begin
        sign_a[0] = signed_a & factor_a[31];
        sign_b[0] = signed_b & factor_b[31];
        fix_a[63:32] = sign_a[0] ? ~factor_b : 32'd0;
        fix_b[63:32] = sign_b[0] ? ~factor_a : 32'd0;
        fix_ones[33:32] = {sign_a[0] & sign_b[0], sign_a[0] ^ sign_b[0]};
      end
    endcase
  end

  // The sign rows join the first three counters, next to full rows, so that the rows left over are dense.
  always_comb begin
    logic [63:0] products [32];
    for (int i = 0; i < 32; i++) begin
      products[i] = {32'd0, segment_b[i / 8] & {32{factor_a[i]}}} << i;
    end
    rows[0] = products[0];
    rows[1] = products[1];
    rows[2] = fix_a;
    rows[3] = products[2];
    rows[4] = products[3];
    rows[5] = fix_b;
    rows[6] = products[4];
    rows[7] = products[5];
    rows[8] = fix_ones;
    for (int i = 6; i < 32; i++) begin
      rows[i + 3] = products[i];
    end
  end

  // CARRY-SAVE TREE
  // Seven levels of 3:2 counters leave three rows for the second stage.
  function automatic int level_rows(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 7;

  logic [63:0] tree [3];

  always_comb begin
    logic [63:0] level [ROWS];
    logic [63:0] next [ROWS];
    level = rows;
    for (int l = 0; l < LEVELS; l++) begin
      next = level;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < level_rows(l) / 3) begin
          next[2 * g] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
          next[2 * g + 1] = carries(level[3 * g], level[3 * g + 1], level[3 * g + 2], kill);
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < level_rows(l) % 3) begin
          next[2 * (level_rows(l) / 3) + r] = level[3 * (level_rows(l) / 3) + r];
        end
      end
      level = next;
    end
    for (int r = 0; r < 3; r++) begin
      tree[r] = level[r];
    end
  end

  // ADDEND PLACEMENT
  // A single-width addend sits in the low half of its segment, a widening one fills the segment.
  logic [55:0] placed;

  always_comb begin
    placed = '0;
    if (widen) begin
      placed[31:0] = addend;
    end else begin
      case (sew)
        SEW_8: begin
          for (int k = 0; k < 4; k++) begin
            placed[16 * k +: 8] = addend[8 * k +: 8];
          end
        end
        SEW_16: begin
          placed[15:0] = addend[15:0];
          placed[47:32] = addend[31:16];
        end
        default: placed[31:0] = addend;
      endcase
    end
  end

  // STAGE 1 REGISTERS
  // Bits of the tree's rows that are zero for every input, and addend bits 63:56, are not kept.
  logic        stage_clk;
  logic [63:0] row0_q;
  logic [63:8] row1_q;
  logic [62:29] row2_q;
  logic [55:0] addend_q;
  logic [1:0]  sew_q;
  logic        widen_q;
  logic        high_q;
  logic        negate_q;

  vls_clock_gate u_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    row0_q <= tree[0];
    row1_q <= tree[1][63:8];
    row2_q <= tree[2][62:29];
    addend_q <= placed;
    sew_q <= sew;
    widen_q <= widen;
    high_q <= high;
    negate_q <= negate;
  end

  // FINAL ADD
  logic [63:0] stage_kill;
  logic [63:0] row1;
  logic [63:0] row2;
  logic [63:0] addend_row;
  logic [63:0] sum1;
  logic [63:0] carry1;
  logic [63:0] sum2;
  logic [63:0] carry2;
  logic [66:0] spaced_sum;
  logic [63:0] total;

  assign stage_kill = segment_kill(sew_q);
  assign row1 = {row1_q, 8'd0};
  assign row2 = {1'b0, row2_q, 29'd0};
  assign addend_row = {8'd0, addend_q};

  assign sum1 = row0_q ^ row1 ^ row2;
  assign carry1 = carries(row0_q, row1, row2, stage_kill);
  assign sum2 = sum1 ^ carry1 ^ addend_row;
  assign carry2 = carries(sum1, carry1, addend_row, stage_kill);

  // A zero pair in the spacer bit kills the carry between segments, a one and a zero passes it.
  assign spaced_sum = {sum2[63:48], ~stage_kill[48], sum2[47:32], ~stage_kill[32], sum2[31:16], ~stage_kill[16],
                       sum2[15:0]}
                    + {carry2[63:48], 1'b0, carry2[47:32], 1'b0, carry2[31:16], 1'b0, carry2[15:0]};
  assign total = {spaced_sum[66:51], spaced_sum[49:34], spaced_sum[32:17], spaced_sum[15:0]};

  // RESULT
  logic [31:0] low;
  logic [31:0] upper;

  always_comb begin
    case (sew_q)
      SEW_8: begin
        low = {total[55:48], total[39:32], total[23:16], total[7:0]};
        upper = {total[63:56], total[47:40], total[31:24], total[15:8]};
      end
      SEW_16: begin
        low = {total[47:32], total[15:0]};
        upper = {total[63:48], total[31:16]};
      end
      default: begin
        low = total[31:0];
        upper = total[63:32];
      end
    endcase
  end

  assign result = widen_q ? total[31:0] : high_q ? upper : negate_q ? ~low : low;

endmodule
