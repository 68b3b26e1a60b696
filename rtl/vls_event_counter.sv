// Thirty-two-bit event counter that a configuration write can load.
module vls_event_counter #(
  parameter bit GATED = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic [3:0]  increment,
  output logic [31:0] value
);

  logic counter_clk;

  // CLOCK
  if (GATED) begin : g_gate
    vls_clock_gate u_gate (
      .clk(clk),
      .enable(rst || load || (increment != 4'd0)),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );
  end else begin : g_free
    assign counter_clk = clk;
  end

  // COUNT
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      value <= 32'd0;
    end else if (load) begin
      value <= load_value;
    end else begin
      value <= value + {28'd0, increment};
    end
  end

endmodule
