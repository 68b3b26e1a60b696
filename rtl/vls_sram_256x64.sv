// One 256 x 64 bank made of two 32-bit macros sharing address and enables.
module vls_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_256x32 u_low (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[31:0]),
    .rd_out(rdata[31:0])
  );

  fakeram7_256x32 u_high (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[63:32]),
    .rd_out(rdata[63:32])
  );

endmodule
