// Dispatcher: instruction queue, decode, lane sequencers and the cross-lane sequence.
module vls_dispatch
  import vls_pkg::*;
  import vls_dispatch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             out_block,

  // INSTRUCTIONS AND RESULTS
  input  logic             instr_valid,
  output logic             instr_ready,
  input  logic [127:0]     instr_data,
  output logic             result_valid,
  input  logic             result_ready,
  output logic [63:0]      result_data,
  output logic             result_error,

  // LANES
  output logic [3:0]       uop_valid,
  output logic [3:0][95:0] uop_data,
  input  logic [3:0]       credit_return,
  input  logic [3:0]       credit_barrier,
  input  logic             perm_phase,

  // LOAD PATH
  output logic             load_info_push,
  output logic [1:0]       load_info_mode,
  output logic             load_info_discard,
  output logic [12:0]      load_info_beats,
  input  logic             load_info_full,
  output logic [3:0]       load_retire,
  output logic [3:0]       perm_retire,
  input  logic             load_expecting,

  // STORE PATH
  output logic             store_info_push,
  output logic [1:0]       store_info_mode,
  output logic             store_info_discard,
  output logic [12:0]      store_info_beats,
  output logic [12:0]      store_info_vl,
  input  logic             store_info_full,
  input  logic [3:0]       store_credit_return,
  input  logic             store_busy,

  // REDUCTION
  output logic             red_start,
  output logic [3:0]       red_kind,
  output logic [1:0]       red_sew,
  output logic             red_with_vs1,
  input  logic             red_done,
  input  logic [63:0]      red_result,

  // PERMUTE
  output logic             perm_start,
  output logic [2:0]       perm_kind,
  output logic [1:0]       perm_sew,
  output logic [2:0]       perm_from,
  output logic [2:0]       perm_to,
  output logic [3:0]       perm_src_regs,
  output logic [12:0]      perm_vl,
  output logic [12:0]      perm_vlmax,
  output logic [12:0]      perm_offset,
  output logic [31:0]      perm_scalar,
  output logic [3:0][7:0]  perm_dest_words,
  input  logic             perm_done
);

  // INSTRUCTION QUEUE
  logic        pop;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [31:0] head_insn;
  logic [5:0]  head_vtype;
  logic [12:0] head_vl;
  logic [31:0] head_scalar;
  logic        head_scalar_high;

  vls_instr_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .out_block(out_block),
    .instr_valid(instr_valid),
    .instr_ready(instr_ready),
    .instr_data(instr_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_insn(head_insn),
    .head_vtype(head_vtype),
    .head_vl(head_vl),
    .head_scalar(head_scalar),
    .head_scalar_high(head_scalar_high)
  );

  // DECODE
  logic        fail;
  logic        returns_result;
  logic        cross_lane;
  logic        skip_empty;
  logic        is_load;
  logic        is_store;
  logic        lsu_served;
  logic        is_reduction;
  seq_record_t main_record;
  seq_record_t second_record;
  seq_record_t keep_record;
  logic        keep;
  logic [4:0]  keep_reg;
  logic [1:0]  keep_size;
  logic [2:0]  keep_from;
  logic [3:0]       slot_used;
  logic [3:0][4:0]  slot_reg;
  logic [3:0][1:0]  slot_size;
  logic [3:0][2:0]  slot_layout;
  logic        vd_written;
  logic [1:0]  memory_mode;
  logic [12:0] memory_beats;
  logic [3:0]  decoded_red_kind;
  logic [1:0]  decoded_red_sew;
  logic        decoded_red_with_vs1;
  logic [2:0]  decoded_perm_kind;
  logic [1:0]  decoded_perm_sew;
  logic [3:0]  decoded_perm_src_regs;
  logic [12:0] decoded_perm_vlmax;
  logic [12:0] decoded_perm_offset;

  vls_decode u_decode (
    .insn(head_insn),
    .vtype(head_vtype),
    .vl(head_vl),
    .scalar(head_scalar),
    .scalar_high(head_scalar_high),
    .fail(fail),
    .returns_result(returns_result),
    .cross_lane(cross_lane),
    .skip_empty(skip_empty),
    .is_load(is_load),
    .is_store(is_store),
    .lsu_served(lsu_served),
    .is_reduction(is_reduction),
    .record(main_record),
    .second_record(second_record),
    .keep_record(keep_record),
    .keep(keep),
    .keep_reg(keep_reg),
    .keep_size(keep_size),
    .keep_from(keep_from),
    .vs2_used(slot_used[0]),
    .vs2_reg(slot_reg[0]),
    .vs2_size(slot_size[0]),
    .vs2_layout(slot_layout[0]),
    .vs1_used(slot_used[1]),
    .vs1_reg(slot_reg[1]),
    .vs1_size(slot_size[1]),
    .vs1_layout(slot_layout[1]),
    .v0_used(slot_used[2]),
    .vd_used(slot_used[3]),
    .vd_reg(slot_reg[3]),
    .vd_size(slot_size[3]),
    .vd_layout(slot_layout[3]),
    .vd_written(vd_written),
    .memory_mode(memory_mode),
    .memory_beats(memory_beats),
    .red_kind(decoded_red_kind),
    .red_sew(decoded_red_sew),
    .red_with_vs1(decoded_red_with_vs1),
    .perm_kind(decoded_perm_kind),
    .perm_sew(decoded_perm_sew),
    .perm_src_regs(decoded_perm_src_regs),
    .perm_vlmax(decoded_perm_vlmax),
    .perm_offset(decoded_perm_offset)
  );

  assign slot_reg[2] = 5'd0;
  assign slot_size[2] = 2'd0;
  assign slot_layout[2] = LAYOUT_MASK;

  // LAYOUT TABLE
  logic       mismatch;
  logic [4:0] mismatch_reg;
  logic [2:0] mismatch_from;
  logic [2:0] mismatch_to;
  logic       table_update;
  logic [4:0] table_reg;
  logic [1:0] table_size;
  logic [2:0] table_layout;

  vls_eew_table u_table (
    .clk(clk),
    .rst(rst),
    .slot_used(slot_used),
    .slot_reg(slot_reg),
    .slot_size(slot_size),
    .slot_layout(slot_layout),
    .mismatch(mismatch),
    .mismatch_reg(mismatch_reg),
    .mismatch_from(mismatch_from),
    .mismatch_to(mismatch_to),
    .update(table_update),
    .update_reg(table_reg),
    .update_size(table_size),
    .update_layout(table_layout)
  );

  // LANE STATE
  logic [3:0][1:0] fifo_count;
  logic [3:0]      lane_busy;
  logic [3:0][4:0] outstanding;
  logic [3:0]      lane_stall;
  logic [3:0][4:0] credit_limit;
  logic            lanes_empty;
  logic            lanes_room;
  logic            unit_idle;

  always_comb begin
    lanes_empty = 1'b1;
    lanes_room = 1'b1;
    unit_idle = !load_expecting && !store_busy;
    for (int l = 0; l < LANES; l++) begin
      if ((fifo_count[l] != 2'd0) || lane_busy[l]) begin
        lanes_empty = 1'b0;
      end
      if (fifo_count[l][1]) begin
        lanes_room = 1'b0;
      end
      if (outstanding[l] != 5'd0) begin
        unit_idle = 1'b0;
      end
    end
    if (!lanes_empty) begin
      unit_idle = 1'b0;
    end
  end

  // CROSS-LANE STATE
  localparam logic [2:0] XS_IDLE = 3'd0;
  localparam logic [2:0] XS_BARRIER = 3'd1;
  localparam logic [2:0] XS_REDUCE = 3'd2;
  localparam logic [2:0] XS_SECOND = 3'd3;
  localparam logic [2:0] XS_PERMUTE = 3'd4;
  localparam logic [2:0] XS_KEEP_INSN = 3'd5;  // the instruction between the two phases of its overlap group
  localparam logic [2:0] XS_KEEP_WRITE = 3'd6;
  localparam logic [2:0] XS_KEEP_ELEM = 3'd7;  // a widening reduction's result after its vd is kept

  logic [2:0]  state;
  logic [3:0]  acks;
  logic [31:0] timer;
  logic        timed_out;
  logic        xl_reshuffle;
  logic        xl_keep;
  logic        xl_keep_reduce;
  logic        keep_out;
  logic        keep_pending;
  logic [31:0] held_result;
  logic        xl_permute;
  logic        xl_result;
  logic [4:0]  xl_reg;
  logic [1:0]  xl_size;
  logic [2:0]  xl_to;
  logic [31:0] barrier_timeout;
  logic        result_room;

  // DECODE ACTIONS
  logic        start_barrier;
  logic        push_all;
  logic        push_lane0;
  seq_record_t push_record;
  logic        config_write;
  logic        set_illegal;
  logic        result_push;
  logic [63:0] result_push_data;
  logic        result_push_error;
  logic        barrier_done;
  logic        timeout_event;
  logic [31:0] config_data;
  logic        config_ok;
  logic        local_ready;

  seq_record_t barrier_record;
  seq_record_t reshuffle_out_record;
  seq_record_t reshuffle_write_record;
  seq_record_t write_elem_record;

  always_comb begin
    barrier_record = '0;
    barrier_record.shape = SEQ_SINGLE;
    barrier_record.op = OP_BARRIER;
    barrier_record = set_length(barrier_record, VL_EVERY_LANE);

    reshuffle_out_record = '0;
    reshuffle_out_record.shape = SEQ_PERM_OUT;
    reshuffle_out_record.op = OP_PERM_OUT;
    reshuffle_out_record.sew = SEW_32;
    reshuffle_out_record.reads_vs2 = 1'b1;
    reshuffle_out_record.vs2 = xl_reg;
    reshuffle_out_record = set_length(reshuffle_out_record, VL_ONE_REGISTER << xl_size);

    reshuffle_write_record = '0;
    reshuffle_write_record.shape = SEQ_PERM_WRITE;
    reshuffle_write_record.op = OP_PERM_WRITE;
    reshuffle_write_record.sew = SEW_32;
    reshuffle_write_record.writes_vd = 1'b1;
    reshuffle_write_record.vd = xl_reg;
    reshuffle_write_record = set_length(reshuffle_write_record, VL_ONE_REGISTER);

    write_elem_record = '0;
    write_elem_record.shape = SEQ_SINGLE;
    write_elem_record.op = OP_WRITE_ELEM;
    write_elem_record.sew = decoded_red_sew;
    write_elem_record.scalar_op = 1'b1;
    write_elem_record.writes_vd = 1'b1;
    write_elem_record.vd = main_record.vd;
    write_elem_record.scalar = xl_keep_reduce ? held_result : red_result[31:0];
    write_elem_record = set_length(write_elem_record, VL_LANE0_ONLY);
  end

  // A failed access of a form that the load-store unit serves still moves its beats: the load's are
  // taken and dropped, the store's are sent with every strobe low, in order with the other accesses.
  logic drain_load;
  logic drain_store;

  assign drain_load = lsu_served && is_load && (memory_beats != 13'd0);
  assign drain_store = lsu_served && is_store && (memory_beats != 13'd0);

  assign local_ready = lanes_room && !(is_load && load_info_full) && !(is_store && store_info_full);

  always_comb begin
    pop = 1'b0;
    start_barrier = 1'b0;
    push_all = 1'b0;
    push_lane0 = 1'b0;
    push_record = main_record;
    config_write = 1'b0;
    set_illegal = 1'b0;
    result_push = 1'b0;
    result_push_data = 64'd0;
    result_push_error = 1'b0;
    barrier_done = 1'b0;
    timeout_event = 1'b0;
    table_update = 1'b0;
    table_reg = slot_reg[3];
    table_size = slot_size[3];
    table_layout = slot_layout[3];
    load_info_push = 1'b0;
    store_info_push = 1'b0;
    red_start = 1'b0;
    perm_start = 1'b0;

    case (state)
      XS_IDLE: begin
        if (head_valid) begin
          case (head_kind)
            KIND_CFG_WRITE: begin
              config_write = 1'b1;
              pop = 1'b1;
            end
            KIND_CFG_READ: begin
              if (unit_idle && result_room) begin
                result_push = 1'b1;
                result_push_data = {32'd0, config_ok ? config_data : 32'd0};
                result_push_error = !config_ok;
                pop = 1'b1;
              end
            end
            KIND_INSN: begin
              if (fail) begin
                if (returns_result) begin
                  if (result_room) begin
                    result_push = 1'b1;
                    result_push_error = 1'b1;
                    pop = 1'b1;
                  end
                end else if (!(drain_load && load_info_full) && !(drain_store && store_info_full)) begin
                  set_illegal = 1'b1;
                  pop = 1'b1;
                  load_info_push = drain_load;
                  store_info_push = drain_store;
                end
              end else if (skip_empty) begin
                pop = 1'b1;
              end else if (mismatch || cross_lane || keep) begin
                if (lanes_empty && (mismatch || !returns_result || result_room)) begin
                  start_barrier = 1'b1;
                  push_all = 1'b1;
                  push_record = barrier_record;
                end
              end else if (local_ready) begin
                push_all = 1'b1;
                pop = 1'b1;
                table_update = vd_written;
                load_info_push = is_load;
                store_info_push = is_store;
              end
            end
            default: begin
              set_illegal = 1'b1;
              pop = 1'b1;
            end
          endcase
        end
      end

      XS_BARRIER: begin
        if (acks == 4'hF) begin
          barrier_done = 1'b1;
          push_all = 1'b1;
          push_record = (xl_reshuffle || xl_keep) ? reshuffle_out_record : main_record;
          red_start = !xl_permute;
          perm_start = xl_permute;
        end else if ((barrier_timeout != 32'd0) && (timer == barrier_timeout) && !timed_out) begin
          timeout_event = 1'b1;
        end
      end

      XS_REDUCE: begin
        if (red_done && !xl_keep_reduce) begin
          pop = 1'b1;
          if (xl_result) begin
            result_push = 1'b1;
            result_push_data = red_result;
          end else begin
            push_lane0 = 1'b1;
            push_record = write_elem_record;
            table_update = 1'b1;
          end
        end
        if (keep_out) begin
          push_all = 1'b1;
          push_record = reshuffle_out_record;
          perm_start = 1'b1;
        end
      end

      XS_SECOND: begin
        push_all = 1'b1;
        push_record = (xl_reshuffle || xl_keep_reduce) ? reshuffle_write_record : second_record;
      end

      XS_PERMUTE: begin
        if (perm_done && !xl_keep && !xl_keep_reduce) begin
          table_update = 1'b1;
          if (xl_reshuffle) begin
            table_reg = xl_reg;
            table_size = 2'd0;
            table_layout = xl_to;
          end else begin
            pop = 1'b1;
          end
        end
      end

      // KEEP SEQUENCE
      // Every sequencer was idle when the barrier completed and takes the PERM_OUT record in the next cycle,
      // so the FIFOs have room for the instruction and the keep write. Lane 0's sequencer holds the
      // reshuffle's PERM_WRITE record when the permute unit finishes, so its FIFO is empty then.
      XS_KEEP_INSN: begin
        push_all = 1'b1;
      end

      XS_KEEP_WRITE: begin
        push_all = 1'b1;
        push_record = keep_record;
        pop = 1'b1;
        table_update = 1'b1;
      end

      XS_KEEP_ELEM: begin
        push_lane0 = 1'b1;
        push_record = write_elem_record;
        pop = 1'b1;
        table_update = 1'b1;
      end

      default: ;
    endcase
  end

  // A widening reduction with an overlap group waits for empty lanes after its result, then keeps vd.
  assign keep_out = keep_pending && lanes_empty;

  // SEQUENCE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= XS_IDLE;
      acks <= 4'd0;
      timed_out <= 1'b0;
    end else begin
      case (state)
        XS_IDLE: begin
          if (start_barrier) begin
            state <= XS_BARRIER;
            acks <= 4'd0;
            timed_out <= 1'b0;
          end
        end
        XS_BARRIER: begin
          acks <= acks | credit_barrier;
          if (timeout_event) begin
            timed_out <= 1'b1;
          end
          if (barrier_done) begin
            state <= xl_keep ? XS_KEEP_INSN : xl_permute ? XS_SECOND : XS_REDUCE;
          end
        end
        XS_REDUCE: begin
          if (red_done && !xl_keep_reduce) begin
            state <= XS_IDLE;
          end
          if (keep_out) begin
            state <= XS_SECOND;
          end
        end
        XS_SECOND: state <= XS_PERMUTE;
        XS_PERMUTE: begin
          if (perm_done) begin
            state <= xl_keep_reduce ? XS_KEEP_ELEM : XS_IDLE;
          end
        end
        XS_KEEP_INSN: state <= XS_KEEP_WRITE;
        XS_KEEP_WRITE: state <= XS_PERMUTE;
        XS_KEEP_ELEM: state <= XS_IDLE;
        default: state <= XS_IDLE;
      endcase
    end
  end

  // HELD REDUCTION RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_pending <= 1'b0;
    end else if (red_done && xl_keep_reduce) begin
      keep_pending <= 1'b1;
    end else if (keep_out) begin
      keep_pending <= 1'b0;
    end
  end

  logic held_clk;

  vls_clock_gate u_held_gate (
    .clk(clk),
    .enable(red_done && xl_keep_reduce),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_result <= red_result[31:0];
  end

  // BARRIER TIMER
  // The timer rests while load beats are expected or store beats wait, since those depend on the
  // load-store unit and not on the lanes.
  logic timer_run;
  logic timer_clk;

  assign timer_run = (state == XS_BARRIER) && !load_expecting && !store_busy;

  vls_clock_gate u_timer_gate (
    .clk(clk),
    .enable(rst || start_barrier || timer_run),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst || start_barrier) begin
      timer <= 32'd0;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  // CROSS-LANE PARAMETERS
  // Held from the barrier push to the end of the sequence.
  logic xl_clk;
  logic [3:0][7:0] dest_words;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [10:0] elements;
      logic [13:0] lane_bytes;

      elements = 11'((head_vl + 13'(3 - l)) >> 2);
      lane_bytes = ({3'd0, elements} << decoded_perm_sew) + 14'd7;
      dest_words[l] = mismatch ? 8'd16 : keep ? (8'd16 << keep_size) : 8'(lane_bytes >> 3);
    end
  end

  vls_clock_gate u_xl_gate (
    .clk(clk),
    .enable(start_barrier),
    .test_enable(scan_en),
    .gated_clk(xl_clk)
  );

  always_ff @(posedge xl_clk) begin
    xl_reshuffle <= mismatch;
    xl_keep <= !mismatch && keep && !cross_lane;
    xl_keep_reduce <= !mismatch && keep && cross_lane;
    xl_permute <= mismatch || (keep && !cross_lane) || (cross_lane && !is_reduction && !returns_result);
    xl_result <= returns_result;
    xl_reg <= mismatch ? mismatch_reg : keep_reg;
    xl_size <= mismatch ? 2'd0 : keep_size;
    xl_to <= mismatch_to;
    red_kind <= decoded_red_kind;
    red_sew <= decoded_red_sew;
    red_with_vs1 <= decoded_red_with_vs1;
    perm_kind <= (mismatch || keep) ? PERM_RESHUFFLE : decoded_perm_kind;
    perm_sew <= decoded_perm_sew;
    perm_from <= mismatch ? mismatch_from : keep_from;
    perm_to <= mismatch ? mismatch_to : slot_layout[3];
    perm_src_regs <= mismatch ? 4'd1 : keep ? (4'd1 << keep_size) : decoded_perm_src_regs;
    perm_vl <= head_vl;
    perm_vlmax <= decoded_perm_vlmax;
    perm_offset <= decoded_perm_offset;
    perm_scalar <= head_scalar;
    perm_dest_words <= dest_words;
  end

  // LANE FIFO RECORDS
  seq_record_t records [2];
  logic        record_write;
  logic        record_push;

  assign record_push = push_all || push_lane0;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 1'b0;
    end else if (record_push) begin
      record_write <= !record_write;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_record
    logic record_clk;
    seq_record_t record;

    vls_clock_gate u_gate (
      .clk(clk),
      .enable(record_push && (record_write == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= push_record;
    end

    assign records[i] = record;
  end

  // SEQUENCERS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vls_sequencer #(
      .LANE(2'(l))
    ) u_sequencer (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(push_all || (push_lane0 && (l == 0))),
      .newer(records[!record_write]),
      .older(records[record_write]),
      .fifo_count(fifo_count[l]),
      .busy(lane_busy[l]),
      .credit_limit(credit_limit[l]),
      .credit_return(credit_return[l]),
      .credit_barrier(credit_barrier[l]),
      .store_credit_return(store_credit_return[l]),
      .perm_phase(perm_phase),
      .outstanding(outstanding[l]),
      .stall(lane_stall[l]),
      .load_retire(load_retire[l]),
      .perm_retire(perm_retire[l]),
      .uop_valid(uop_valid[l]),
      .uop_data(uop_data[l])
    );
  end

  // LOAD AND STORE INFORMATION
  assign load_info_mode = memory_mode;
  assign load_info_discard = fail;
  assign store_info_discard = fail;
  assign load_info_beats = memory_beats;
  assign store_info_mode = memory_mode;
  assign store_info_beats = memory_beats;
  assign store_info_vl = head_vl;

  // CONFIGURATION
  vls_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write(config_write),
    .address(head_insn[7:0]),
    .write_data(head_scalar),
    .write_data_high(head_scalar_high),
    .read_data(config_data),
    .read_ok(config_ok),
    .set_illegal(set_illegal),
    .timeout(timeout_event),
    .timeout_missing(~acks),
    .instruction(pop && (head_kind == KIND_INSN)),
    .barrier(barrier_done),
    .stall(lane_stall != 4'd0),
    .credit_return(credit_return),
    .credit_barrier(credit_barrier),
    .outstanding(outstanding),
    .credit_limit(credit_limit),
    .barrier_timeout(barrier_timeout)
  );

  // RESULTS
  vls_result_queue u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .out_block(out_block),
    .push(result_push),
    .push_data(result_push_data),
    .push_error(result_push_error),
    .room(result_room),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_error(result_error)
  );

endmodule
