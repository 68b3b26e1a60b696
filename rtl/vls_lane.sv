// One lane of the vector unit: micro-op queue, register slice and execution pipeline.
module vls_lane
  import vls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  lane_id,
  input  logic        uop_valid,
  input  logic [95:0] uop_data,
  output logic        credit_return,
  output logic        credit_barrier,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic [7:0]  load_strb,
  output logic        store_valid,
  output logic [63:0] store_data,
  output logic [7:0]  store_strb,
  output logic        perm_out_valid,
  output logic [63:0] perm_out_data,
  input  logic        perm_in_valid,
  input  logic [63:0] perm_in_data,
  output logic        red_valid,
  output logic [31:0] red_data
);

  localparam int INDEX = $clog2(LANE_QUEUE_DEPTH);

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic        uop_valid_q;
  uop_t        uop_q;
  logic        load_valid_q;
  logic [71:0] load_q;
  logic        perm_in_valid_q;
  logic [63:0] perm_in_q;
  logic [1:0]  lane_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uop_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      perm_in_valid_q <= 1'b0;
    end else begin
      uop_valid_q <= uop_valid;
      load_valid_q <= load_valid;
      perm_in_valid_q <= perm_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    uop_q <= uop_data;
    load_q <= {load_strb, load_data};
    perm_in_q <= perm_in_data;
    lane_id_q <= lane_id;
  end

  // QUEUE
  logic                              grant;
  logic [LANE_QUEUE_DEPTH-1:0]       grant_entry;
  logic [3:0]                        grant_read;
  logic                              load_ready;
  logic                              perm_ready;
  logic                              issue;
  uop_t                              issue_uop;
  logic [3:0]                        issue_reads;
  logic                              issue_load;
  logic                              issue_perm;
  logic                              wb_valid;
  uop_t [LANE_QUEUE_DEPTH-1:0]       entries;
  logic [LANE_QUEUE_DEPTH-1:0]       entry_valid;
  logic [LANE_QUEUE_DEPTH-1:0]       entry_writes;
  logic [LANE_QUEUE_DEPTH-1:0][3:0]  entry_pending;
  logic [INDEX-1:0]                  head_entry;
  logic [INDEX-1:0]                  alloc_entry;
  logic [LANE_QUEUE_DEPTH-1:0]       head_upper;
  logic [LANE_QUEUE_DEPTH-1:0]       tail_below;
  uop_t                              read_uop;

  vls_lane_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .alloc(uop_valid_q),
    .alloc_uop(uop_q),
    .alloc_entry(alloc_entry),
    .grant(grant),
    .grant_entry(grant_entry),
    .grant_read(grant_read),
    .load_ready(load_ready),
    .perm_ready(perm_ready),
    .issue(issue),
    .issue_uop(issue_uop),
    .issue_reads(issue_reads),
    .issue_load(issue_load),
    .issue_perm(issue_perm),
    .retire(wb_valid),
    .entries(entries),
    .entry_valid(entry_valid),
    .entry_writes(entry_writes),
    .entry_pending(entry_pending),
    .head_entry(head_entry),
    .head_upper(head_upper),
    .tail_below(tail_below)
  );

  // INPUT BUFFERS
  logic [2:0]  load_pop_entry;
  logic [2:0]  perm_pop_entry;
  logic [2:0]  load_entry;
  logic [2:0]  perm_entry;
  logic [71:0] load_share;
  logic [63:0] perm_word;

  vls_lane_buffer #(
    .WIDTH(72),
    .DEPTH(LOAD_BUFFER_DEPTH)
  ) u_load_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(load_valid_q),
    .push_data(load_q),
    .pop(issue & issue_load),
    .ready(load_ready),
    .pop_entry(load_pop_entry),
    .read_entry(load_entry),
    .read_data(load_share)
  );

  vls_lane_buffer #(
    .WIDTH(64),
    .DEPTH(PERM_IN_BUFFER_DEPTH)
  ) u_perm_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(perm_in_valid_q),
    .push_data(perm_in_q),
    .pop(issue & issue_perm),
    .ready(perm_ready),
    .pop_entry(perm_pop_entry),
    .read_entry(perm_entry),
    .read_data(perm_word)
  );

  // COLLECTOR AND SLICE
  logic         issue_vs2_slot;
  logic         issue_vs1_slot;
  logic [1:0]   issue_vd_slot;
  logic         issue_mask_slot;
  logic         row_write;
  logic [7:0]   row_address;
  logic [127:0] row_data;
  logic [1:0]   wb_vd_slot;
  logic [127:0] wb_old_row;
  logic         slice_read;
  logic [7:0]   slice_read_row;
  logic [127:0] slice_rdata;
  logic         read_vs2_slot;
  logic         read_vs1_slot;
  logic [1:0]   read_vd_slot;
  logic         read_mask_slot;
  logic [63:0]  vs2_pair;
  logic [31:0]  vs1_word;
  logic [31:0]  vd_word;
  logic [63:0]  mask_pair;

  vls_lane_collector u_collector (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .alloc(uop_valid_q),
    .alloc_entry(alloc_entry),
    .alloc_uop(uop_q),
    .retire(wb_valid),
    .entries(entries),
    .entry_valid(entry_valid),
    .entry_writes(entry_writes),
    .entry_pending(entry_pending),
    .head_entry(head_entry),
    .head_upper(head_upper),
    .tail_below(tail_below),
    .grant(grant),
    .grant_entry(grant_entry),
    .grant_read(grant_read),
    .promote(issue ? issue_reads : 4'b0000),
    .issue_vs2_slot(issue_vs2_slot),
    .issue_vs1_slot(issue_vs1_slot),
    .issue_vd_slot(issue_vd_slot),
    .issue_mask_slot(issue_mask_slot),
    .wb_write(row_write),
    .wb_vd_slot(wb_vd_slot),
    .wb_old_row(wb_old_row),
    .slice_read(slice_read),
    .slice_read_row(slice_read_row),
    .slice_rdata(slice_rdata),
    .fetch_vs2_slot(read_vs2_slot),
    .fetch_vs1_slot(read_vs1_slot),
    .fetch_vd_slot(read_vd_slot),
    .fetch_mask_slot(read_mask_slot),
    .fetch_vs2_word(read_uop.vs2_word[1:0]),
    .fetch_vs1_word(read_uop.vs1_word[1:0]),
    .fetch_vd_word(read_uop.vd_word[1:0]),
    .fetch_mask_word(read_uop.elem[6:5]),
    .vs2_pair(vs2_pair),
    .vs1_word(vs1_word),
    .vd_word(vd_word),
    .mask_pair(mask_pair)
  );

  vls_slice u_slice (
    .clk(clk),
    .read(slice_read),
    .read_row(slice_read_row),
    .write(row_write),
    .write_row(row_address),
    .wdata(row_data),
    .rdata(slice_rdata)
  );

  // READ STAGE
  logic       read_valid;
  logic       read_clk;
  logic [2:0] read_load_entry;
  logic [2:0] read_perm_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  vls_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_uop <= issue_uop;
    read_vs2_slot <= issue_vs2_slot;
    read_vs1_slot <= issue_vs1_slot;
    read_vd_slot <= issue_vd_slot;
    read_mask_slot <= issue_mask_slot;
    read_load_entry <= load_pop_entry;
    read_perm_entry <= perm_pop_entry;
  end

  // EXECUTE
  logic        wb_writes;
  logic        wb_wr_last;
  logic        wb_rd_vd;
  logic [9:0]  wb_vd_word;
  logic        wb_wide;
  logic        wb_store;
  logic        wb_perm;
  logic        wb_red;
  logic        wb_barrier;
  logic [63:0] wb_data;
  logic [63:0] wb_enable;
  logic [31:0] wb_red_data;

  vls_lane_execute u_execute (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id_q),
    .read_valid(read_valid),
    .read_uop(read_uop),
    .read_vd_slot(read_vd_slot),
    .read_load_entry(read_load_entry),
    .read_perm_entry(read_perm_entry),
    .vs2_pair(vs2_pair),
    .vs1_word(vs1_word),
    .vd_word(vd_word),
    .mask_pair(mask_pair),
    .load_entry(load_entry),
    .perm_entry(perm_entry),
    .load_share(load_share),
    .perm_word(perm_word),
    .wb_valid(wb_valid),
    .wb_writes(wb_writes),
    .wb_wr_last(wb_wr_last),
    .wb_rd_vd(wb_rd_vd),
    .wb_vd_slot(wb_vd_slot),
    .wb_vd_word(wb_vd_word),
    .wb_wide(wb_wide),
    .wb_store(wb_store),
    .wb_perm(wb_perm),
    .wb_red(wb_red),
    .wb_barrier(wb_barrier),
    .wb_data(wb_data),
    .wb_enable(wb_enable),
    .wb_red_data(wb_red_data)
  );

  // WRITE-BACK
  vls_lane_writeback u_writeback (
    .clk(clk),
    .scan_en(scan_en),
    .valid(wb_valid),
    .writes(wb_writes),
    .wr_last(wb_wr_last),
    .rd_vd(wb_rd_vd),
    .vd_word(wb_vd_word),
    .wide(wb_wide),
    .data(wb_data),
    .enable(wb_enable),
    .old_row(wb_old_row),
    .write(row_write),
    .row(row_address),
    .row_data(row_data)
  );

  // OUTPUTS
  vls_lane_outputs u_outputs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .valid(wb_valid),
    .store(wb_store),
    .perm(wb_perm),
    .red(wb_red),
    .barrier(wb_barrier),
    .data(wb_data),
    .enable(wb_enable),
    .red_value(wb_red_data),
    .store_valid(store_valid),
    .store_data(store_data),
    .store_strb(store_strb),
    .perm_out_valid(perm_out_valid),
    .perm_out_data(perm_out_data),
    .red_valid(red_valid),
    .red_data(red_data),
    .credit_return(credit_return),
    .credit_barrier(credit_barrier)
  );

endmodule
