// Assumptions and properties of the proof of vls_permute's spill registers, bound into vls_permute.
module vls_permute_spill_proof (
  input logic            clk,
  input logic            rst,
  input logic            scan_en,
  input logic            start,
  input logic            phase,
  input logic [3:0]      lane_out_valid,
  input logic [3:0][7:0] arrived,
  input logic [7:0]      words_q,
  input logic [3:0]      in_valid,
  input logic [3:0][6:0] in_k,
  input logic [3:0]      spill_valid,
  input logic [3:0][6:0] spill_k,
  input logic [1:0][3:0] grant_spill,
  input logic [1:0][3:0] grant_fresh
);

  localparam logic [3:0] FIRST_WORD_CYCLE = 4'd10;
  localparam logic [3:0] SINCE_START_MAX = 4'd11;

  // FIRST-PHASE WORDS
  logic [3:0] first_word;
  logic [3:0] waiting;

  assign waiting = in_valid | spill_valid;

  for (genvar l = 0; l < 4; l++) begin : g_first
    assign first_word[l] = lane_out_valid[l] && (arrived[l] != words_q);
  end

  // Cycles since the last start, held at 11
  logic initial_cycle = 1'b1;
  logic [3:0] since_start;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (rst) begin
      since_start <= SINCE_START_MAX;
    end else if (start) begin
      since_start <= 4'd1;
    end else if (since_start != SINCE_START_MAX) begin
      since_start <= since_start + 4'd1;
    end
  end

  // RESET AND MODE
  always_comb begin
    if (initial_cycle) begin
      assume (rst);
    end
    assume (!scan_en);
  end

  // DELIVERY RULE
  always_comb begin
    if (!rst && start) begin
      assume (waiting == 4'd0);
      assume (first_word == 4'd0);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_rule
    always_comb begin
      if (!rst) begin
`ifndef WITHOUT_PHASE
        assume (!(first_word[l] && (phase != 1'(l / 2))));
`endif
        assume (!(first_word[l] && (arrived[l] == 8'd0) && (since_start < FIRST_WORD_CYCLE)));
        assume (!(!first_word[l] && !start && (arrived[l] == 8'd0) && (words_q != 8'd0) && (phase == 1'(l / 2))
                  && ((since_start == FIRST_WORD_CYCLE) || (since_start == FIRST_WORD_CYCLE + 4'd1))));
      end
    end
  end

`ifdef CREDIT_LIMITED
  // CREDIT-LIMITED GAPS
  // Every lane starts idle and its limit holds through the phase, so the limit alone sets its pattern: counting its
  // phase cycles from word 0, a lane with limit c below 5 sends in the first c of every 5 and a higher limit sends
  // in all. A lane may also stop for good at any point, which covers its last word.
  logic beat_valid;
  logic [4:0] beat;                   // cycles from the first words, modulo 20
  logic leading;                      // the phase bit in the cycle of the first words
  logic [3:0][2:0] limit;             // the lane's credit limit, 5 standing for 5 or more
  logic [3:0][2:0] limit_choice;
  logic [3:0] stopped;
  logic [3:0] stop_choice;
  logic [3:0] slot;
  logic [3:0] due;
  logic [3:0][3:0] slots_before;
  logic [3:0] parity;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      beat_valid <= 1'b0;
      stopped <= 4'd0;
    end else begin
      if (since_start == FIRST_WORD_CYCLE - 4'd1) begin
        beat_valid <= 1'b1;
        beat <= 5'd0;
        leading <= !phase;
      end else if (beat_valid) begin
        beat <= (beat == 5'd19) ? 5'd0 : beat + 5'd1;
      end
      stopped <= stopped | stop_choice;
    end
    if (start) begin
      limit <= limit_choice;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_credit
    logic [4:0] offset;
    logic [4:0] from_first;
    logic [3:0] in_period;

    assign offset = (1'(l / 2) == leading) ? 5'd0 : 5'd1;
    assign from_first = (beat >= offset) ? beat - offset : 5'd19;
    assign slot[l] = beat_valid && !from_first[0];
    assign slots_before[l] = (beat < offset) ? 4'd0 : 4'((from_first + 5'd1) >> 1) % 4'd10;
    assign in_period = (slots_before[l] >= 4'd5) ? slots_before[l] - 4'd5 : slots_before[l];
    assign due[l] = slot[l] && (((from_first >> 1) % 5'd5) < 5'(limit[l]));
    assign parity[l] = (((slots_before[l] >= 4'd5) ? 4'(limit[l]) : 4'd0)
                        + ((in_period < 4'(limit[l])) ? in_period : 4'(limit[l]))) % 4'd2 == 4'd1;

    always_comb begin
      assume (limit[l] >= 3'd1 && limit[l] <= 3'd5);
      if (!rst && !start && beat_valid && (arrived[l] != words_q)) begin
        assume (lane_out_valid[l] == (due[l] && !stopped[l]));
      end
    end
  end
`endif

  // WAITING WORDS
  logic [3:0] stays;
  logic [3:0] leaves;
  logic [1:0][3:0] request;

  assign stays = in_valid & ~grant_fresh[0] & ~grant_fresh[1];
  assign leaves = grant_spill[0] | grant_spill[1];

  for (genvar b = 0; b < 2; b++) begin : g_request
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign request[b][l] = spill_valid[l] && ((spill_k[l][0] ^ 1'(l % 2)) == 1'(b));
    end
  end

  // AGE
  // The simulation check stamps each load of a spill register with the cycle count. Two stamps are compared
  // only, so earlier[m][l] keeps whether lane m's last load came in an earlier cycle than lane l's, and the
  // unbounded count is not needed.
  logic [3:0][3:0] earlier = '0;

  for (genvar m = 0; m < 4; m++) begin : g_age
    for (genvar l = 0; l < 4; l++) begin : g_pair
      always_ff @(posedge clk) begin
        if (stays[l]) begin
          earlier[m][l] <= !stays[m];
        end else if (stays[m]) begin
          earlier[m][l] <= 1'b0;
        end
      end
    end
  end

  // PROPERTIES
  for (genvar l = 0; l < 4; l++) begin : g_overwrite
    always_comb begin
      if (!rst) begin
        a_spill_overwrite: assert (!(stays[l] && spill_valid[l] && !leaves[l]));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_order
    for (genvar l = 0; l < 4; l++) begin : g_lane
      for (genvar m = 0; m < 4; m++) begin : g_other
        always_comb begin
          if (!rst) begin
            a_spill_order: assert (!(grant_spill[b][l] && request[b][m] && earlier[m][l]));
          end
        end
      end
    end
  end

`ifdef CREDIT_LIMITED
  // INVARIANTS
  always_comb begin
    if (!rst) begin
      i_since: assert ((since_start >= 4'd1) && (since_start <= SINCE_START_MAX));
      i_beat: assert (beat_valid ? ((since_start >= FIRST_WORD_CYCLE) && (beat <= 5'd19)
                                    && ((since_start != FIRST_WORD_CYCLE) || (beat == 5'd0)))
                                 : ((arrived == '0) && (waiting == 4'd0)
                                    && ((since_start < FIRST_WORD_CYCLE) || (words_q == 8'd0))));
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_invariant
    always_comb begin
      if (!rst) begin
        i_parity: assert (!(beat_valid && !stopped[l] && (arrived[l] != words_q) && (arrived[l][0] != parity[l])));
        i_fresh: assert (!(in_valid[l] && (in_k[l][0] == arrived[l][0])));
        i_spill: assert (!(spill_valid[l] && ((spill_k[l][0] == arrived[l][0]) != in_valid[l])));
      end
    end
    for (genvar m = 0; m < 4; m++) begin : g_other
      always_comb begin
        i_earlier: assert (!(earlier[m][l] && earlier[l][m]));
      end
    end
  end
`endif

endmodule

bind vls_permute vls_permute_spill_proof u_spill_proof (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .start(start),
  .phase(phase),
  .lane_out_valid(lane_out_valid),
  .arrived(arrived),
  .words_q(words_q),
  .in_valid(in_valid),
  .in_k(in_k),
  .spill_valid(spill_valid),
  .spill_k(spill_k),
  .grant_spill(grant_spill),
  .grant_fresh(grant_fresh)
);
