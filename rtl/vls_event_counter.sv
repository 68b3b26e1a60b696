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
  // Carry select: the late increment is added to the low four bits alone, and their carry picks the upper bits
  // or the upper bits plus one, which come from the register.
  logic [4:0]  low_sum;
  logic [27:0] high_step;

  assign low_sum = {1'b0, value[3:0]} + {1'b0, increment};
  assign high_step = value[31:4] + 28'd1;

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      value <= 32'd0;
    end else if (load) begin
      value <= load_value;
    end else begin
      value <= {low_sum[4] ? high_step : value[31:4], low_sum[3:0]};
    end
  end

endmodule
