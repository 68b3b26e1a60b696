// Top of the vector sequencer: dispatcher, cross-lane datapath and the four lanes.
module vls_top (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // INSTRUCTIONS AND RESULTS
  input  logic         instr_valid,
  output logic         instr_ready,
  input  logic [127:0] instr_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic         result_error,

  // LOADS AND STORES
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_data,
  input  logic [31:0]  load_strb,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [255:0] store_data,
  output logic [31:0]  store_strb
);

  // CLOCK AND RESET
  logic clk_core;
  logic rst;
  logic lane_rst_n;
  logic out_block;

  vls_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_core(clk_core)
  );

  vls_reset u_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst(rst),
    .lane_rst_n(lane_rst_n),
    .out_block(out_block)
  );

  // SCAN PORTS
  logic [15:0] lane_scan_in;
  logic [15:0] lane_scan_out;

  vls_scan_ports u_scan_ports (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_scan_in(lane_scan_in),
    .lane_scan_out(lane_scan_out)
  );

  // LANE CONNECTIONS
  logic [3:0] uop_valid;
  logic [3:0][95:0] uop_data;
  logic [3:0] credit_return;
  logic [3:0] credit_barrier;
  logic [3:0] lane_load_valid;
  logic [3:0][63:0] lane_load_data;
  logic [3:0][7:0] lane_load_strb;
  logic [3:0] lane_store_valid;
  logic [3:0][63:0] lane_store_data;
  logic [3:0][7:0] lane_store_strb;
  logic [3:0] perm_out_valid;
  logic [3:0][63:0] perm_out_data;
  logic [3:0] perm_in_valid;
  logic [3:0][63:0] perm_in_data;
  logic [3:0] red_valid;
  logic [3:0][31:0] red_data;

  // DISPATCHER
  logic perm_phase;
  logic load_info_push;
  logic [1:0] load_info_mode;
  logic load_info_discard;
  logic [12:0] load_info_beats;
  logic load_info_full;
  logic [3:0] load_retire;
  logic [3:0] perm_retire;
  logic load_expecting;
  logic store_info_push;
  logic [1:0] store_info_mode;
  logic store_info_discard;
  logic [12:0] store_info_beats;
  logic [12:0] store_info_vl;
  logic store_info_full;
  logic [3:0] store_credit_return;
  logic store_busy;
  logic red_start;
  logic [3:0] red_kind;
  logic [1:0] red_sew;
  logic red_with_vs1;
  logic red_done;
  logic [63:0] red_result;
  logic perm_start;
  logic [2:0] perm_kind;
  logic [1:0] perm_sew;
  logic [2:0] perm_from;
  logic [2:0] perm_to;
  logic [3:0] perm_src_regs;
  logic [12:0] perm_vl;
  logic [12:0] perm_vlmax;
  logic [12:0] perm_offset;
  logic [31:0] perm_scalar;
  logic [3:0][7:0] perm_dest_words;
  logic perm_done;

  vls_dispatch u_dispatch (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .out_block(out_block),
    .instr_valid(instr_valid),
    .instr_ready(instr_ready),
    .instr_data(instr_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_error(result_error),
    .uop_valid(uop_valid),
    .uop_data(uop_data),
    .credit_return(credit_return),
    .credit_barrier(credit_barrier),
    .perm_phase(perm_phase),
    .load_info_push(load_info_push),
    .load_info_mode(load_info_mode),
    .load_info_discard(load_info_discard),
    .load_info_beats(load_info_beats),
    .load_info_full(load_info_full),
    .load_retire(load_retire),
    .perm_retire(perm_retire),
    .load_expecting(load_expecting),
    .store_info_push(store_info_push),
    .store_info_mode(store_info_mode),
    .store_info_discard(store_info_discard),
    .store_info_beats(store_info_beats),
    .store_info_vl(store_info_vl),
    .store_info_full(store_info_full),
    .store_credit_return(store_credit_return),
    .store_busy(store_busy),
    .red_start(red_start),
    .red_kind(red_kind),
    .red_sew(red_sew),
    .red_with_vs1(red_with_vs1),
    .red_done(red_done),
    .red_result(red_result),
    .perm_start(perm_start),
    .perm_kind(perm_kind),
    .perm_sew(perm_sew),
    .perm_from(perm_from),
    .perm_to(perm_to),
    .perm_src_regs(perm_src_regs),
    .perm_vl(perm_vl),
    .perm_vlmax(perm_vlmax),
    .perm_offset(perm_offset),
    .perm_scalar(perm_scalar),
    .perm_dest_words(perm_dest_words),
    .perm_done(perm_done)
  );

  // LOAD PATH
  vls_load_shuffle u_load_shuffle (
    .clk(clk_core),
    .rst(rst),
    .out_block(out_block),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .load_strb(load_strb),
    .info_push(load_info_push),
    .info_mode(load_info_mode),
    .info_discard(load_info_discard),
    .info_beats(load_info_beats),
    .info_full(load_info_full),
    .expecting(load_expecting),
    .retire(load_retire),
    .lane_valid(lane_load_valid),
    .lane_data(lane_load_data),
    .lane_strb(lane_load_strb)
  );

  // STORE PATH
  vls_store_shuffle u_store_shuffle (
    .clk(clk_core),
    .rst(rst),
    .out_block(out_block),
    .scan_en(scan_en),
    .store_valid(store_valid),
    .store_ready(store_ready),
    .store_data(store_data),
    .store_strb(store_strb),
    .info_push(store_info_push),
    .info_mode(store_info_mode),
    .info_discard(store_info_discard),
    .info_beats(store_info_beats),
    .info_vl(store_info_vl),
    .info_full(store_info_full),
    .credit_return(store_credit_return),
    .busy(store_busy),
    .lane_valid(lane_store_valid),
    .lane_data(lane_store_data),
    .lane_strb(lane_store_strb)
  );

  // REDUCTION TREE
  vls_reduce u_reduce (
    .clk(clk_core),
    .rst(rst),
    .start(red_start),
    .kind(red_kind),
    .sew(red_sew),
    .with_vs1(red_with_vs1),
    .done(red_done),
    .result(red_result),
    .lane_valid(red_valid),
    .lane_data(red_data)
  );

  // PERMUTE UNIT
  vls_permute u_permute (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .phase(perm_phase),
    .start(perm_start),
    .kind(perm_kind),
    .sew(perm_sew),
    .from_layout(perm_from),
    .to_layout(perm_to),
    .source_registers(perm_src_regs),
    .vl(perm_vl),
    .vlmax(perm_vlmax),
    .offset(perm_offset),
    .scalar(perm_scalar),
    .dest_words(perm_dest_words),
    .done(perm_done),
    .retire(perm_retire),
    .lane_out_valid(perm_out_valid),
    .lane_out_data(perm_out_data),
    .lane_in_valid(perm_in_valid),
    .lane_in_data(perm_in_data)
  );

  // LANES
  vls_lane u_lane0 (
    .clk(clk_core),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3:0]),
    .scan_out(lane_scan_out[3:0]),
    .lane_id(2'd0),
    .uop_valid(uop_valid[0]),
    .uop_data(uop_data[0]),
    .credit_return(credit_return[0]),
    .credit_barrier(credit_barrier[0]),
    .load_valid(lane_load_valid[0]),
    .load_data(lane_load_data[0]),
    .load_strb(lane_load_strb[0]),
    .store_valid(lane_store_valid[0]),
    .store_data(lane_store_data[0]),
    .store_strb(lane_store_strb[0]),
    .perm_out_valid(perm_out_valid[0]),
    .perm_out_data(perm_out_data[0]),
    .perm_in_valid(perm_in_valid[0]),
    .perm_in_data(perm_in_data[0]),
    .red_valid(red_valid[0]),
    .red_data(red_data[0])
  );

  vls_lane u_lane1 (
    .clk(clk_core),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7:4]),
    .scan_out(lane_scan_out[7:4]),
    .lane_id(2'd1),
    .uop_valid(uop_valid[1]),
    .uop_data(uop_data[1]),
    .credit_return(credit_return[1]),
    .credit_barrier(credit_barrier[1]),
    .load_valid(lane_load_valid[1]),
    .load_data(lane_load_data[1]),
    .load_strb(lane_load_strb[1]),
    .store_valid(lane_store_valid[1]),
    .store_data(lane_store_data[1]),
    .store_strb(lane_store_strb[1]),
    .perm_out_valid(perm_out_valid[1]),
    .perm_out_data(perm_out_data[1]),
    .perm_in_valid(perm_in_valid[1]),
    .perm_in_data(perm_in_data[1]),
    .red_valid(red_valid[1]),
    .red_data(red_data[1])
  );

  vls_lane u_lane2 (
    .clk(clk_core),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[11:8]),
    .scan_out(lane_scan_out[11:8]),
    .lane_id(2'd2),
    .uop_valid(uop_valid[2]),
    .uop_data(uop_data[2]),
    .credit_return(credit_return[2]),
    .credit_barrier(credit_barrier[2]),
    .load_valid(lane_load_valid[2]),
    .load_data(lane_load_data[2]),
    .load_strb(lane_load_strb[2]),
    .store_valid(lane_store_valid[2]),
    .store_data(lane_store_data[2]),
    .store_strb(lane_store_strb[2]),
    .perm_out_valid(perm_out_valid[2]),
    .perm_out_data(perm_out_data[2]),
    .perm_in_valid(perm_in_valid[2]),
    .perm_in_data(perm_in_data[2]),
    .red_valid(red_valid[2]),
    .red_data(red_data[2])
  );

  vls_lane u_lane3 (
    .clk(clk_core),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[15:12]),
    .scan_out(lane_scan_out[15:12]),
    .lane_id(2'd3),
    .uop_valid(uop_valid[3]),
    .uop_data(uop_data[3]),
    .credit_return(credit_return[3]),
    .credit_barrier(credit_barrier[3]),
    .load_valid(lane_load_valid[3]),
    .load_data(lane_load_data[3]),
    .load_strb(lane_load_strb[3]),
    .store_valid(lane_store_valid[3]),
    .store_data(lane_store_data[3]),
    .store_strb(lane_store_strb[3]),
    .perm_out_valid(perm_out_valid[3]),
    .perm_out_data(perm_out_data[3]),
    .perm_in_valid(perm_in_valid[3]),
    .perm_in_data(perm_in_data[3]),
    .red_valid(red_valid[3]),
    .red_data(red_data[3])
  );

endmodule
