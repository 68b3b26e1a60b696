// Directed bench of vls_permute alone that drives lane words into its spill registers.
module permute_spill_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vls_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [3:0] lane_out_valid = '0;
  logic [3:0][63:0] lane_out_data = '0;
  logic phase;
  logic done;
  logic [3:0] lane_in_valid;
  logic [3:0][63:0] lane_in_data;

  always #0.5 clk = !clk;

  vls_permute dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .phase(phase),
    .start(start),
    .kind(PERM_RESHUFFLE),
    .sew(SEW_8),
    .from_layout(3'd0),
    .to_layout(3'd0),
    .source_registers(4'd1),
    .vl(13'd0),
    .vlmax(13'd0),
    .offset(13'd0),
    .scalar(32'd0),
    .dest_words('0),
    .done(done),
    .retire(4'd0),
    .lane_out_valid(lane_out_valid),
    .lane_out_data(lane_out_data),
    .lane_in_valid(lane_in_valid),
    .lane_in_data(lane_in_data)
  );

  // LANE PATTERNS
  // One bit a lane and the start in bit 4, a cycle each from the cycle in which the first words are due. The
  // overwrite and order cases are traces of the property check under the lanes' delivery rule with gaps of any
  // length, which no credit limit gives, and each loses or reorders a word. The legal one is the lanes at credit
  // limits 4, 5, 4 and 5 to their 16th word. Phase sends one word of lane 2 in the phase of lanes 0 and 1, and
  // restart starts a new first phase while a word waits.
  localparam int FIRST_WORD = 10;

  string name;
  logic start_phase;
  logic [4:0] pattern [$];
  int sent [4];
  int waited = 0;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "SPILL CASE no +case given");
    end
    start_phase = 1'b0;
    case (name)
      "overwrite": begin
        start_phase = 1'b1;
        pattern = '{5'h0c, 5'h03, 5'h04, 5'h01, 5'h0c, 5'h03, 5'h00, 5'h02, 5'h0c, 5'h03, 5'h0c};
      end
      "order": pattern = '{5'h03, 5'h0c, 5'h03, 5'h04, 5'h02, 5'h0c, 5'h03, 5'h00, 5'h02, 5'h0c, 5'h03};
      "legal": pattern = '{5'h03, 5'h0c, 5'h03, 5'h0c, 5'h03, 5'h0c, 5'h03, 5'h0c, 5'h02, 5'h08, 5'h03, 5'h0c, 5'h03,
                           5'h0c, 5'h03, 5'h0c, 5'h03, 5'h0c, 5'h02, 5'h08, 5'h03, 5'h0c, 5'h03, 5'h0c, 5'h03, 5'h0c,
                           5'h03, 5'h0c, 5'h02, 5'h08, 5'h03, 5'h0c, 5'h01, 5'h04, 5'h01, 5'h04, 5'h01, 5'h04};
      "phase": pattern = '{5'h03, 5'h0c, 5'h07, 5'h0c};
      "restart": pattern = '{5'h03, 5'h0c, 5'h03, 5'h0c, 5'h10};
      default: $fatal(1, "SPILL CASE unknown case %s", name);
    endcase
  end

  always @(posedge clk) begin
    if (!rst) begin
      waited <= waited + $countones(dut.spill_valid);
    end
  end

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (phase != start_phase) begin
      @(negedge clk);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (FIRST_WORD - 1) @(negedge clk);

    foreach (pattern[i]) begin
      start = pattern[i][4];
      lane_out_valid = pattern[i][3:0];
      for (int l = 0; l < 4; l++) begin
        lane_out_data[l] = {32'(l), 32'(sent[l])};
        sent[l] += int'(pattern[i][l]);
      end
      @(negedge clk);
    end
    start = 1'b0;
    lane_out_valid = '0;

    repeat (8) @(negedge clk);
    $display("SPILL CASE %s done, %0d cycles of waiting words", name, waited);
    $finish;
  end

endmodule
