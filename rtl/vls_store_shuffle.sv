// Store path from the four lanes' store ports to the load-store unit pins.
module vls_store_shuffle (
  input  logic             clk,
  input  logic             rst,
  input  logic             out_block,
  input  logic             scan_en,

  // LOAD-STORE UNIT
  output logic             store_valid,
  input  logic             store_ready,
  output logic [255:0]     store_data,
  output logic [31:0]      store_strb,

  // DISPATCHER
  input  logic             info_push,
  input  logic [1:0]       info_mode,   // 0 e8, 1 e16, 2 e32, 3 mask
  input  logic             info_discard,  // a failed store: its beats go out with every strobe low
  input  logic [12:0]      info_beats,
  input  logic [12:0]      info_vl,
  output logic             info_full,
  output logic [3:0]       credit_return,
  output logic             busy,

  // LANES
  input  logic [3:0]       lane_valid,
  input  logic [3:0][63:0] lane_data,
  input  logic [3:0][7:0]  lane_strb
);

  import vls_pkg::*;

  localparam int BEAT_WIDTH = 12;  // 128 beats a store, 2,048 for a failed EEW 64 access at vl 8191

  logic move;
  logic take;       // move the lanes' heads into the pin register
  logic pin_valid;

  // store_ready only selects. The values that depend on it are found for a stalled port (index 0) and a ready
  // one (index 1), from registers and the lanes' valid bits, and the pin picks one at each register. The kept
  // nets stop synthesis from folding the pin back into the sums.
  (* keep *) logic [1:0] move_if;
  (* keep *) logic [1:0] take_if;

  // STORE BUFFERS
  // Each lane keeps the oldest share in a head register and up to seven more in a ring, so the unshuffle
  // starts from flops. Every entry sits on its own gated clock and needs no hold multiplexer.
  localparam int RING_DEPTH = STORE_BUFFER_DEPTH - 1;

  logic [3:0] holding;
  logic [3:0][63:0] head_data;
  logic [3:0][7:0] head_strb;

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [2:0] ring_count;
    logic ring_empty;
    logic [1:0] to_head_if;
    logic [1:0] refill_if;
    (* keep *) logic [1:0] to_ring_if;
    (* keep *) logic [1:0] head_load_if;
    (* keep *) logic [1:0][2:0] write_pointer_if;
    (* keep *) logic [1:0][2:0] read_pointer_if;
    (* keep *) logic [1:0][2:0] ring_count_if;
    (* keep *) logic [1:0] holding_if;
    logic head_clk;
    logic [63:0] kept_data;
    logic [7:0] kept_strb;
    logic [RING_DEPTH-1:0][63:0] ring_data;
    logic [RING_DEPTH-1:0][7:0] ring_strb;

    assign ring_empty = (ring_count == 3'd0);

    // POINTERS
    always_comb begin
      for (int r = 0; r < 2; r++) begin
        refill_if[r] = take_if[r] && !ring_empty;
        to_head_if[r] = lane_valid[l] && (!holding[l] || (take_if[r] && ring_empty));
        to_ring_if[r] = lane_valid[l] && !to_head_if[r];
        head_load_if[r] = to_head_if[r] || refill_if[r];
        write_pointer_if[r] = write_pointer;
        if (to_ring_if[r]) begin
          write_pointer_if[r] = (write_pointer == 3'(RING_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        read_pointer_if[r] = read_pointer;
        if (refill_if[r]) begin
          read_pointer_if[r] = (read_pointer == 3'(RING_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        ring_count_if[r] = ring_count + 3'(to_ring_if[r]) - 3'(refill_if[r]);
        holding_if[r] = head_load_if[r] || (holding[l] && !take_if[r]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        ring_count <= 3'd0;
        holding[l] <= 1'b0;
      end else begin
        write_pointer <= write_pointer_if[store_ready];
        read_pointer <= read_pointer_if[store_ready];
        ring_count <= ring_count_if[store_ready];
        holding[l] <= holding_if[store_ready];
      end
    end

    // RING
    for (genvar e = 0; e < RING_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [63:0] stored_data;
      logic [7:0] stored_strb;

      vls_clock_gate u_gate (
        .clk(clk),
        .enable(to_ring_if[store_ready] && (write_pointer == 3'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= lane_data[l];
        stored_strb <= lane_strb[l];
      end

      assign ring_data[e] = stored_data;
      assign ring_strb[e] = stored_strb;
    end

    // HEAD
    vls_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load_if[store_ready]),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    // A share goes straight to the head only while the ring is empty, so the ring count alone steers
    // the head multiplexer and the late store_ready reaches only the clock gate.
    always_ff @(posedge head_clk) begin
      if (!ring_empty) begin
        kept_data <= ring_data[read_pointer];
        kept_strb <= ring_strb[read_pointer];
      end else begin
        kept_data <= lane_data[l];
        kept_strb <= lane_strb[l];
      end
    end

    assign head_data[l] = kept_data;
    assign head_strb[l] = kept_strb;
  end

  // INFORMATION FIFO
  logic [BEAT_WIDTH+15:0] info_head;
  logic info_valid;
  logic head_discard;
  logic [1:0] head_mode;
  logic [BEAT_WIDTH-1:0] head_beats;
  logic [12:0] head_vl;
  logic [BEAT_WIDTH-1:0] moved;
  logic moved_last;
  logic last_beat;

  assign head_discard = info_valid && info_head[BEAT_WIDTH+15];
  assign head_mode = info_head[BEAT_WIDTH+14:BEAT_WIDTH+13];
  assign head_beats = info_head[BEAT_WIDTH+12:13];
  assign head_vl = info_head[12:0];
  assign moved_last = (moved + 1'b1 == head_beats);
  assign last_beat = move && moved_last;

  vls_fifo #(
    .WIDTH(BEAT_WIDTH + 16),
    .POINTER_WIDTH(2)
  ) u_info (
    .clk(clk),
    .rst(rst),
    .push(info_push),
    .push_data({info_discard, info_mode, info_beats[BEAT_WIDTH-1:0], info_vl}),
    .pop(last_beat),
    .head(info_head),
    .valid(info_valid),
    .full(info_full)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      moved <= '0;
    end else if (move) begin
      moved <= moved_last ? '0 : moved + 1'b1;
    end
  end

  // UNSHUFFLE
  logic [255:0] gathered_data;
  logic [31:0] gathered_strb;

  vls_unshuffle #(
    .UNIT(8)
  ) u_data (
    .layout(head_mode),
    .lanes(head_data),
    .memory(gathered_data)
  );

  vls_unshuffle #(
    .UNIT(1)
  ) u_strobes (
    .layout(head_mode),
    .lanes(head_strb),
    .memory(gathered_strb)
  );

  // MASK STORE STROBES
  // Byte k of beat b is written when 256 b + 8 k is below vl.
  logic whole_beat;
  logic part_beat;
  logic [31:0] mask_strb;

  assign whole_beat = (BEAT_WIDTH'(head_vl[12:8]) > moved);
  assign part_beat = (BEAT_WIDTH'(head_vl[12:8]) == moved);

  for (genvar k = 0; k < 32; k++) begin : g_mask_strobe
    assign mask_strb[k] = whole_beat || (part_beat && (head_vl[7:0] > 8'(8 * k)));
  end

  // PIN REGISTER
  logic pin_clk;

  // A failed store at the head fills the pin register without taking the lanes' heads.
  (* keep *) logic [1:0] pin_valid_if;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      move_if[r] = ((holding == 4'hF) || head_discard) && (!pin_valid || (store_valid && (r == 1)));
      take_if[r] = move_if[r] && !head_discard;
      pin_valid_if[r] = move_if[r] || (pin_valid && !(store_valid && (r == 1)));
    end
  end

  assign move = move_if[store_ready];
  assign take = take_if[store_ready];
  assign credit_return = {4{take}};
  assign busy = (holding != 4'd0) || pin_valid || head_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_valid_if[store_ready];
    end
  end

  // The pin register is cleared in reset because the port must never show unknown bits.
  vls_clock_gate u_pin_gate (
    .clk(clk),
    .enable(move || rst),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (rst) begin
      store_data <= 256'd0;
      store_strb <= 32'd0;
    end else begin
      store_data <= head_discard ? 256'd0 : gathered_data;
      store_strb <= head_discard ? 32'd0 : ((head_mode == 2'd3) ? mask_strb : gathered_strb);
    end
  end

  assign store_valid = pin_valid && !out_block;

endmodule
