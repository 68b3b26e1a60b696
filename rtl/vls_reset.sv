// Reset pipeline with a stretcher that holds the internal reset for at least four cycles.
module vls_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,         // top logic, active high
  output logic lane_rst_n,  // lanes register it once more
  output logic out_block    // forces the port handshakes low
);

  logic sampled;
  logic [1:0] stretch;
  logic held;
  logic released;

  // FIRST REGISTER
  always_ff @(posedge clk) begin
    sampled <= rst_n;
  end

  // STRETCHER
  always_ff @(posedge clk) begin
    if (!sampled) begin
      stretch <= 2'd3;
    end else if (stretch != 2'd0) begin
      stretch <= stretch - 2'd1;
    end
  end

  // SECOND AND THIRD REGISTERS
  // The second register is cleared whenever the counter runs, which is the value it would hold anyway,
  // so that it leaves an unknown start state as soon as the first register is low.
  always_ff @(posedge clk) begin
    held <= sampled && (stretch == 2'd0);
    released <= held;
  end

  assign rst = !released;
  assign lane_rst_n = held;
  assign out_block = !sampled || !held;

endmodule
