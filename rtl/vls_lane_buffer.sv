// Input buffer for load shares or permute words, consumed in order at issue.
module vls_lane_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             ready,
  output logic [INDEX-1:0] pop_entry,

  input  logic [INDEX-1:0] read_entry,
  output logic [WIDTH-1:0] read_data
);

  // POINTERS
  // An entry is only read after its pop, and the sender keeps it until the micro-op retires.
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (INDEX + 1)'(push) - (INDEX + 1)'(pop);
    end
  end

  assign ready = count != '0;
  assign pop_entry = read_pointer;

  // ENTRIES
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    vls_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == INDEX'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign storage[e] = stored;
  end

  assign read_data = storage[read_entry];

endmodule
