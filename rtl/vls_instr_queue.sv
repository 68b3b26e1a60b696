// Eight-entry queue of instruction packets in front of decode.
module vls_instr_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        out_block,

  input  logic        instr_valid,
  output logic        instr_ready,
  input  logic [127:0] instr_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [31:0] head_insn,
  output logic [5:0]  head_vtype,       // vsew and vlmul
  output logic [12:0] head_vl,
  output logic [31:0] head_scalar,
  output logic        head_scalar_high  // rs1 or write data above bit 31 is not zero
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 86;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [ENTRY_WIDTH-1:0] packed_entry;
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;

  // HANDSHAKE
  assign instr_ready = !rst && !out_block && !count[3];

  // POINTERS
  // The write pointer and count are found without a packet (index 0) and with one (index 1), and instr_valid
  // only picks one, so that the pin meets no adder. The kept nets stop synthesis from folding the pin back into
  // the sums.
  logic [1:0]                 push_if;
  (* keep *) logic [1:0][2:0] write_pointer_if;
  (* keep *) logic [1:0][3:0] count_if;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      push_if[v] = instr_ready && (v == 1);
      write_pointer_if[v] = write_pointer + {2'd0, push_if[v]};
      count_if[v] = count + {3'd0, push_if[v]} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer_if[instr_valid];
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_if[instr_valid];
    end
  end

  // ENTRIES
  // The reserved packet bits, vta and vma are dropped, and the upper half of the scalar is kept only
  // as a flag, since only slide offsets, gather indices and credit limits look past bit 31.
  assign packed_entry = {
    |instr_data[127:96],
    instr_data[95:64],
    instr_data[56:44],
    instr_data[41:36],
    instr_data[33:32],
    instr_data[31:0]
  };

  // instr_valid meets an entry's gate in a two-input AND with a select from registers alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_selected;
    logic [ENTRY_WIDTH-1:0] entry;

    assign entry_selected = instr_ready && (write_pointer == 3'(i));

    vls_clock_gate u_gate (
      .clk(clk),
      .enable(instr_valid && entry_selected),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= packed_entry;
    end

    assign entries[i] = entry;
  end

  // HEAD
  assign head = entries[read_pointer];
  assign head_valid = (count != 4'd0);
  assign head_insn = head[31:0];
  assign head_kind = head[33:32];
  assign head_vtype = head[39:34];
  assign head_vl = head[52:40];
  assign head_scalar = head[84:53];
  assign head_scalar_high = head[85];

endmodule
