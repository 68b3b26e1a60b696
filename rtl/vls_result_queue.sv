// Four-entry queue of scalar results in program order.
module vls_result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        out_block,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_error,
  output logic        room,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_error
);

  localparam int DEPTH = 4;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // HANDSHAKE
  assign result_valid = !rst && !out_block && (count != 3'd0);
  assign room = (count != 3'(DEPTH));

  // POINTERS
  // The read pointer and count are found for a stalled port (index 0) and a ready one (index 1), and
  // result_ready only picks one, so that the pin meets no adder. The kept nets stop synthesis from folding the
  // pin back into the sums.
  logic [1:0]                 pop_if;
  (* keep *) logic [1:0][1:0] read_pointer_if;
  (* keep *) logic [1:0][2:0] count_if;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pop_if[r] = result_valid && (r == 1);
      read_pointer_if[r] = read_pointer + {1'b0, pop_if[r]};
      count_if[r] = count + {2'd0, push} - {2'd0, pop_if[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer_if[result_ready];
      count <= count_if[result_ready];
    end
  end

  // ENTRIES
  // Every result is a 32-bit value sign- or zero-extended to 64 bits, so bit 63 stands for the
  // whole upper half.
  logic [33:0] entries [DEPTH];
  logic [33:0] head;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [33:0] entry;

    vls_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_error, push_data[63], push_data[31:0]};
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];
  assign result_data = {{32{head[32]}}, head[31:0]};
  assign result_error = head[33];

endmodule
