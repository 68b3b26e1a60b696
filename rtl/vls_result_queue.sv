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
  logic       pop;

  // HANDSHAKE
  assign result_valid = !rst && !out_block && (count != 3'd0);
  assign pop = result_valid && result_ready;
  assign room = (count != 3'(DEPTH));

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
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
