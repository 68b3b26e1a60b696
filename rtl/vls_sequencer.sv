// One lane's instruction FIFO, micro-op generator, dispatch register and credits.
module vls_sequencer
  import vls_pkg::*;
  import vls_dispatch_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // INSTRUCTION FIFO
  // The four lane FIFOs share two record registers, since every push writes the same record to all
  // of them. A lane's entries are always the last ones pushed: the newer one, and the older one
  // when it holds two.
  input  logic        push,
  input  seq_record_t newer,
  input  seq_record_t older,
  output logic [1:0]  fifo_count,
  output logic        busy,

  // CREDITS
  input  logic [4:0]  credit_limit,
  input  logic        credit_return,
  input  logic        credit_barrier,
  input  logic        store_credit_return,
  input  logic        perm_phase,
  output logic [4:0]  outstanding,
  output logic        stall,
  output logic        load_retire,
  output logic        perm_retire,

  // LANE PORT
  output logic        uop_valid,
  output uop_t        uop_data
);

  // Bit r is set when r >= LANE: the lane holds an element of the last group of four when bit
  // (vl - 1) mod 4 is set.
  localparam logic [3:0] REACHED = 4'b1111 << LANE;

  logic [1:0] count;
  logic       head_older;      // copy of count = 2 that only selects the head
  logic       busy_q;
  logic       zero;            // no micro-op for this lane
  logic       prefix;          // lane 0 reads the vs1 element before a reduction
  logic       half;            // vrgather.vv: the index word is out, the write comes next
  logic [7:0] index;
  logic       dispatch;
  logic       last_uop;
  logic       take;
  logic       take_pop;

  // FIFO
  seq_record_t head;

  assign head = head_older ? older : newer;
  assign take = !busy_q || zero || (dispatch && last_uop);
  assign take_pop = take && (count != 2'd0);

  logic [1:0] count_next;

  assign count_next = count + {1'b0, push} - {1'b0, take_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      head_older <= 1'b0;
    end else begin
      count <= count_next;
      head_older <= (count_next == 2'd2);
    end
  end

  assign fifo_count = count;
  assign busy = busy_q;

  // SHAPE OF THE NEXT INSTRUCTION
  logic [2:0] unit_log;
  logic [2:0] word_log;
  logic       byte_body;
  logic       from_vl;
  logic [1:0] vl_unit_log;
  logic [3:0] vl_word_log;
  logic       at_least_one;

  always_comb begin
    unit_log = {1'b0, head.sew};
    word_log = 3'd2;
    byte_body = 1'b1;
    from_vl = 1'b0;
    vl_unit_log = head.sew;
    vl_word_log = 4'd5;
    at_least_one = 1'b0;
    case (head.shape)
      SEQ_WIDEN: unit_log = {1'b0, head.sew} + 3'd1;
      SEQ_COMPARE: begin
        unit_log = 3'd0;
        word_log = 3'd2 - {1'b0, head.sew};
        byte_body = 1'b0;
      end
      SEQ_MASK, SEQ_COUNT: begin
        unit_log = 3'd0;
        word_log = 3'd5;
        byte_body = 1'b0;
        at_least_one = (head.shape == SEQ_COUNT);
      end
      SEQ_REDUCE: at_least_one = 1'b1;
      SEQ_MEMORY: begin
        word_log = 3'd3;
        from_vl = 1'b1;
      end
      SEQ_MEMORY_MASK: begin
        unit_log = 3'd0;
        word_log = 3'd6;
        byte_body = 1'b0;
        from_vl = 1'b1;
        vl_unit_log = 2'd0;
        vl_word_log = 4'd8;
      end
      SEQ_PERM_OUT: begin
        word_log = 3'd3;
        from_vl = 1'b1;
        vl_unit_log = 2'd2;
      end
      SEQ_PERM_WRITE, SEQ_GATHER: word_log = 3'd3;
      SEQ_KEEP: begin
        word_log = 3'd3;
        at_least_one = 1'b1;
        if (head.sew == 2'd3) begin
          unit_log = 3'd0;
          word_log = 3'd6;
          byte_body = 1'b0;
        end
      end
      default: ;
    endcase
  end

  // PER-LANE COUNTS
  // The lane holds n = (vl - lane + 3) div 4 body elements, and every count and body limit follows
  // from n - 1 = (vl - lane - 1) div 4. Shifting n - 1 and filling the low bits with ones gives the last
  // unit without an adder between the FIFO head and the registers.
  logic        any_element;
  logic [10:0] elements_less_one;
  logic [12:0] last_unit;
  logic [5:0]  word_rest;
  logic        high_full;
  logic [7:0]  full_body;
  logic [7:0]  high_body;
  logic [7:0]  high_word;
  logic [14:0] vl_last_unit;
  logic [7:0]  last_index;

  assign any_element = !head.empty && ((head.last_element[12:2] != 11'd0) || REACHED[head.last_element[1:0]]);
  assign elements_less_one = REACHED[head.last_element[1:0]] ? head.last_element[12:2] : head.last_quad_less;
  assign last_unit = ({2'd0, elements_less_one} << unit_log) | ((13'd1 << unit_log) - 13'd1);
  assign high_word = any_element ? 8'(last_unit >> word_log) : 8'd0;
  assign word_rest = 6'(last_unit & ((13'd1 << word_log) - 13'd1));
  assign high_full = any_element && (word_rest == 6'((7'd1 << word_log) - 7'd1));

  always_comb begin
    if (byte_body) begin
      full_body = (word_log == 3'd3) ? 8'hFF : 8'h0F;
      high_body = 8'((9'd2 << word_rest[2:0]) - 9'd1);
    end else begin
      full_body = 8'd1 << word_log;
      high_body = {2'd0, word_rest} + 8'd1;
    end
    if (!any_element) begin
      high_body = 8'd0;
    end
  end

  // Memory and first-phase counts come from vl, which is never 0 for them.
  assign vl_last_unit = ({2'd0, head.last_element} << vl_unit_log) | ((15'd1 << vl_unit_log) - 15'd1);
  assign last_index = (head.shape == SEQ_KEEP) ? head.scalar[15:8]
                    : from_vl ? 8'(vl_last_unit >> vl_word_log) : high_word;

  // SLIDE-UP LOWER BOUND
  logic [10:0] offset_elements;
  logic [12:0] offset_bytes;
  logic [7:0]  low_word;
  logic [7:0]  low_body;

  assign offset_elements = REACHED[head.scalar[23:22]] ? head.scalar[10:0] : head.scalar[21:11];
  assign offset_bytes = {2'd0, offset_elements} << head.sew;

  always_comb begin
    low_word = 8'd0;
    low_body = 8'hFF;
    if (head.lower_bound) begin
      low_word = (offset_bytes[12:11] != 2'd0) ? 8'd255 : offset_bytes[10:3];
      low_body = 8'hFF << offset_bytes[2:0];
    end
  end

  // CURRENT INSTRUCTION
  logic [3:0]  cur_shape;
  logic [5:0]  cur_op;
  logic [1:0]  cur_sew;
  logic        cur_masked;
  logic        cur_scalar_op;
  logic        cur_reads_vs2;
  logic        cur_reads_vs1;
  logic        cur_writes_vd;
  logic        cur_reads_vd;
  logic        cur_mask_dest;
  logic        cur_reads_mask;
  logic [4:0]  cur_vd;
  logic [4:0]  cur_vs2;
  logic [4:0]  cur_vs1;
  logic [31:0] cur_scalar;
  logic [7:0]  cur_last;
  logic [7:0]  cur_full_body;
  logic [7:0]  cur_high_word;
  logic [7:0]  cur_high_body;
  logic        cur_high_full;
  logic [7:0]  cur_low_word;
  logic [7:0]  cur_low_body;
  logic        current_clk;

  vls_clock_gate u_current_gate (
    .clk(clk),
    .enable(take_pop),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    cur_shape <= head.shape;
    cur_op <= head.op;
    cur_sew <= head.sew;
    cur_masked <= head.masked;
    cur_scalar_op <= head.scalar_op;
    cur_reads_vs2 <= head.reads_vs2;
    cur_reads_vs1 <= head.reads_vs1;
    cur_writes_vd <= head.writes_vd;
    cur_reads_vd <= head.reads_vd;
    cur_mask_dest <= head.mask_dest;
    cur_reads_mask <= head.reads_mask;
    cur_vd <= head.vd;
    cur_vs2 <= head.vs2;
    cur_vs1 <= head.vs1;
    cur_scalar <= head.scalar;
    cur_last <= last_index;
    cur_full_body <= full_body;
    cur_high_word <= high_word;
    cur_high_body <= high_body;
    cur_high_full <= high_full;
    cur_low_word <= low_word;
    cur_low_body <= low_body;
  end

  // MICRO-OP ADDRESSES
  logic       gather;
  logic       index_out;       // vrgather.vv index word
  logic [7:0] vd_offset;
  logic [7:0] vs2_offset;
  logic [7:0] vs1_offset;
  logic [4:0] vs2_base;
  logic [2:0] elem_shift;
  logic [6:0] row_mask;
  logic [9:0] vd_word;
  logic [9:0] vs2_word;
  logic [9:0] vs1_word;
  logic [9:0] elem;

  assign gather = (cur_shape == SEQ_GATHER);
  assign index_out = gather && !half;

  always_comb begin
    vd_offset = index;
    vs2_offset = index;
    vs1_offset = index;
    elem_shift = 3'd2 - {1'b0, cur_sew};
    row_mask = 7'd3;
    case (cur_shape)
      SEQ_WIDEN: begin
        vs2_offset = index >> 1;
        vs1_offset = index >> 1;
        elem_shift = 3'd1 - {1'b0, cur_sew};
      end
      SEQ_NARROW: vs2_offset = {index[6:0], 1'b0};
      SEQ_COMPARE: begin
        vd_offset = index >> (3'd3 + {1'b0, cur_sew});
        row_mask = 7'((8'd32 << cur_sew) - 8'd1);
      end
      SEQ_MASK, SEQ_COUNT: elem_shift = 3'd5;
      SEQ_MEMORY_MASK: begin
        vd_offset = {index[6:0], 1'b0};
        vs2_offset = {index[6:0], 1'b0};
        elem_shift = 3'd6;
        row_mask = 7'd1;
      end
      SEQ_MEMORY, SEQ_PERM_OUT, SEQ_PERM_WRITE, SEQ_GATHER: begin
        vd_offset = {index[6:0], 1'b0};
        vs2_offset = {index[6:0], 1'b0};
        elem_shift = 3'd3 - {1'b0, cur_sew};
        row_mask = 7'd1;
      end
      SEQ_KEEP: begin
        vd_offset = {index[6:0], 1'b0};
        elem_shift = (cur_sew == 2'd3) ? 3'd6 : 3'd3 - {1'b0, cur_sew};
        row_mask = 7'd1;
      end
      default: ;
    endcase
  end

  assign vs2_base = (prefix || index_out) ? cur_vs1 : cur_vs2;
  assign vd_word = {cur_vd + {2'd0, vd_offset[7:5]}, vd_offset[4:0]};
  assign vs2_word = {vs2_base + {2'd0, vs2_offset[7:5]}, vs2_offset[4:0]};
  assign vs1_word = {cur_vs1 + {2'd0, vs1_offset[7:5]}, vs1_offset[4:0]};
  assign elem = 10'({2'd0, index} << elem_shift);

  // BODY
  logic [7:0] upper_body;
  logic [7:0] lower_body;

  always_comb begin
    upper_body = 8'd0;
    if (index < cur_high_word) begin
      upper_body = cur_full_body;
    end
    if (index == cur_high_word) begin
      upper_body = cur_high_body;
    end
    lower_body = 8'hFF;
    if (index < cur_low_word) begin
      lower_body = 8'd0;
    end
    if (index == cur_low_word) begin
      lower_body = cur_low_body;
    end
  end

  // ROW FLAGS
  logic       vs2_seen;
  logic       vs1_seen;
  logic       mask_seen;
  logic [7:0] vs2_row;
  logic [7:0] vs1_row;
  logic [2:0] mask_row;
  logic       uses_vs2;
  logic       uses_vs1;
  logic       uses_mask;
  logic       writes;
  logic       row_start;
  logic       row_end;
  logic       at_last;
  logic       partial_row;
  logic [7:0] row_top;

  assign uses_vs2 = prefix || (gather ? !half : cur_reads_vs2);
  assign uses_vs1 = cur_reads_vs1 && !prefix;
  assign uses_mask = cur_reads_mask && !prefix && !index_out;
  assign writes = cur_writes_vd && !index_out;

  assign at_last = (index == cur_last);
  assign row_start = ((index[6:0] & row_mask) == 7'd0);
  assign row_end = ((index[6:0] & row_mask) == row_mask) || at_last;
  // A row is partial when it reaches past the last full word, or starts below the first full one.
  assign row_top = index | {1'b0, row_mask};
  assign partial_row = (row_top > cur_high_word) || ((row_top == cur_high_word) && !cur_high_full)
      || (index < cur_low_word) || ((index == cur_low_word) && (cur_low_body != 8'hFF));
  assign last_uop = !prefix && at_last && (!gather || half);

  // MICRO-OP
  uop_t uop;

  always_comb begin
    uop.op = prefix ? OP_READ_ELEM : (index_out ? OP_PERM_OUT : cur_op);
    uop.sew = prefix ? cur_sew + {1'b0, cur_scalar[3]} : cur_sew;
    uop.masked = cur_masked && !prefix;
    uop.scalar_op = cur_scalar_op;
    uop.body = upper_body & lower_body;
    uop.vd_word = vd_word;
    uop.vs2_word = vs2_word;
    uop.vs1_word = vs1_word;
    uop.elem = elem;
    uop.rd_vs2 = uses_vs2 && (!vs2_seen || (vs2_word[9:2] != vs2_row));
    uop.rd_vs1 = uses_vs1 && (!vs1_seen || (vs1_word[9:2] != vs1_row));
    uop.rd_vd = writes && row_start
        && (cur_reads_vd || cur_masked || cur_mask_dest || partial_row);
    uop.rd_mask = uses_mask && (!mask_seen || (elem[9:7] != mask_row));
    uop.wr_last = writes && row_end;
    uop.last = last_uop;
    uop.scalar = cur_scalar;
  end

  // ISSUE CONDITIONS
  logic [4:0] outstanding_q;
  logic [3:0] store_credits;
  logic       is_store;
  logic       is_load;
  logic       has_uop;
  logic       credit_ok;
  logic       store_ok;
  logic       phase_ok;

  assign is_store = (cur_op == OP_STORE) || (cur_op == OP_STORE_MASK);
  assign is_load = (cur_op == OP_LOAD) || (cur_op == OP_LOAD_MASK);
  assign has_uop = busy_q && !zero;
  assign credit_ok = (outstanding_q < credit_limit);
  assign store_ok = !is_store || (store_credits != 4'd0);
  assign phase_ok = (cur_shape != SEQ_PERM_OUT) || (perm_phase == LANE[1]);
  assign dispatch = has_uop && credit_ok && store_ok && phase_ok;
  assign stall = has_uop && !(credit_ok && store_ok);

  // SEQUENCE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      zero <= 1'b0;
      prefix <= 1'b0;
      half <= 1'b0;
      index <= 8'd0;
      vs2_seen <= 1'b0;
      vs1_seen <= 1'b0;
      mask_seen <= 1'b0;
      vs2_row <= 8'd0;
      vs1_row <= 8'd0;
      mask_row <= 3'd0;
    end else if (take) begin
      busy_q <= (count != 2'd0);
      zero <= (count != 2'd0) && !from_vl && !any_element && !at_least_one;
      prefix <= (count != 2'd0) && (head.shape == SEQ_REDUCE) && (LANE == 2'd0);
      half <= 1'b0;
      index <= (head.shape == SEQ_KEEP) ? head.scalar[7:0] : 8'd0;
      vs2_seen <= 1'b0;
      vs1_seen <= 1'b0;
      mask_seen <= 1'b0;
    end else if (dispatch) begin
      if (prefix) begin
        prefix <= 1'b0;
      end else if (index_out) begin
        half <= 1'b1;
      end else begin
        half <= 1'b0;
        index <= index + 8'd1;
      end
      if (uses_vs2) begin
        vs2_seen <= 1'b1;
        vs2_row <= vs2_word[9:2];
      end
      if (uses_vs1) begin
        vs1_seen <= 1'b1;
        vs1_row <= vs1_word[9:2];
      end
      if (uses_mask) begin
        mask_seen <= 1'b1;
        mask_row <= elem[9:7];
      end
    end
  end

  // CREDIT COUNTERS
  // A store credit comes back on the store port's late ready input, so the count is found without a credit
  // (index 0) and with one (index 1), and the return only picks. The kept net stops synthesis from folding the
  // return back into the sum.
  (* keep *) logic [1:0][3:0] store_credits_if;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      store_credits_if[c] = store_credits + 4'(c) - {3'd0, dispatch && is_store};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= 5'd0;
      store_credits <= 4'(STORE_BUFFER_DEPTH);
    end else begin
      outstanding_q <= outstanding_q + {4'd0, dispatch} - {4'd0, credit_return} - {4'd0, credit_barrier};
      store_credits <= store_credits_if[store_credit_return];
    end
  end

  assign outstanding = outstanding_q;

  // RETIREMENT RECORD
  // Two bits per outstanding micro-op tell which retirements were loads and which were permute writes. A
  // barrier retires only after every older micro-op, and its own bits are clear, so two retirements in one
  // cycle need only the OR of the two oldest records. The ring is a power of two at least the credit limit.
  localparam int RECORD_POINTER_WIDTH = $clog2(LANE_QUEUE_DEPTH);

  logic [(1 << RECORD_POINTER_WIDTH)-1:0] load_bits;
  logic [(1 << RECORD_POINTER_WIDTH)-1:0] perm_bits;
  logic [RECORD_POINTER_WIDTH-1:0] record_write;
  logic [RECORD_POINTER_WIDTH-1:0] record_read;
  logic [RECORD_POINTER_WIDTH-1:0] record_next;
  logic is_perm_write;

  assign is_perm_write = (uop.op == OP_PERM_WRITE);
  assign record_next = record_read + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      record_read <= '0;
    end else begin
      if (dispatch) begin
        record_write <= record_write + 1'b1;
      end
      record_read <= record_read + RECORD_POINTER_WIDTH'(credit_return) + RECORD_POINTER_WIDTH'(credit_barrier);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      load_bits[record_write] <= is_load;
      perm_bits[record_write] <= is_perm_write;
    end
  end

  assign load_retire = credit_return
      && (load_bits[record_read] || (credit_barrier && load_bits[record_next]));
  assign perm_retire = credit_return
      && (perm_bits[record_read] || (credit_barrier && perm_bits[record_next]));

  // DISPATCH REGISTER
  logic uop_clk;

  vls_clock_gate u_uop_gate (
    .clk(clk),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(uop_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      uop_valid <= 1'b0;
    end else begin
      uop_valid <= dispatch;
    end
  end

  always_ff @(posedge uop_clk) begin
    uop_data <= uop;
  end

endmodule
