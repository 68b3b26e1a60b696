// Head and tail registers beside the scan pins, where every scan chain starts and ends.
module vls_scan_ports (
  input  logic        clk,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic [15:0] lane_scan_in,
  input  logic [15:0] lane_scan_out
);

  logic [19:0] head_q;
  logic [19:0] tail_q;

  // Chains 0 to 3 run through the top's own flops, which the layout stitches in between head and tail. Chains 4 to
  // 19 run through the lanes, four a lane.
  always_ff @(posedge clk) begin
    head_q <= scan_in;
    tail_q <= {lane_scan_out, head_q[3:0]};
  end

  assign lane_scan_in = head_q[19:4];
  assign scan_out = tail_q;

endmodule
