// Permute buffer and crossbar for reshuffles, slides and gathers across the four lanes.
module vls_permute (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  output logic             phase,

  // DISPATCHER
  input  logic             start,
  input  logic [2:0]       kind,
  input  logic [1:0]       sew,
  input  logic [2:0]       from_layout,
  input  logic [2:0]       to_layout,
  input  logic [3:0]       source_registers,
  input  logic [12:0]      vl,
  input  logic [12:0]      vlmax,
  input  logic [12:0]      offset,       // saturated slide offset or gather index
  input  logic [31:0]      scalar,
  input  logic [3:0][7:0]  dest_words,
  output logic             done,

  // LANES
  input  logic [3:0]       retire,         // a PERM_WRITE retired in the lane
  input  logic [3:0]       lane_out_valid,
  input  logic [3:0][63:0] lane_out_data,
  output logic [3:0]       lane_in_valid,
  output logic [3:0][63:0] lane_in_data
);

  import vls_pkg::*;

  // PHASE BIT
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // CONFIGURATION
  logic config_clk;
  logic [2:0] kind_q;
  logic [1:0] sew_q;
  logic [1:0] from_q;
  logic [1:0] to_q;
  logic [7:0] words_q;
  logic [12:0] vl_q;
  logic [12:0] vlmax_q;
  logic [12:0] offset_q;
  logic [31:0] scalar_q;
  logic [3:0][7:0] dest_words_q;

  vls_clock_gate u_config_gate (
    .clk(clk),
    .enable(start || rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      kind_q <= PERM_RESHUFFLE;
      sew_q <= SEW_8;
      words_q <= 8'd0;
      dest_words_q <= '0;
    end else begin
      kind_q <= kind;
      sew_q <= sew;
      words_q <= {source_registers, 4'd0};
      dest_words_q <= dest_words;
    end
    from_q <= from_layout[1:0];
    to_q <= to_layout[1:0];
    vl_q <= vl;
    vlmax_q <= vlmax;
    offset_q <= offset;
    scalar_q <= scalar;
  end

  logic reshuffle;
  logic slide_down;
  logic slide_one;
  logic gather_scalar;
  logic gather;

  assign reshuffle = (kind_q == PERM_RESHUFFLE);
  assign slide_down = (kind_q == PERM_SLIDEDOWN) || (kind_q == PERM_SLIDE1DOWN);
  assign slide_one = (kind_q == PERM_SLIDE1UP) || (kind_q == PERM_SLIDE1DOWN);
  assign gather_scalar = (kind_q == PERM_GATHER_SCALAR);
  assign gather = (kind_q == PERM_GATHER);

  // FIRST PHASE INPUT REGISTERS
  // Word k of lane l goes to bank (k + l) mod 2 at address 64 l + k div 2. Lanes that leave step
  // (unequal credit limits) can send two words for one bank in a cycle, so a word that loses the bank
  // waits in its lane's spill register and wins the bank before any newer word.
  logic [3:0][7:0] arrived;
  logic [3:0] first_word;
  logic [3:0] index_word;
  logic [3:0] in_valid;
  logic [3:0][6:0] in_k;
  logic [3:0][63:0] in_data;
  logic [3:0] spill_valid;
  logic [3:0][6:0] spill_k;
  logic [3:0][63:0] spill_data;
  logic [1:0][3:0] grant_spill;
  logic [1:0][3:0] grant_fresh;
  logic [1:0] write;
  logic [1:0][7:0] write_address;
  logic [1:0][63:0] write_data;

  for (genvar l = 0; l < LANES; l++) begin : g_input
    logic spill_clk;
    logic in_stays;
    logic [6:0] spilled_k;
    logic [63:0] spilled_data;

    assign first_word[l] = lane_out_valid[l] && (arrived[l] != words_q);
    assign index_word[l] = lane_out_valid[l] && (arrived[l] == words_q);
    assign in_stays = in_valid[l] && !grant_fresh[0][l] && !grant_fresh[1][l];

    always_ff @(posedge clk) begin
      if (rst || start) begin
        arrived[l] <= 8'd0;
      end else if (first_word[l]) begin
        arrived[l] <= arrived[l] + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid[l] <= 1'b0;
        spill_valid[l] <= 1'b0;
      end else begin
        in_valid[l] <= first_word[l];
        spill_valid[l] <= (spill_valid[l] && !grant_spill[0][l] && !grant_spill[1][l]) || in_stays;
      end
    end

    always_ff @(posedge clk) begin
      in_k[l] <= arrived[l][6:0];
      in_data[l] <= lane_out_data[l];
    end

    vls_clock_gate u_spill_gate (
      .clk(clk),
      .enable(in_stays),
      .test_enable(scan_en),
      .gated_clk(spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      spilled_k <= in_k[l];
      spilled_data <= in_data[l];
    end

    assign spill_k[l] = spilled_k;
    assign spill_data[l] = spilled_data;
  end

  // BANK WRITE ARBITER
  // Waiting words first, then lane order.
  for (genvar b = 0; b < 2; b++) begin : g_write
    logic [3:0] request_spill;
    logic [3:0] request_fresh;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request_spill[l] = spill_valid[l] && ((spill_k[l][0] ^ l[0]) == 1'(b));
      assign request_fresh[l] = in_valid[l] && !spill_valid[l] && ((in_k[l][0] ^ l[0]) == 1'(b));
    end

    assign grant_spill[b] = request_spill & ~(request_spill - 4'd1);
    assign grant_fresh[b] = (request_spill == 4'd0) ? (request_fresh & ~(request_fresh - 4'd1)) : 4'd0;
    assign write[b] = (request_spill != 4'd0) || (request_fresh != 4'd0);

    always_comb begin
      write_address[b] = 8'd0;
      write_data[b] = 64'd0;
      for (int l = 0; l < LANES; l++) begin
        write_address[b] |= {8{grant_spill[b][l]}} & {2'(l), spill_k[l][6:1]};
        write_address[b] |= {8{grant_fresh[b][l]}} & {2'(l), in_k[l][6:1]};
        write_data[b] |= {64{grant_spill[b][l]}} & spill_data[l];
        write_data[b] |= {64{grant_fresh[b][l]}} & in_data[l];
      end
    end
  end

  logic [3:0] waiting;

  assign waiting = in_valid | spill_valid;

  // INDEX REGISTERS
  // vrgather.vv sends each lane's index word after its source words, one word at a time.
  logic [3:0] index_held;
  logic [3:0] index_release;
  logic [3:0][63:0] index_data;

  for (genvar l = 0; l < LANES; l++) begin : g_index
    logic index_clk;
    logic [63:0] index_word_data;

    vls_clock_gate u_index_gate (
      .clk(clk),
      .enable(index_word[l]),
      .test_enable(scan_en),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_word_data <= lane_out_data[l];
    end

    assign index_data[l] = index_word_data;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        index_held[l] <= 1'b0;
      end else if (index_word[l]) begin
        index_held[l] <= 1'b1;
      end else if (index_release[l]) begin
        index_held[l] <= 1'b0;
      end
    end
  end

  // LANE INPUT BUFFER ROOM
  // A word counts against its lane's input buffer from the end of its step's first cycle until its PERM_WRITE
  // retires.
  logic [3:0][3:0] buffered;
  logic [3:0] room;
  logic [3:0] claim;

  for (genvar l = 0; l < LANES; l++) begin : g_room
    always_ff @(posedge clk) begin
      if (rst || start) begin
        buffered[l] <= 4'd0;
      end else begin
        buffered[l] <= buffered[l] + 4'(claim[l]) - 4'(retire[l]);
      end
    end

    assign room[l] = (buffered[l] < 4'(PERM_IN_BUFFER_DEPTH));
  end

  // SECOND PHASE SEQUENCE
  // Destination words go out lane 0 to 3 for word 0, then for word 1, skipping lanes that have no such word.
  logic setup;
  logic collecting;
  logic reading;
  logic written_all;
  logic engaged;
  logic issue;
  logic final_issue;
  logic [6:0] word;
  logic [1:0] lane;
  logic [2:0] element;
  logic half;
  logic last_element;
  logic more_lanes;
  logic more_words;
  logic word_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 1'b0;
    end else begin
      setup <= start;
    end
  end

  assign written_all = (arrived[0] == words_q)
                    && (arrived[1] == words_q)
                    && (arrived[2] == words_q)
                    && (arrived[3] == words_q)
                    && (waiting == 4'd0);

  always_comb begin
    case (sew_q)
      SEW_8: last_element = (element == 3'd7);
      SEW_16: last_element = (element == 3'd3);
      default: last_element = (element == 3'd1);
    endcase
  end

  assign more_lanes = (lane != 2'd3) && (dest_words_q[lane + 2'd1] > {1'b0, word});
  assign more_words = (dest_words_q[0] > ({1'b0, word} + 8'd1));
  assign engaged = reading || (collecting && written_all);

  // A destination word starts only when its lane has room, and a reshuffle word when every lane has.
  always_comb begin
    if (reshuffle) begin
      issue = engaged && (half || (room == 4'hF));
    end else if (gather) begin
      issue = engaged && ((element != 3'd0) || (index_held[lane] && room[lane]));
    end else begin
      issue = engaged && room[lane];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_claim
    assign claim[l] = issue && (reshuffle ? !half : ((lane == 2'(l)) && (element == 3'd0)));
  end

  always_comb begin
    if (reshuffle) begin
      word_done = half;
      final_issue = issue && half && !more_words;
    end else if (gather) begin
      word_done = last_element;
      final_issue = issue && last_element && !more_lanes && !more_words;
    end else begin
      word_done = 1'b1;
      final_issue = issue && !more_lanes && !more_words;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_release
    assign index_release[l] = issue && gather && last_element && (lane == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      collecting <= !rst;
      reading <= 1'b0;
    end else begin
      collecting <= collecting && !written_all;
      reading <= engaged && !final_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || setup) begin
      word <= 7'd0;
      lane <= 2'd0;
      element <= 3'd0;
      half <= 1'b0;
    end else if (issue) begin
      if (reshuffle) begin
        half <= !half;
      end
      if (gather && !last_element) begin
        element <= element + 3'd1;
      end else begin
        element <= 3'd0;
      end
      if (word_done) begin
        if (more_lanes && !reshuffle) begin
          lane <= lane + 2'd1;
        end else begin
          lane <= 2'd0;
          word <= word + 7'd1;
        end
      end
    end
  end

  // SLIDE POSITION
  // For destination word j of lane l the first source element is s = 4 j n + l + delta, with n elements
  // a word. The distance to VLMAX and to the slide1 insertion point are kept relative to 4 j n as well.
  logic signed [13:0] delta;
  logic signed [13:0] word_step;
  logic signed [13:0] source_base;
  logic signed [13:0] remaining_base;
  logic signed [13:0] insert_base;
  logic scalar_index_valid;

  always_comb begin
    case (kind_q)
      PERM_SLIDEUP: delta = -signed'({1'b0, offset_q});
      PERM_SLIDEDOWN: delta = signed'({1'b0, offset_q});
      PERM_SLIDE1UP: delta = -14'sd1;
      default: delta = 14'sd1;
    endcase
  end

  always_comb begin
    case (sew_q)
      SEW_8: word_step = 14'sd32;
      SEW_16: word_step = 14'sd16;
      default: word_step = 14'sd8;
    endcase
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      source_base <= delta;
      remaining_base <= signed'({1'b0, vlmax_q}) - delta;
      insert_base <= (kind_q == PERM_SLIDE1UP) ? 14'sd0 : signed'({1'b0, vl_q}) - 14'sd1;
      scalar_index_valid <= (offset_q < vlmax_q);
    end else if (issue && word_done && !more_lanes) begin
      source_base <= source_base + word_step;
      remaining_base <= remaining_base - word_step;
      insert_base <= insert_base - word_step;
    end
  end

  // READ ADDRESSES
  logic [31:0] index_value;
  logic [63:0] index_lane;
  logic [11:0] source;
  logic signed [13:0] remaining;
  logic signed [13:0] inserted;
  logic [6:0] source_word;
  logic [5:0] next_row;
  logic [2:0] byte_shift;
  logic low_bank;
  logic [1:0][7:0] read_address;
  logic [7:0] element_valid;
  logic [7:0] element_insert;
  logic [7:0] valid_bytes;
  logic [7:0] insert_bytes;
  logic [7:0] position_bytes;

  assign index_lane = index_data[lane];

  always_comb begin
    case (sew_q)
      SEW_8: index_value = {24'd0, index_lane[8 * element +: 8]};
      SEW_16: index_value = {16'd0, index_lane[16 * element[1:0] +: 16]};
      default: index_value = index_lane[32 * element[0] +: 32];
    endcase
  end

  always_comb begin
    if (gather) begin
      source = index_value[11:0];
    end else if (gather_scalar) begin
      source = offset_q[11:0];
    end else begin
      source = source_base[11:0] + {10'd0, lane};
    end
  end

  assign remaining = remaining_base - signed'({12'd0, lane});
  assign inserted = insert_base - signed'({12'd0, lane});

  always_comb begin
    case (sew_q)
      SEW_8: begin
        source_word = source[11:5];
        byte_shift = source[4:2];
      end
      SEW_16: begin
        source_word = source[10:4];
        byte_shift = {source[3:2], 1'b0};
      end
      default: begin
        source_word = source[9:3];
        byte_shift = {source[2], 2'b00};
      end
    endcase
  end

  assign next_row = source_word[6:1] + {5'd0, source_word[0]};

  // A reshuffle reads word j of lanes 0 and 1, then of lanes 2 and 3. Every other kind reads the source
  // word and the one after it, which always lie in different banks.
  always_comb begin
    if (reshuffle) begin
      low_bank = word[0];
      read_address[0] = {half, word[0], word[6:1]};
      read_address[1] = {half, !word[0], word[6:1]};
    end else begin
      low_bank = source_word[0] ^ source[0];
      if (low_bank) begin
        read_address[0] = {source[1:0], next_row};
        read_address[1] = {source[1:0], source_word[6:1]};
      end else begin
        read_address[0] = {source[1:0], source_word[6:1]};
        read_address[1] = {source[1:0], next_row};
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_element
    always_comb begin
      if (gather) begin
        element_valid[t] = (index_value[31:13] == 19'd0) && (index_value[12:0] < vlmax_q);
      end else if (gather_scalar) begin
        element_valid[t] = scalar_index_valid;
      end else if (slide_down) begin
        element_valid[t] = (remaining > signed'(14'(4 * t)));
      end else begin
        element_valid[t] = 1'b1;
      end
    end

    assign element_insert[t] = slide_one && (inserted == signed'(14'(4 * t)));
  end

  for (genvar i = 0; i < 8; i++) begin : g_byte_mask
    always_comb begin
      case (sew_q)
        SEW_8: begin
          valid_bytes[i] = element_valid[i];
          insert_bytes[i] = element_insert[i];
          position_bytes[i] = !gather || (element == 3'(i));
        end
        SEW_16: begin
          valid_bytes[i] = element_valid[i / 2];
          insert_bytes[i] = element_insert[i / 2];
          position_bytes[i] = !gather || (element[1:0] == 2'(i / 2));
        end
        default: begin
          valid_bytes[i] = element_valid[i / 4];
          insert_bytes[i] = element_insert[i / 4];
          position_bytes[i] = !gather || (element[0] == 1'(i / 4));
        end
      endcase
    end
  end

  // PERMUTE BUFFER
  logic [1:0] select;
  logic [1:0][7:0] address;
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign select[b] = write[b] || issue;
    assign address[b] = write[b] ? write_address[b] : read_address[b];
  end

  vls_sram_256x64 u_bank0 (
    .clk(clk),
    .ce(select[0]),
    .we(write[0]),
    .addr(address[0]),
    .wdata(write_data[0]),
    .rdata(read_data[0])
  );

  vls_sram_256x64 u_bank1 (
    .clk(clk),
    .ce(select[1]),
    .we(write[1]),
    .addr(address[1]),
    .wdata(write_data[1]),
    .rdata(read_data[1])
  );

  // READ STAGE REGISTERS
  logic fetched;
  logic fetched_last;
  logic fetched_half;
  logic fetched_complete;
  logic [1:0] fetched_lane;
  logic fetched_low_bank;
  logic [2:0] fetched_shift;
  logic [7:0] fetched_valid;
  logic [7:0] fetched_insert;
  logic [7:0] fetched_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      fetched_last <= 1'b0;
    end else begin
      fetched <= issue;
      fetched_last <= final_issue;
    end
  end

  always_ff @(posedge clk) begin
    fetched_half <= half;
    fetched_complete <= word_done;
    fetched_lane <= lane;
    fetched_low_bank <= low_bank;
    fetched_shift <= byte_shift;
    fetched_valid <= valid_bytes;
    fetched_insert <= insert_bytes;
    fetched_position <= position_bytes;
  end

  // WORD ASSEMBLY
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [127:0] window;
  logic [63:0] shifted;
  logic [63:0] replicated;
  logic [63:0] scalar_copies;
  logic [63:0] single_word;
  logic [63:0] assembly;
  logic [63:0] merged;

  assign low_word = fetched_low_bank ? read_data[1] : read_data[0];
  assign high_word = fetched_low_bank ? read_data[0] : read_data[1];
  assign window = {high_word, low_word};
  assign shifted = window[8 * fetched_shift +: 64];

  always_comb begin
    case (sew_q)
      SEW_8: begin
        replicated = {8{shifted[7:0]}};
        scalar_copies = {8{scalar_q[7:0]}};
      end
      SEW_16: begin
        replicated = {4{shifted[15:0]}};
        scalar_copies = {4{scalar_q[15:0]}};
      end
      default: begin
        replicated = {2{shifted[31:0]}};
        scalar_copies = {2{scalar_q}};
      end
    endcase
  end

  for (genvar i = 0; i < 8; i++) begin : g_single
    always_comb begin
      if (fetched_insert[i]) begin
        single_word[8 * i +: 8] = scalar_copies[8 * i +: 8];
      end else if (!fetched_valid[i]) begin
        single_word[8 * i +: 8] = 8'd0;
      end else if (gather || gather_scalar) begin
        single_word[8 * i +: 8] = replicated[8 * i +: 8];
      end else begin
        single_word[8 * i +: 8] = shifted[8 * i +: 8];
      end
    end

    assign merged[8 * i +: 8] = fetched_position[i] ? single_word[8 * i +: 8] : assembly[8 * i +: 8];
  end

  // vrgather.vv builds its word one element a cycle.
  always_ff @(posedge clk) begin
    if (fetched && gather) begin
      assembly <= merged;
    end
  end

  // RESHUFFLE
  // The words of lanes 0 and 1 wait a cycle for those of lanes 2 and 3. Then all four are put back in
  // memory order by the old layout and spread again by the new one.
  logic [127:0] pair_hold;
  logic [255:0] lane_words;
  logic [255:0] memory_order;
  logic [255:0] reshuffled;

  always_ff @(posedge clk) begin
    if (fetched && reshuffle && !fetched_half) begin
      pair_hold <= window;
    end
  end

  assign lane_words = {window, pair_hold};

  vls_unshuffle #(
    .UNIT(8)
  ) u_unshuffle (
    .layout(from_q),
    .lanes(lane_words),
    .memory(memory_order)
  );

  vls_shuffle #(
    .UNIT(8)
  ) u_shuffle (
    .layout(to_q),
    .memory(memory_order),
    .lanes(reshuffled)
  );

  // OUTPUT REGISTERS
  logic [3:0] send;

  for (genvar l = 0; l < LANES; l++) begin : g_output
    logic output_clk;
    logic [63:0] sent_data;

    assign send[l] = fetched && fetched_complete && (reshuffle || (fetched_lane == 2'(l)));

    vls_clock_gate u_output_gate (
      .clk(clk),
      .enable(send[l]),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      sent_data <= reshuffle ? reshuffled[64 * l +: 64] : merged;
    end

    assign lane_in_data[l] = sent_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_in_valid[l] <= 1'b0;
      end else begin
        lane_in_valid[l] <= send[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= fetched && fetched_last;
    end
  end

endmodule
