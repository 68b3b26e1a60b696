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
  // One bit a lane, a cycle each. The forced patterns are the shortest that reach each case. In the legal one lane 2
  // loses bank 0 to lane 0 once, and then each of its words waits a cycle, taking the spill register as the word
  // before it is written.
  string name;
  logic [3:0] pattern [$];
  int sent [4];
  int waited = 0;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "SPILL CASE no +case given");
    end
    case (name)
      "overwrite": pattern = '{4'b0001, 4'b1011, 4'b1000};
      "order": pattern = '{4'b0001, 4'b1111, 4'b0100};
      "legal": pattern = '{4'b0101, 4'b0101, 4'b0101, 4'b0101, 4'b0101, 4'b0101, 4'b0101, 4'b0101};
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
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    foreach (pattern[i]) begin
      lane_out_valid = pattern[i];
      for (int l = 0; l < 4; l++) begin
        lane_out_data[l] = {32'(l), 32'(sent[l])};
        sent[l] += int'(pattern[i][l]);
      end
      @(negedge clk);
    end
    lane_out_valid = '0;

    repeat (8) @(negedge clk);
    $display("SPILL CASE %s done, %0d cycles of waiting words", name, waited);
    $finish;
  end

endmodule
