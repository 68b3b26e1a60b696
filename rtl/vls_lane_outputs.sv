// Output registers of a lane for store, permute and reduction data and the credit returns.
module vls_lane_outputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        valid,
  input  logic        store,
  input  logic        perm,
  input  logic        red,
  input  logic        barrier,
  input  logic [63:0] data,
  input  logic [63:0] enable,
  input  logic [31:0] red_value,

  output logic        store_valid,
  output logic [63:0] store_data,
  output logic [7:0]  store_strb,
  output logic        perm_out_valid,
  output logic [63:0] perm_out_data,
  output logic        red_valid,
  output logic [31:0] red_data,
  output logic        credit_return,
  output logic        credit_barrier
);

  // VALIDS AND CREDITS
  // The credit register follows one cycle after the retirement register.
  logic retired;
  logic retired_barrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      perm_out_valid <= 1'b0;
      red_valid <= 1'b0;
      retired <= 1'b0;
      retired_barrier <= 1'b0;
      credit_return <= 1'b0;
      credit_barrier <= 1'b0;
    end else begin
      store_valid <= valid & store;
      perm_out_valid <= valid & perm;
      red_valid <= valid & red;
      retired <= valid & !barrier;
      retired_barrier <= valid & barrier;
      credit_return <= retired;
      credit_barrier <= retired_barrier;
    end
  end

  // DATA
  logic store_clk;
  logic perm_clk;
  logic red_clk;

  vls_clock_gate u_store_gate (
    .clk(clk),
    .enable(valid & store),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  vls_clock_gate u_perm_gate (
    .clk(clk),
    .enable(valid & perm),
    .test_enable(scan_en),
    .gated_clk(perm_clk)
  );

  vls_clock_gate u_red_gate (
    .clk(clk),
    .enable(valid & red),
    .test_enable(scan_en),
    .gated_clk(red_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= data;
    for (int b = 0; b < 8; b++) begin
      store_strb[b] <= enable[8 * b];
    end
  end

  always_ff @(posedge perm_clk) begin
    perm_out_data <= data;
  end

  always_ff @(posedge red_clk) begin
    red_data <= red_value;
  end

endmodule
