// Mask bits, write enables, compare packing and mask count partials of a lane.
module vls_lane_mask
  import vls_pkg::*;
(
  input  logic [31:0] mask_bits,       // v0 from bit elem on
  input  logic [31:0] mask_high,       // the next 32 bits of v0, for a keep write in the mask layout
  input  logic        keep,            // writes what is not body or not active
  input  logic        masked,
  input  logic [7:0]  body,
  input  logic [1:0]  element_width,   // bytes of a destination element, as a power of two
  input  logic        merge,
  input  logic        compare,
  input  logic        bit_count,       // body counts bits from bit 0
  input  logic        store_mask,
  input  logic        write_elem,
  input  logic        load,
  input  logic [7:0]  strobe,
  input  logic [3:0]  compare_bits,
  input  logic [4:0]  elem_bit,
  input  logic [31:0] source,
  output logic [7:0]  bits,
  output logic [3:0]  active_elements,
  output logic [63:0] enable,
  output logic [31:0] compare_word,
  output logic [5:0]  count,
  output logic        found,
  output logic [4:0]  position
);

  // MASK BITS
  logic [7:0]  active;
  logic [7:0]  byte_active;

  assign bits = mask_bits[7:0];
  assign active = masked ? bits : 8'hFF;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_active[b] = active[b >> element_width];
    end
    for (int i = 0; i < 4; i++) begin
      case (element_width)
        2'd0: active_elements[i] = body[i] & active[i];
        2'd1: active_elements[i] = body[2 * i] & active[i];
        default: active_elements[i] = i == 0 && body[0] && active[0];
      endcase
    end
  end

  // BODY
  logic [63:0] below_body;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_body[i] = 8'(i) < body;
    end
  end

  // ENABLES
  // Compares and mask destinations enable single bits, everything else whole bytes.
  logic [7:0] byte_enable;
  logic [3:0] compare_enable;

  always_comb begin
    if (merge) begin
      byte_enable = body;
    end else if (store_mask) begin
      byte_enable = 8'hFF;
    end else if (write_elem) begin
      byte_enable = element_width == 2'd0 ? 8'h01 : element_width == 2'd1 ? 8'h03 : 8'h0F;
    end else if (load) begin
      byte_enable = body & byte_active & strobe;
    end else if (keep) begin
      byte_enable = ~(body & byte_active);
    end else begin
      byte_enable = body & byte_active;
    end
  end

  // A keep write in the mask layout enables single bits, 64 to a word.
  logic        keep_bits;
  logic [63:0] active_bits;

  assign keep_bits = keep && (element_width == 2'd3);
  assign active_bits = masked ? {mask_high, mask_bits} : 64'hFFFF_FFFF_FFFF_FFFF;

  assign compare_enable = below_body[3:0] & active[3:0];
  assign compare_word = {28'd0, compare_bits} << elem_bit;

  always_comb begin
    if (compare) begin
      enable = {32'd0, {28'd0, compare_enable} << elem_bit};
    end else if (bit_count) begin
      enable = below_body;
    end else if (keep_bits) begin
      enable = ~(below_body & active_bits);
    end else begin
      for (int b = 0; b < 8; b++) begin
        enable[8 * b +: 8] = {8{byte_enable[b]}};
      end
    end
  end

  // COUNT AND FIRST
  logic [31:0] counted;

  // Mask counts start at a multiple of 32, where the shift is zero.
  assign counted = source & below_body[31:0] & (masked ? mask_bits : 32'hFFFF_FFFF);
  assign found = |counted;

  always_comb begin
    count = '0;
    position = '0;
    for (int i = 31; i >= 0; i--) begin
      count = count + 6'(counted[i]);
      if (counted[i]) begin
        position = 5'(i);
      end
    end
  end

endmodule
