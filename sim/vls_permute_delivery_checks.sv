// Simulation checks of the lanes' delivery rule at the permute buffer, bound into every vls_permute.
module vls_permute_delivery_checks (
  input logic             clk,
  input logic             rst,
  input logic             start,
  input logic             phase,
  input logic             issue,
  input logic [3:0]       lane_out_valid,
  input logic [3:0][63:0] lane_out_data,
  input logic [3:0][7:0]  arrived,
  input logic [7:0]       words_q,
  input logic [3:0]       in_valid,
  input logic [3:0][6:0]  in_k,
  input logic [3:0]       spill_valid,
  input logic [3:0][6:0]  spill_k,
  input logic [1:0][3:0]  grant_spill,
  input logic [1:0][3:0]  grant_fresh,
  input logic [1:0][7:0]  write_address,
  input logic [1:0][63:0] write_data
);

  // FIRST-PHASE WORDS
  logic [3:0] first_word;
  logic [3:0] waiting;

  assign waiting = in_valid | spill_valid;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      first_word[l] = lane_out_valid[l] && (arrived[l] != words_q);
    end
  end

  // HISTORY
  // A lane's word 0 is due in the first cycle of its phase from 10 cycles after the start. From there a lane at
  // credit limit c sends in the first c of every five cycles of its phase, or in all of them for a limit of five or
  // more, so the first five set the pattern. The spill bench turns the gap check off with +free_gaps, because its
  // spill cases need other gaps.
  localparam int FIRST_WORD_CYCLE = 10;
  localparam int PERIOD = 5;

  int unsigned since_start = 0;
  int unsigned written [4];
  logic [63:0] sent [4][256];
  logic gaps_checked;
  logic [3:0] started;
  int unsigned since_first [4];
  int unsigned first_count [4];
  logic [3:0] first_gap;

  initial begin
    gaps_checked = !$test$plusargs("free_gaps");
  end

  always @(posedge clk) begin
    if (rst) begin
      since_start <= 0;
      started <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        written[l] <= 0;
      end
    end else begin
      if (start) begin
        since_start <= 1;
      end else if (since_start != 0) begin
        since_start <= since_start + 1;
      end

      for (int l = 0; l < 4; l++) begin
        if (first_word[l]) begin
          sent[l][arrived[l]] <= lane_out_data[l];
        end
      end

      for (int l = 0; l < 4; l++) begin
        if (start) begin
          started[l] <= 1'b0;
        end else if (first_word[l] && (arrived[l] == 8'd0)) begin
          started[l] <= 1'b1;
          since_first[l] <= 1;
          first_count[l] <= 1;
          first_gap[l] <= 1'b0;
        end else if (started[l]) begin
          since_first[l] <= since_first[l] + 1;
          if ((since_first[l] % 2 == 0) && (since_first[l] / 2 < PERIOD) && (arrived[l] != words_q)) begin
            if (first_word[l]) begin
              first_count[l] <= first_count[l] + 1;
            end else begin
              first_gap[l] <= 1'b1;
            end
          end
        end
      end

      for (int l = 0; l < 4; l++) begin
        if (start) begin
          written[l] <= 0;
        end else if (grant_spill[0][l] || grant_spill[1][l] || grant_fresh[0][l] || grant_fresh[1][l]) begin
          written[l] <= written[l] + 1;
        end
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 4; l++) begin
        d_phase: assert (!(first_word[l] && (phase != 1'(l / 2))))
          else $error("delivery phase: lane %0d sent word %0d with the phase bit at %0d", l, arrived[l], phase);

        d_first_early: assert (!(first_word[l] && (arrived[l] == 8'd0) && (since_start < FIRST_WORD_CYCLE)))
          else $error("delivery start: lane %0d sent word 0 %0d cycles after the start", l, since_start);

        d_first_late: assert (!(!first_word[l] && (arrived[l] == 8'd0) && (words_q != 8'd0)
                                && (phase == 1'(l / 2))
                                && ((since_start == FIRST_WORD_CYCLE) || (since_start == FIRST_WORD_CYCLE + 1))))
          else $error("delivery start: lane %0d sent no word 0 in cycle %0d after the start", l, since_start);

        d_idle: assert (!(start && (waiting[l] || first_word[l] || (written[l] != int'(arrived[l])))))
          else $error("delivery idle: a first phase started with lane %0d's word %0d not written", l, written[l]);

        if (gaps_checked && !rst && !start && started[l] && (since_first[l] % 2 == 0) && (arrived[l] != words_q)) begin
          automatic int unsigned slot = since_first[l] / 2;
          automatic string verb = first_word[l] ? "sent" : "held back";

          d_gap: assert ((slot < PERIOD) ? !(first_word[l] && first_gap[l])
                                         : (first_word[l] == ((slot % PERIOD) < first_count[l])))
            else $error("delivery gap: lane %0d %s word %0d in cycle %0d of its phase, its first five held %0d",
                        l, verb, arrived[l], slot, first_count[l]);
        end

        d_second: assert (!(issue && (written[l] != int'(words_q))))
          else $error("delivery second phase: a read started with %0d of lane %0d's %0d words written",
                      written[l], l, words_q);
      end

      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < 4; l++) begin
          if (grant_spill[b][l] || grant_fresh[b][l]) begin
            automatic int unsigned k = 32'(grant_spill[b][l] ? spill_k[l] : in_k[l]);

            d_order: assert ((k == written[l]) && (((k + l) % 2) == b) && (write_address[b] == 8'(64 * l + k / 2))
                             && (write_data[b] === sent[l][k]))
              else $error("delivery order: bank %0d wrote lane %0d's word %0d at address %0d, expected word %0d",
                          b, l, k, write_address[b], written[l]);
          end
        end
      end
    end
  end

endmodule

bind vls_permute vls_permute_delivery_checks u_delivery_checks (
  .clk(clk),
  .rst(rst),
  .start(start),
  .phase(phase),
  .issue(issue),
  .lane_out_valid(lane_out_valid),
  .lane_out_data(lane_out_data),
  .arrived(arrived),
  .words_q(words_q),
  .in_valid(in_valid),
  .in_k(in_k),
  .spill_valid(spill_valid),
  .spill_k(spill_k),
  .grant_spill(grant_spill),
  .grant_fresh(grant_fresh),
  .write_address(write_address),
  .write_data(write_data)
);
