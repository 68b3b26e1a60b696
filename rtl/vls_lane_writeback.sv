// Write-back of a lane: merges results into their destination row and writes the row when it is complete.
module vls_lane_writeback (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         valid,
  input  logic         writes,
  input  logic         wr_last,
  input  logic         rd_vd,
  input  logic [9:0]   vd_word,
  input  logic         wide,
  input  logic [63:0]  data,
  input  logic [63:0]  enable,
  input  logic [127:0] old_row,

  output logic         write,
  output logic [7:0]   row,
  output logic [127:0] row_data
);

  // PLACEMENT
  logic [127:0] placed_data;
  logic [127:0] placed_enable;

  always_comb begin
    if (wide) begin
      placed_data = {data, data};
      placed_enable = vd_word[1] ? {enable, 64'd0} : {64'd0, enable};
    end else begin
      placed_data = {4{data[31:0]}};
      placed_enable = {96'd0, enable[31:0]} << (32 * vd_word[1:0]);
    end
  end

  // MERGE
  // The first micro-op of a row that reads vd starts from the old row, the others from the row built so far.
  // A row whose micro-ops write every byte needs no start.
  logic         row_clk;
  logic [127:0] building;
  logic [127:0] base;

  assign base = rd_vd ? old_row : building;
  assign row_data = (placed_data & placed_enable) | (base & ~placed_enable);

  vls_clock_gate u_gate (
    .clk(clk),
    .enable(valid & writes),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    building <= row_data;
  end

  // ROW WRITE
  assign write = valid & writes & wr_last;
  assign row = vd_word[9:2];

endmodule
