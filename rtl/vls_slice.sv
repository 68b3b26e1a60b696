// Register slice of one lane, two banks accessed a whole row at a time.
module vls_slice (
  input  logic         clk,
  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // ACCESS
  logic       access;
  logic [7:0] row;

  assign access = read || write;
  assign row = write ? write_row : read_row;

  // BANK MAPPING
  // Odd registers hold the low half of each row in bank 1, so both halves swap on the way in and out.
  logic         read_swap;
  logic [63:0]  bank0_wdata;
  logic [63:0]  bank1_wdata;
  logic [63:0]  bank0_rdata;
  logic [63:0]  bank1_rdata;

  assign bank0_wdata = write_row[3] ? wdata[127:64] : wdata[63:0];
  assign bank1_wdata = write_row[3] ? wdata[63:0] : wdata[127:64];

  // The swap is only looked at in the cycle after a read.
  always_ff @(posedge clk) begin
    read_swap <= read_row[3];
  end

  assign rdata = read_swap ? {bank0_rdata, bank1_rdata} : {bank1_rdata, bank0_rdata};

  // BANKS
  vls_sram_256x64 u_bank0 (
    .clk(clk),
    .ce(access),
    .we(write),
    .addr(row),
    .wdata(bank0_wdata),
    .rdata(bank0_rdata)
  );

  vls_sram_256x64 u_bank1 (
    .clk(clk),
    .ce(access),
    .we(write),
    .addr(row),
    .wdata(bank1_wdata),
    .rdata(bank1_rdata)
  );

endmodule
