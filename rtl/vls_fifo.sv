// Small first-in first-out queue whose head is held in its own register.
module vls_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_WIDTH = 2  // depth is a power of two
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,  // the head holds an entry
  output logic             full
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] count;
  (* keep *) logic [1:0][POINTER_WIDTH-1:0] next_read_if;
  (* keep *) logic [1:0][POINTER_WIDTH:0] count_if;

  // POINTERS
  // The store path pops on its port's late ready input, so the read side is found without a pop (index 0) and
  // with one (index 1), and pop only picks. The kept nets stop synthesis from folding pop back into the sums.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      next_read_if[p] = read_pointer + POINTER_WIDTH'(p);
      count_if[p] = count + {{POINTER_WIDTH{1'b0}}, push} - (POINTER_WIDTH + 1)'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= next_read_if[pop];
      count <= count_if[pop];
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // HEAD REGISTER
  // The head is copied out ahead of time, so that the wide multiplexers it steers start from a flop.
  (* keep *) logic [1:0][WIDTH-1:0] head_if;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_if[p] = (push && (write_pointer == next_read_if[p])) ? push_data : entries[next_read_if[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= head_if[pop];
    end
  end

  assign valid = (count != '0);
  assign full = (count == DEPTH[POINTER_WIDTH:0]);

endmodule
