// Load beat path from the load-store unit pins to the four lanes' load ports.
module vls_load_shuffle (
  input  logic             clk,
  input  logic             rst,
  input  logic             out_block,

  // LOAD-STORE UNIT
  input  logic             load_valid,
  output logic             load_ready,
  input  logic [255:0]     load_data,
  input  logic [31:0]      load_strb,

  // DISPATCHER
  input  logic             info_push,
  input  logic [1:0]       info_mode,   // 0 e8, 1 e16, 2 e32, 3 mask
  input  logic             info_discard,  // a failed load: its beats are taken and dropped
  input  logic [12:0]      info_beats,
  output logic             info_full,
  output logic             expecting,
  input  logic [3:0]       retire,

  // LANES
  output logic [3:0]       lane_valid,
  output logic [3:0][63:0] lane_data,
  output logic [3:0][7:0]  lane_strb
);

  import vls_pkg::*;

  localparam int BEAT_WIDTH = 12;      // 128 beats a load, 2,048 for a failed EEW 64 access at vl 8191
  localparam int EXPECTED_WIDTH = 14;  // four such accesses

  logic [EXPECTED_WIDTH-1:0] expected;
  logic [3:0][3:0] lane_count;
  logic [3:0] lane_full;

  // READY
  for (genvar l = 0; l < LANES; l++) begin : g_full
    assign lane_full[l] = lane_count[l][3];
  end

  assign expecting = (expected != '0);
  assign load_ready = !out_block && expecting && (lane_full == 4'd0);

  // ACCEPTANCE
  // The counts below are found without a beat (index 0) and with one (index 1), and load_valid only picks one,
  // so that the pin meets no adder. The kept nets stop synthesis from folding the pin back into the sums.
  logic [1:0] accept_if;

  assign accept_if = {load_ready, 1'b0};

  // EXPECTED BEATS
  (* keep *) logic [1:0][EXPECTED_WIDTH-1:0] expected_if;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      expected_if[v] = expected - EXPECTED_WIDTH'(accept_if[v]);
      if (info_push) begin
        expected_if[v] = expected_if[v] + EXPECTED_WIDTH'(info_beats);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
    end else begin
      expected <= expected_if[load_valid];
    end
  end

  // LANE LOAD COUNTS
  // A dropped beat holds a place in every lane from its acceptance to the end of its shuffle cycle.
  logic dropped;

  for (genvar l = 0; l < LANES; l++) begin : g_count
    (* keep *) logic [1:0][3:0] count_if;

    always_comb begin
      for (int v = 0; v < 2; v++) begin
        count_if[v] = lane_count[l] + 4'(accept_if[v]) - 4'(retire[l]) - 4'(dropped);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_count[l] <= 4'd0;
      end else begin
        lane_count[l] <= count_if[load_valid];
      end
    end
  end

  // PIN REGISTERS
  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept_if[load_valid];
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= load_data;
    beat_strb <= load_strb;
  end

  // INFORMATION FIFO
  // The head describes the beat in the shuffle stage and leaves with that load's last beat.
  logic [BEAT_WIDTH+2:0] info_head;
  logic head_discard;
  logic [1:0] head_mode;
  logic [BEAT_WIDTH-1:0] head_beats;
  logic [BEAT_WIDTH-1:0] shuffled;
  logic last_beat;

  assign head_discard = info_head[BEAT_WIDTH+2];
  assign head_mode = info_head[BEAT_WIDTH+1:BEAT_WIDTH];
  assign head_beats = info_head[BEAT_WIDTH-1:0];
  assign last_beat = beat_valid && (shuffled + 1'b1 == head_beats);
  assign dropped = beat_valid && head_discard;

  vls_fifo #(
    .WIDTH(BEAT_WIDTH + 3),
    .POINTER_WIDTH(2)
  ) u_info (
    .clk(clk),
    .rst(rst),
    .push(info_push),
    .push_data({info_discard, info_mode, info_beats[BEAT_WIDTH-1:0]}),
    .pop(last_beat),
    .head(info_head),
    .valid(),
    .full(info_full)
  );

  always_ff @(posedge clk) begin
    if (rst || last_beat) begin
      shuffled <= '0;
    end else if (beat_valid) begin
      shuffled <= shuffled + 1'b1;
    end
  end

  // SHUFFLE
  logic [255:0] spread_data;
  logic [31:0] spread_strb;

  vls_shuffle #(
    .UNIT(8)
  ) u_data (
    .layout(head_mode),
    .memory(beat_data),
    .lanes(spread_data)
  );

  vls_shuffle #(
    .UNIT(1)
  ) u_strobes (
    .layout(head_mode),
    .memory(beat_strb),
    .lanes(spread_strb)
  );

  // LANE SHARE REGISTERS
  for (genvar l = 0; l < LANES; l++) begin : g_share
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= beat_valid && !head_discard;
      end
    end

    always_ff @(posedge clk) begin
      lane_data[l] <= spread_data[64 * l +: 64];
      lane_strb[l] <= spread_strb[8 * l +: 8];
    end
  end

endmodule
