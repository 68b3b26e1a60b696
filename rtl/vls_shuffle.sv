// Spreads 32 memory bytes over the four lanes' words for one register layout.
module vls_shuffle #(
  parameter int UNIT = 8  // bits a byte, 1 for strobes
) (
  input  logic [1:0]          layout,  // 0 e8, 1 e16, 2 e32, 3 mask
  input  logic [32*UNIT-1:0]  memory,
  output logic [32*UNIT-1:0]  lanes    // lane l in bits 8*UNIT*l upwards
);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar q = 0; q < 8; q++) begin : g_byte
      localparam int FROM_E8 = 4 * q + l;
      localparam int FROM_E16 = 8 * (q / 2) + 2 * l + q % 2;
      localparam int FROM_E32 = 16 * (q / 4) + 4 * l + q % 4;

      logic [UNIT-1:0] transposed;

      // MASK BIT TRANSPOSE
      // Memory bit p goes to lane p mod 4 at lane bit p div 4. Strobes have no such layout and keep e8.
      if (UNIT == 8) begin : g_mask
        for (genvar b = 0; b < 8; b++) begin : g_bit
          assign transposed[b] = memory[4 * (8 * q + b) + l];
        end
      end else begin : g_plain
        assign transposed = memory[UNIT * FROM_E8 +: UNIT];
      end

      always_comb begin
        case (layout)
          2'd1: lanes[8 * UNIT * l + UNIT * q +: UNIT] = memory[UNIT * FROM_E16 +: UNIT];
          2'd2: lanes[8 * UNIT * l + UNIT * q +: UNIT] = memory[UNIT * FROM_E32 +: UNIT];
          2'd3: lanes[8 * UNIT * l + UNIT * q +: UNIT] = transposed;
          default: lanes[8 * UNIT * l + UNIT * q +: UNIT] = memory[UNIT * FROM_E8 +: UNIT];
        endcase
      end
    end
  end

endmodule
