// Operand collector of a lane: slice arbitration, chaining check and operand row buffers.
module vls_lane_collector
  import vls_pkg::*;
#(
  parameter int DEPTH = LANE_QUEUE_DEPTH,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        alloc,
  input  logic [INDEX-1:0]            alloc_entry,
  input  uop_t                        alloc_uop,
  input  logic                        retire,

  input  uop_t [DEPTH-1:0]            entries,
  input  logic [DEPTH-1:0]            entry_valid,
  input  logic [DEPTH-1:0]            entry_writes,
  input  logic [DEPTH-1:0][3:0]       entry_pending,
  input  logic [INDEX-1:0]            head_entry,
  input  logic [DEPTH-1:0]            head_upper,
  input  logic [DEPTH-1:0]            tail_below,
  output logic                        grant,
  output logic [DEPTH-1:0]            grant_entry,
  output logic [3:0]                  grant_read,

  input  logic [3:0]                  promote,
  output logic                        issue_vs2_slot,
  output logic                        issue_vs1_slot,
  output logic [1:0]                  issue_vd_slot,
  output logic                        issue_mask_slot,

  input  logic                        wb_write,
  input  logic [1:0]                  wb_vd_slot,
  output logic [127:0]                wb_old_row,

  output logic                        slice_read,
  output logic [7:0]                  slice_read_row,
  input  logic [127:0]                slice_rdata,

  input  logic                        fetch_vs2_slot,
  input  logic                        fetch_vs1_slot,
  input  logic [1:0]                  fetch_vd_slot,
  input  logic                        fetch_mask_slot,
  input  logic [1:0]                  fetch_vs2_word,
  input  logic [1:0]                  fetch_vs1_word,
  input  logic [1:0]                  fetch_vd_word,
  input  logic [1:0]                  fetch_mask_word,
  output logic [63:0]                 vs2_pair,
  output logic [31:0]                 vs1_word,
  output logic [31:0]                 vd_word,
  output logic [63:0]                 mask_pair
);

  localparam int VS2 = 0;
  localparam int VS1 = 1;
  localparam int VD = 2;
  localparam int MASK = 3;

  // READ ROWS
  function automatic logic [7:0] read_row(uop_t uop, int read);
    case (read)
      VS2: return uop.vs2_word[9:2];
      VS1: return uop.vs1_word[9:2];
      VD: return uop.vd_word[9:2];
      default: return {5'd0, uop.elem[9:7]};
    endcase
  endfunction

  // CHAINING SCOREBOARD
  // A read waits while an older entry still in the queue writes the same row. Entries leave in order, so an
  // arriving entry notes only the youngest such writer and waits until that one leaves.
  function automatic logic [INDEX-1:0] highest(logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] rest;
    rest = bits;
    for (int level = INDEX - 1; level >= 0; level--) begin
      logic [DEPTH-1:0] upper;
      upper = rest >> (1 << level);
      highest[level] = |(upper & ((DEPTH'(1) << (1 << level)) - 1'b1));
      rest = highest[level] ? upper : rest;
    end
  endfunction

  logic [DEPTH-1:0]                 live;
  logic [DEPTH-1:0][3:0]            waiting;
  logic [DEPTH-1:0][3:0][INDEX-1:0] writer;
  logic [3:0]                       arriving_wait;
  logic [3:0][INDEX-1:0]            arriving_writer;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic at_head;
      at_head = head_upper[e] && (e == 0 || !head_upper[(e + DEPTH - 1) % DEPTH]);
      live[e] = entry_valid[e] && entry_writes[e] && !(retire && at_head);
    end
    // The youngest writer sits just below the arriving entry, or at the top when the queue wraps.
    for (int r = 0; r < 4; r++) begin
      logic [DEPTH-1:0] match;
      for (int e = 0; e < DEPTH; e++) begin
        match[e] = live[e] && entries[e].vd_word[9:2] == read_row(alloc_uop, r);
      end
      arriving_wait[r] = |match;
      arriving_writer[r] = |(match & tail_below) ? highest(match & tail_below) : highest(match);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_wait
    logic arrive;
    logic writer_clk;

    assign arrive = alloc && alloc_entry == INDEX'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[e] <= '0;
      end else if (arrive) begin
        waiting[e] <= arriving_wait;
      end else begin
        for (int r = 0; r < 4; r++) begin
          if (retire && writer[e][r] == head_entry) begin
            waiting[e][r] <= 1'b0;
          end
        end
      end
    end

    vls_clock_gate u_writer_gate (
      .clk(clk),
      .enable(arrive),
      .test_enable(scan_en),
      .gated_clk(writer_clk)
    );

    logic [3:0][INDEX-1:0] stored_writer;

    always_ff @(posedge writer_clk) begin
      stored_writer <= arriving_writer;
    end

    assign writer[e] = stored_writer;
  end

  // NEXT READ OF EACH ENTRY
  logic [DEPTH-1:0][3:0] next_read;
  logic [DEPTH-1:0][7:0] next_row;
  logic [DEPTH-1:0]      held;
  logic [3:0]            next_full;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] pending;
      pending = entry_pending[e];
      next_read[e] = pending & ~(pending - 4'd1);
      next_row[e] = pending[VS2] ? read_row(entries[e], VS2)
                  : pending[VS1] ? read_row(entries[e], VS1)
                  : pending[VD] ? read_row(entries[e], VD)
                  : read_row(entries[e], MASK);
      held[e] = |(next_read[e] & (waiting[e] | next_full));
    end
  end

  // OLDEST ENTRY WITH A READ
  // Entries at or above the head are older than those below it.
  function automatic logic [DEPTH-1:0] lowest(logic [DEPTH-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  logic [DEPTH-1:0] wants;
  logic [DEPTH-1:0] wants_upper;
  logic             any_wants;
  logic [DEPTH-1:0] candidate;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      wants[e] = entry_valid[e] && entry_pending[e] != 4'b0000;
    end
  end

  assign wants_upper = wants & head_upper;
  assign any_wants = |wants;
  assign candidate = |wants_upper ? lowest(wants_upper) : lowest(wants);

  // ROW BUFFER STATE
  // Each operand has a current and a next row. A read fills the next row, and issue with the read flag
  // promotes it.
  logic       vs2_current;
  logic       vs1_current;
  logic [1:0] vd_current;
  logic       mask_current;
  logic       vs2_fill;
  logic       vs1_fill;
  logic [1:0] vd_fill;
  logic       mask_fill;
  logic [3:0] read_select;
  logic [7:0] row_to_read;

  assign vs2_fill = ~vs2_current;
  assign vs1_fill = ~vs1_current;
  assign vd_fill = vd_current == 2'd2 ? 2'd0 : vd_current + 2'd1;
  assign mask_fill = ~mask_current;

  always_comb begin
    read_select = '0;
    row_to_read = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_select |= candidate[e] ? next_read[e] : 4'b0000;
      row_to_read |= candidate[e] ? next_row[e] : 8'd0;
    end
  end

  assign grant = any_wants && !(|(candidate & held)) && !wb_write;
  assign grant_entry = candidate;
  assign grant_read = read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= '0;
      vs2_current <= 1'b0;
      vs1_current <= 1'b0;
      vd_current <= 2'd0;
      mask_current <= 1'b0;
    end else begin
      next_full <= (next_full | (grant ? read_select : 4'b0000)) & ~promote;
      if (promote[VS2]) begin
        vs2_current <= vs2_fill;
      end
      if (promote[VS1]) begin
        vs1_current <= vs1_fill;
      end
      if (promote[VD]) begin
        vd_current <= vd_fill;
      end
      if (promote[MASK]) begin
        mask_current <= mask_fill;
      end
    end
  end

  assign issue_vs2_slot = promote[VS2] ? vs2_fill : vs2_current;
  assign issue_vs1_slot = promote[VS1] ? vs1_fill : vs1_current;
  assign issue_vd_slot = promote[VD] ? vd_fill : vd_current;
  assign issue_mask_slot = promote[MASK] ? mask_fill : mask_current;

  // SLICE READ
  // A finished row being written back takes the slice first, so no read is granted in that cycle.
  assign slice_read = grant;
  assign slice_read_row = row_to_read;

  // ROWS ON THEIR WAY
  logic       arriving;
  logic [3:0] arriving_read;
  logic [1:0] arriving_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= grant;
    end
  end

  always_ff @(posedge clk) begin
    arriving_read <= read_select;
    arriving_slot <= read_select[VS2] ? {1'b0, vs2_fill}
                   : read_select[VS1] ? {1'b0, vs1_fill}
                   : read_select[VD] ? vd_fill
                   : {1'b0, mask_fill};
  end

  // ROW BUFFERS
  logic [127:0] vs2_rows [2];
  logic [127:0] vs1_rows [2];
  logic [127:0] vd_rows [3];
  logic [127:0] mask_rows [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic vs2_clk;
    logic vs1_clk;
    logic mask_clk;

    vls_clock_gate u_vs2_gate (
      .clk(clk),
      .enable(arriving && arriving_read[VS2] && arriving_slot == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(vs2_clk)
    );

    vls_clock_gate u_vs1_gate (
      .clk(clk),
      .enable(arriving && arriving_read[VS1] && arriving_slot == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(vs1_clk)
    );

    vls_clock_gate u_mask_gate (
      .clk(clk),
      .enable(arriving && arriving_read[MASK] && arriving_slot == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    logic [127:0] vs2_stored;

    always_ff @(posedge vs2_clk) begin
      vs2_stored <= slice_rdata;
    end

    assign vs2_rows[k] = vs2_stored;

    logic [127:0] vs1_stored;

    always_ff @(posedge vs1_clk) begin
      vs1_stored <= slice_rdata;
    end

    assign vs1_rows[k] = vs1_stored;

    logic [127:0] mask_stored;

    always_ff @(posedge mask_clk) begin
      mask_stored <= slice_rdata;
    end

    assign mask_rows[k] = mask_stored;
  end

  // The old destination row is kept until the write-back that merges into it, three rows deep.
  for (genvar k = 0; k < 3; k++) begin : g_vd
    logic vd_clk;

    vls_clock_gate u_vd_gate (
      .clk(clk),
      .enable(arriving && arriving_read[VD] && arriving_slot == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(vd_clk)
    );

    logic [127:0] vd_stored;

    always_ff @(posedge vd_clk) begin
      vd_stored <= slice_rdata;
    end

    assign vd_rows[k] = vd_stored;
  end

  // OPERAND FETCH
  // A row still on the macro outputs is taken from there, in the cycle after its read.
  logic [127:0] vs2_row;
  logic [127:0] vs1_row;
  logic [127:0] vd_row;
  logic [127:0] mask_row;

  assign vs2_row = arriving && arriving_read[VS2] && arriving_slot[0] == fetch_vs2_slot ? slice_rdata
                 : vs2_rows[fetch_vs2_slot];
  assign vs1_row = arriving && arriving_read[VS1] && arriving_slot[0] == fetch_vs1_slot ? slice_rdata
                 : vs1_rows[fetch_vs1_slot];
  assign vd_row = arriving && arriving_read[VD] && arriving_slot == fetch_vd_slot ? slice_rdata
                : fetch_vd_slot[1] ? vd_rows[2] : vd_rows[{1'b0, fetch_vd_slot[0]}];
  assign mask_row = arriving && arriving_read[MASK] && arriving_slot[0] == fetch_mask_slot ? slice_rdata
                  : mask_rows[fetch_mask_slot];

  // The pair starting at the given word, so that a 64-bit operand at an even word comes whole.
  assign vs2_pair[31:0] = vs2_row[32 * fetch_vs2_word +: 32];
  assign vs2_pair[63:32] = vs2_row[32 * {fetch_vs2_word[1], 1'b1} +: 32];
  assign vs1_word = vs1_row[32 * fetch_vs1_word +: 32];
  assign vd_word = vd_row[32 * fetch_vd_word +: 32];
  assign mask_pair[31:0] = mask_row[32 * fetch_mask_word +: 32];
  assign mask_pair[63:32] = mask_row[32 * {fetch_mask_word[1], 1'b1} +: 32];

  assign wb_old_row = wb_vd_slot[1] ? vd_rows[2] : vd_rows[{1'b0, wb_vd_slot[0]}];

endmodule
