// Layout of each vector register and the search for the first operand held in the wrong one.
module vls_eew_table
  import vls_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // OPERAND SLOTS
  // Slots in search order: vs2 group, vs1 group, v0, vd group.
  input  logic [3:0]      slot_used,
  input  logic [3:0][4:0] slot_reg,
  input  logic [3:0][1:0] slot_size,     // log2 of the registers in the group
  input  logic [3:0][2:0] slot_layout,

  output logic       mismatch,
  output logic [4:0] mismatch_reg,
  output logic [2:0] mismatch_from,
  output logic [2:0] mismatch_to,

  // UPDATE
  input  logic       update,
  input  logic [4:0] update_reg,
  input  logic [1:0] update_size,
  input  logic [2:0] update_layout
);

  logic [2:0] layout [32];

  // TABLE
  logic [31:0] update_mask;

  assign update_mask = ((32'd1 << (5'd1 << update_size)) - 32'd1) << update_reg;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (rst) begin
        layout[r] <= LAYOUT_UNKNOWN;
      end else if (update && update_mask[r]) begin
        layout[r] <= update_layout;
      end
    end
  end

  // SLOT SEARCH
  // Groups are aligned, so each lies in one octet of registers. A register already named by an
  // earlier slot is left out of the later ones, because an instruction that reads one register at two
  // layouts would otherwise reshuffle it back and forth for ever.
  logic [3:0][1:0] octet;
  logic [3:0][7:0] group;
  logic [3:0][7:0] named;
  logic [3:0][7:0] wrong;
  logic [3:0][2:0] first;
  logic [3:0]      found;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign octet[s] = slot_reg[s][4:3];
    assign group[s] = slot_used[s] ? 8'(((9'd1 << (4'd1 << slot_size[s])) - 9'd1) << slot_reg[s][2:0]) : 8'd0;

    always_comb begin
      named[s] = group[s];
      for (int e = 0; e < s; e++) begin
        if (octet[e] == octet[s]) begin
          named[s] = named[s] & ~group[e];
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_register
      logic [2:0] held;

      assign held = layout[{octet[s], 3'(k)}];
      assign wrong[s][k] = named[s][k] && (held != LAYOUT_UNKNOWN) && (held != slot_layout[s]);
    end

    always_comb begin
      first[s] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (wrong[s][k]) begin
          first[s] = 3'(k);
        end
      end
    end

    assign found[s] = (wrong[s] != 8'd0);
  end

  // FIRST MISMATCH
  always_comb begin
    mismatch = 1'b0;
    mismatch_reg = '0;
    mismatch_to = LAYOUT_UNKNOWN;
    for (int s = 3; s >= 0; s--) begin
      if (found[s]) begin
        mismatch = 1'b1;
        mismatch_reg = {octet[s], first[s]};
        mismatch_to = slot_layout[s];
      end
    end
  end

  assign mismatch_from = layout[mismatch_reg];

endmodule
