// Clock select between the core clock and the scan shift clock, built from kit cells.
module vls_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_core
);

  logic scan_mode_n;

  INVx2_ASAP7_75t_R u_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_core)
  );

endmodule
