// Gathers the four lanes' words back into 32 memory bytes for one register layout.
module vls_unshuffle #(
  parameter int UNIT = 8  // bits a byte, 1 for strobes
) (
  input  logic [1:0]          layout,  // 0 e8, 1 e16, 2 e32, 3 mask
  input  logic [32*UNIT-1:0]  lanes,   // lane l in bits 8*UNIT*l upwards
  output logic [32*UNIT-1:0]  memory
);

  for (genvar j = 0; j < 32; j++) begin : g_byte
    localparam int FROM_E8 = 8 * (j % 4) + j / 4;
    localparam int FROM_E16 = 8 * ((j / 2) % 4) + 2 * (j / 8) + j % 2;
    localparam int FROM_E32 = 8 * ((j / 4) % 4) + 4 * (j / 16) + j % 4;

    logic [UNIT-1:0] transposed;

    // MASK BIT TRANSPOSE
    if (UNIT == 8) begin : g_mask
      for (genvar b = 0; b < 8; b++) begin : g_bit
        localparam int P = 8 * j + b;
        assign transposed[b] = lanes[64 * (P % 4) + P / 4];
      end
    end else begin : g_plain
      assign transposed = lanes[UNIT * FROM_E8 +: UNIT];
    end

    always_comb begin
      case (layout)
        2'd1: memory[UNIT * j +: UNIT] = lanes[UNIT * FROM_E16 +: UNIT];
        2'd2: memory[UNIT * j +: UNIT] = lanes[UNIT * FROM_E32 +: UNIT];
        2'd3: memory[UNIT * j +: UNIT] = transposed;
        default: memory[UNIT * j +: UNIT] = lanes[UNIT * FROM_E8 +: UNIT];
      endcase
    end
  end

endmodule
