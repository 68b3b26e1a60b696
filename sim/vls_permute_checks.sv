// Simulation checks of the permute buffer's spill registers, bound into every vls_permute.
module vls_permute_checks (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      in_valid,
  input logic [3:0][6:0] in_k,
  input logic [3:0]      spill_valid,
  input logic [3:0][6:0] spill_k,
  input logic [1:0][3:0] grant_spill,
  input logic [1:0][3:0] grant_fresh
);

  // WAITING WORDS
  logic [3:0] stays;                // the arrived word goes into the spill register
  logic [3:0] leaves;               // the waiting word is written
  logic [1:0][3:0] request;         // a waiting word wants the bank

  assign stays = in_valid & ~grant_fresh[0] & ~grant_fresh[1];
  assign leaves = grant_spill[0] | grant_spill[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 4; l++) begin
        request[b][l] = spill_valid[l] && ((spill_k[l][0] ^ l[0]) == b[0]);
      end
    end
  end

  // AGE
  // A waiting word's age is the cycle in which it lost its bank, which the RTL does not hold.
  longint unsigned cycle = 0;
  longint unsigned filled [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < 4; l++) begin
      if (stays[l]) begin
        filled[l] <= cycle;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 4; l++) begin
        a_spill_overwrite: assert (!(stays[l] && spill_valid[l] && !leaves[l]))
          else $error("spill overwrite: lane %0d put word %0d over its waiting word %0d", l, in_k[l], spill_k[l]);
      end

      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < 4; l++) begin
          for (int m = 0; m < 4; m++) begin
            a_spill_order: assert (!(grant_spill[b][l] && request[b][m] && (filled[m] < filled[l])))
              else $error("spill order: bank %0d took lane %0d's word %0d, waiting since cycle %0d, before lane %0d's word %0d, waiting since cycle %0d",
                          b, l, spill_k[l], filled[l], m, spill_k[m], filled[m]);
          end
        end
      end
    end
  end

endmodule

bind vls_permute vls_permute_checks u_spill_checks (
  .clk(clk),
  .rst(rst),
  .in_valid(in_valid),
  .in_k(in_k),
  .spill_valid(spill_valid),
  .spill_k(spill_k),
  .grant_spill(grant_spill),
  .grant_fresh(grant_fresh)
);
