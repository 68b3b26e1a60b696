// Read, execute and execute 2 stages of the lane pipeline.
module vls_lane_execute
  import vls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,

  input  logic        read_valid,
  input  uop_t        read_uop,
  input  logic [1:0]  read_vd_slot,
  input  logic [2:0]  read_load_entry,
  input  logic [2:0]  read_perm_entry,
  input  logic [63:0] vs2_pair,
  input  logic [31:0] vs1_word,
  input  logic [31:0] vd_word,
  input  logic [63:0] mask_pair,

  output logic [2:0]  load_entry,
  output logic [2:0]  perm_entry,
  input  logic [71:0] load_share,
  input  logic [63:0] perm_word,

  output logic        wb_valid,
  output logic        wb_writes,
  output logic        wb_wr_last,
  output logic        wb_rd_vd,
  output logic [1:0]  wb_vd_slot,
  output logic [9:0]  wb_vd_word,
  output logic        wb_wide,
  output logic        wb_store,
  output logic        wb_perm,
  output logic        wb_red,
  output logic        wb_barrier,
  output logic [63:0] wb_data,
  output logic [63:0] wb_enable,
  output logic [31:0] wb_red_data
);

  // READ STAGE DECODE
  logic read_barrier;
  logic read_alu;
  logic read_compare;
  logic read_multiply;
  logic read_widen_add;
  logic read_widen_multiply;
  logic read_narrow;
  logic read_mask_logic;
  logic read_mask_count;
  logic read_reduce;
  logic read_read_elem;
  logic read_write_elem;
  logic read_load;
  logic read_load_mask;
  logic read_store;
  logic read_store_mask;
  logic read_perm_out;
  logic read_perm_write;
  logic read_writes;

  vls_lane_decode u_decode (
    .op(read_uop.op),
    .barrier(read_barrier),
    .alu(read_alu),
    .compare(read_compare),
    .multiply(read_multiply),
    .widen_add(read_widen_add),
    .widen_multiply(read_widen_multiply),
    .narrow(read_narrow),
    .mask_logic(read_mask_logic),
    .mask_count(read_mask_count),
    .reduce(read_reduce),
    .read_elem(read_read_elem),
    .write_elem(read_write_elem),
    .load(read_load),
    .load_mask(read_load_mask),
    .store(read_store),
    .store_mask(read_store_mask),
    .perm_out(read_perm_out),
    .perm_write(read_perm_write),
    .writes(read_writes)
  );

  // READ STAGE OPERANDS
  // The scalar is cut to SEW and repeated in every element. Widening operations take the source half that
  // holds their elements into the low 16 bits.
  logic        widening;
  logic        half;
  logic [31:0] scalar_repeated;
  logic [31:0] first_operand;
  logic [31:0] op1_next;
  logic [63:0] op2_next;

  assign widening = read_widen_add | read_widen_multiply;
  assign half = read_uop.sew == SEW_8 ? read_uop.elem[1] : read_uop.elem[0];

  always_comb begin
    case (read_uop.sew)
      SEW_8: scalar_repeated = {4{read_uop.scalar[7:0]}};
      SEW_16: scalar_repeated = {2{read_uop.scalar[15:0]}};
      default: scalar_repeated = read_uop.scalar;
    endcase
  end

  assign first_operand = read_uop.scalar_op || read_write_elem ? scalar_repeated : vs1_word;
  assign op1_next = widening ? {16'd0, half ? first_operand[31:16] : first_operand[15:0]} : first_operand;

  // READ STAGE MULTIPLY CONTROL
  // MADD and NMSUB multiply the old destination and add vs2, so the two swap places here. The negated forms add
  // the inverted addend and invert the sum, since ~(~c + p) equals c - p.
  logic        multiply_old;
  logic        accumulate;
  logic        negate;
  logic        high;
  logic        signed_a;
  logic        signed_b;
  logic [31:0] addend;
  logic [31:0] addend_next;

  assign multiply_old = read_uop.op == OP_MADD || read_uop.op == OP_NMSUB;
  assign negate = read_uop.op == OP_NMSAC || read_uop.op == OP_NMSUB;
  assign high = read_uop.op == OP_MULH || read_uop.op == OP_MULHU || read_uop.op == OP_MULHSU;
  assign accumulate = (read_uop.op >= OP_MACC && read_uop.op <= OP_NMSUB)
                    || (read_uop.op >= OP_WMACCU && read_uop.op <= OP_WMACCUS);

  // Factor a is op2 (or the old destination), factor b is op1.
  always_comb begin
    case (read_uop.op)
      OP_MULH, OP_WMUL, OP_WMACC: begin
        signed_a = 1'b1;
        signed_b = 1'b1;
      end
      OP_MULHSU, OP_WMULSU, OP_WMACCUS: begin
        signed_a = 1'b1;
        signed_b = 1'b0;
      end
      OP_WMACCSU: begin
        signed_a = 1'b0;
        signed_b = 1'b1;
      end
      default: begin
        signed_a = 1'b0;
        signed_b = 1'b0;
      end
    endcase
  end

  assign addend = !accumulate ? 32'd0 : multiply_old ? vs2_pair[31:0] : vd_word;
  assign addend_next = negate ? ~addend : addend;

  always_comb begin
    if (widening) begin
      op2_next = {48'd0, half ? vs2_pair[31:16] : vs2_pair[15:0]};
    end else if (multiply_old) begin
      op2_next = {vs2_pair[63:32], vd_word};
    end else begin
      op2_next = vs2_pair;
    end
  end

  // EXECUTE REGISTERS
  logic        ex_clk;
  logic        ex_valid;
  logic [5:0]  ex_op;
  logic        ex_barrier;
  logic        ex_alu;
  logic        ex_compare;
  logic        ex_mac;
  logic        ex_signed_a;
  logic        ex_signed_b;
  logic        ex_high;
  logic        ex_negate;
  logic        ex_widening;
  logic        ex_mask_logic;
  logic        ex_accumulate;
  logic        ex_read_elem;
  logic        ex_write_elem;
  logic        ex_load;
  logic        ex_load_mask;
  logic        ex_store;
  logic        ex_store_mask;
  logic        ex_perm_out;
  logic        ex_perm_write;
  logic        ex_writes;
  logic [1:0]  ex_sew;
  logic        ex_masked;
  logic [7:0]  ex_body;
  logic [9:0]  ex_elem;
  logic [9:0]  ex_vd_word;
  logic        ex_wr_last;
  logic        ex_last;
  logic        ex_rd_vd;
  logic [1:0]  ex_vd_slot;
  logic [3:0]  ex_kind;
  logic [31:0] ex_op1;
  logic [63:0] ex_op2;
  logic [31:0] ex_addend;
  logic [31:0] ex_mask;
  logic [31:0] ex_mask_high;
  logic        ex_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= read_valid;
    end
  end

  vls_clock_gate u_ex_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex_op <= read_uop.op;
    ex_barrier <= read_barrier;
    ex_alu <= read_alu | read_widen_add | read_narrow | read_mask_logic;
    ex_compare <= read_compare;
    ex_mac <= read_multiply | read_widen_multiply;
    ex_signed_a <= signed_a;
    ex_signed_b <= signed_b;
    ex_high <= high;
    ex_negate <= negate;
    ex_widening <= widening;
    ex_mask_logic <= read_mask_logic;
    ex_accumulate <= read_reduce | read_mask_count;
    ex_read_elem <= read_read_elem;
    ex_write_elem <= read_write_elem;
    ex_load <= read_load;
    ex_load_mask <= read_load_mask;
    ex_store <= read_store;
    ex_store_mask <= read_store_mask;
    ex_perm_out <= read_perm_out;
    ex_perm_write <= read_perm_write;
    ex_writes <= read_writes;
    ex_sew <= read_uop.sew;
    ex_masked <= read_uop.masked;
    ex_body <= read_uop.body;
    ex_elem <= read_uop.elem;
    ex_vd_word <= read_uop.vd_word;
    ex_wr_last <= read_uop.wr_last;
    ex_last <= read_uop.last;
    ex_rd_vd <= read_uop.rd_vd;
    ex_vd_slot <= read_vd_slot;
    ex_kind <= read_uop.scalar[3:0];
    ex_op1 <= op1_next;
    ex_op2 <= op2_next;
    ex_addend <= addend_next;
    ex_mask <= mask_pair[31:0] >> read_uop.elem[4:0];
    ex_mask_high <= mask_pair[63:32];
    ex_keep <= read_perm_write & read_uop.scalar_op;
    load_entry <= read_load_entry;
    perm_entry <= read_perm_entry;
  end

  // MASK AND ENABLES
  // Elements of 64-bit words are EEW wide, widening results twice SEW.
  logic [1:0]  element_width;
  logic [7:0]  mask_bits;
  logic [3:0]  active_elements;
  logic [63:0] enable;
  logic [31:0] compare_word;
  logic [3:0]  compare_bits;
  logic [5:0]  count;
  logic        found;
  logic [4:0]  position;

  assign element_width = ex_widening ? ex_sew + 2'd1 : ex_sew;

  vls_lane_mask u_mask (
    .mask_bits(ex_mask),
    .mask_high(ex_mask_high),
    .keep(ex_keep),
    .masked(ex_masked),
    .body(ex_body),
    .element_width(element_width),
    .merge(ex_op == OP_MERGE),
    .compare(ex_compare),
    .bit_count(ex_mask_logic | ex_load_mask),
    .store_mask(ex_store_mask),
    .write_elem(ex_write_elem),
    .load(ex_load),
    .strobe(load_share[71:64]),
    .compare_bits(compare_bits),
    .elem_bit(ex_elem[4:0]),
    .source(ex_op2[31:0]),
    .bits(mask_bits),
    .active_elements(active_elements),
    .enable(enable),
    .compare_word(compare_word),
    .count(count),
    .found(found),
    .position(position)
  );

  // UNITS
  logic [31:0] alu_result;
  logic [31:0] mac_result;
  logic [31:0] red_value;

  vls_lane_alu u_alu (
    .op(ex_op),
    .sew(ex_sew),
    .op1(ex_op1),
    .op2(ex_op2),
    .merge_bits(mask_bits[3:0]),
    .result(alu_result),
    .compare_bits(compare_bits)
  );

  vls_lane_mac u_mac (
    .clk(clk),
    .scan_en(scan_en),
    .start(ex_valid & ex_mac),
    .sew(ex_sew),
    .widen(ex_widening),
    .signed_a(ex_signed_a),
    .signed_b(ex_signed_b),
    .high(ex_high),
    .negate(ex_negate),
    .factor_a(ex_op2[31:0]),
    .factor_b(ex_op1),
    .addend(ex_addend),
    .result(mac_result)
  );

  vls_lane_reduce u_reduce (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(ex_valid & ex_accumulate),
    .reduce(ex_op == OP_REDUCE),
    .first(ex_op == OP_FIRST),
    .last(ex_last),
    .sew(ex_sew),
    .kind(ex_kind),
    .source(ex_op2[31:0]),
    .active_elements(active_elements),
    .elem_word(ex_elem[9:5]),
    .count(count),
    .found(found),
    .position(position),
    .lane_id(lane_id),
    .value(red_value)
  );

  // EXECUTE RESULT
  logic [31:0] element0;
  logic [63:0] data;

  always_comb begin
    case (ex_sew)
      SEW_8: element0 = {{24{ex_op2[7]}}, ex_op2[7:0]};
      SEW_16: element0 = {{16{ex_op2[15]}}, ex_op2[15:0]};
      default: element0 = ex_op2[31:0];
    endcase
  end

  always_comb begin
    if (ex_alu) begin
      data = {32'd0, alu_result};
    end else if (ex_compare) begin
      data = {32'd0, compare_word};
    end else if (ex_write_elem) begin
      data = {32'd0, ex_op1};
    end else if (ex_load || ex_load_mask) begin
      data = load_share[63:0];
    end else if (ex_perm_write) begin
      data = perm_word;
    end else if (ex_read_elem) begin
      data = {32'd0, element0};
    end else begin
      data = ex_op2;
    end
  end

  // EXECUTE 2 REGISTERS
  logic        ex2_clk;
  logic        ex2_valid;
  logic        ex2_mac;
  logic        ex2_accumulate;
  logic        ex2_writes;
  logic        ex2_wr_last;
  logic        ex2_rd_vd;
  logic [1:0]  ex2_vd_slot;
  logic [9:0]  ex2_vd_word;
  logic        ex2_wide;
  logic        ex2_store;
  logic        ex2_perm;
  logic        ex2_red;
  logic        ex2_barrier;
  logic [63:0] ex2_data;
  logic [63:0] ex2_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex2_valid <= 1'b0;
    end else begin
      ex2_valid <= ex_valid;
    end
  end

  vls_clock_gate u_ex2_gate (
    .clk(clk),
    .enable(ex_valid),
    .test_enable(scan_en),
    .gated_clk(ex2_clk)
  );

  always_ff @(posedge ex2_clk) begin
    ex2_mac <= ex_mac;
    ex2_accumulate <= ex_accumulate;
    ex2_writes <= ex_writes;
    ex2_wr_last <= ex_wr_last;
    ex2_rd_vd <= ex_rd_vd;
    ex2_vd_slot <= ex_vd_slot;
    ex2_vd_word <= ex_vd_word;
    ex2_wide <= ex_load | ex_load_mask | ex_perm_write;
    ex2_store <= ex_store | ex_store_mask;
    ex2_perm <= ex_perm_out;
    ex2_red <= ex_read_elem | (ex_accumulate & ex_last);
    ex2_barrier <= ex_barrier;
    ex2_data <= data;
    ex2_enable <= enable;
  end

  // WRITE-BACK REGISTERS
  logic wb_clk;
  logic wb_accumulate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= ex2_valid;
    end
  end

  vls_clock_gate u_wb_gate (
    .clk(clk),
    .enable(ex2_valid),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_writes <= ex2_writes;
    wb_wr_last <= ex2_wr_last;
    wb_rd_vd <= ex2_rd_vd;
    wb_vd_slot <= ex2_vd_slot;
    wb_vd_word <= ex2_vd_word;
    wb_wide <= ex2_wide;
    wb_store <= ex2_store;
    wb_perm <= ex2_perm;
    wb_red <= ex2_red;
    wb_barrier <= ex2_barrier;
    wb_accumulate <= ex2_accumulate;
    wb_data <= ex2_mac ? {32'd0, mac_result} : ex2_data;
    wb_enable <= ex2_enable;
  end

  // The lane's partial stays in the accumulator, which the next micro-op changes only at the end of this cycle.
  assign wb_red_data = wb_accumulate ? red_value : wb_data[31:0];

endmodule
