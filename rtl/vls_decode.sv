// Decode and legality of the packet at the head of the instruction queue.
module vls_decode
  import vls_pkg::*;
  import vls_dispatch_pkg::*;
(
  input  logic [31:0] insn,
  input  logic [5:0]  vtype,           // vta and vma are ignored
  input  logic [12:0] vl,
  input  logic [31:0] scalar,
  input  logic        scalar_high,

  // CLASS
  output logic        fail,            // unsupported, or fails its checks
  output logic        returns_result,  // vmv.x.s, vcpop.m, vfirst.m
  output logic        cross_lane,
  output logic        skip_empty,      // vl = 0: popped without micro-ops
  output logic        is_load,
  output logic        is_store,
  output logic        lsu_served,      // a form whose beats the load-store unit moves, supported or not
  output logic        is_reduction,

  // RECORDS
  output seq_record_t record,          // lane-local work or the first phase
  output seq_record_t second_record,   // second phase of a slide or gather
  output seq_record_t keep_record,     // undisturbed elements of an overlap group

  // OVERLAP GROUP
  output logic        keep,
  output logic [4:0]  keep_reg,
  output logic [1:0]  keep_size,
  output logic [2:0]  keep_from,

  // LAYOUT SLOTS
  output logic        vs2_used,
  output logic [4:0]  vs2_reg,
  output logic [1:0]  vs2_size,        // log2 of the registers in the group
  output logic [2:0]  vs2_layout,
  output logic        vs1_used,
  output logic [4:0]  vs1_reg,
  output logic [1:0]  vs1_size,
  output logic [2:0]  vs1_layout,
  output logic        v0_used,
  output logic        vd_used,
  output logic [4:0]  vd_reg,
  output logic [1:0]  vd_size,
  output logic [2:0]  vd_layout,
  output logic        vd_written,

  // LOAD AND STORE INFORMATION
  output logic [1:0]  memory_mode,
  output logic [12:0] memory_beats,

  // CROSS-LANE PARAMETERS
  output logic [3:0]  red_kind,
  output logic [1:0]  red_sew,
  output logic        red_with_vs1,
  output logic [2:0]  perm_kind,
  output logic [1:0]  perm_sew,
  output logic [3:0]  perm_src_regs,
  output logic [12:0] perm_vlmax,
  output logic [12:0] perm_offset
);

  // INSTRUCTION CLASSES
  localparam logic [4:0] CL_ALU = 5'd0;
  localparam logic [4:0] CL_MERGE = 5'd1;
  localparam logic [4:0] CL_MOVE = 5'd2;
  localparam logic [4:0] CL_COMPARE = 5'd3;
  localparam logic [4:0] CL_MULTIPLY = 5'd4;
  localparam logic [4:0] CL_MULTIPLY_ADD = 5'd5;
  localparam logic [4:0] CL_WIDEN = 5'd6;
  localparam logic [4:0] CL_WIDEN_ADD = 5'd7;
  localparam logic [4:0] CL_NARROW = 5'd8;
  localparam logic [4:0] CL_MASK = 5'd9;
  localparam logic [4:0] CL_COUNT = 5'd10;
  localparam logic [4:0] CL_REDUCE = 5'd11;
  localparam logic [4:0] CL_WIDE_REDUCE = 5'd12;
  localparam logic [4:0] CL_SLIDE = 5'd13;
  localparam logic [4:0] CL_GATHER = 5'd14;
  localparam logic [4:0] CL_READ_ELEM = 5'd15;
  localparam logic [4:0] CL_WRITE_ELEM = 5'd16;
  localparam logic [4:0] CL_LOAD = 5'd17;
  localparam logic [4:0] CL_LOAD_MASK = 5'd18;
  localparam logic [4:0] CL_STORE = 5'd19;
  localparam logic [4:0] CL_STORE_MASK = 5'd20;

  // FIELDS
  logic [6:0] opcode;
  logic [4:0] vd;
  logic [2:0] funct3;
  logic [4:0] vs1;
  logic [4:0] vs2;
  logic       vm;
  logic [5:0] funct6;

  assign opcode = insn[6:0];
  assign vd = insn[11:7];
  assign funct3 = insn[14:12];
  assign vs1 = insn[19:15];
  assign vs2 = insn[24:20];
  assign vm = insn[25];
  assign funct6 = insn[31:26];

  logic op_v;
  logic load_fp;
  logic store_fp;
  logic ivv;
  logic ivi;
  logic ivx;
  logic mvv;
  logic mvx;
  logic opi;
  logic opm;

  assign op_v = (opcode == 7'b1010111);
  assign load_fp = (opcode == 7'b0000111);
  assign store_fp = (opcode == 7'b0100111);
  assign ivv = op_v && (funct3 == 3'b000);
  assign ivi = op_v && (funct3 == 3'b011);
  assign ivx = op_v && (funct3 == 3'b100);
  assign mvv = op_v && (funct3 == 3'b010);
  assign mvx = op_v && (funct3 == 3'b110);
  assign opi = ivv || ivi || ivx;
  assign opm = mvv || mvx;

  // VTYPE
  logic [2:0] vlmul;
  logic [1:0] sew;
  logic       vtype_ok;
  logic [3:0] vlmax_log;
  logic [12:0] vlmax;
  logic       vl_ok;
  logic [1:0] group_log;
  logic       wide_group_ok;
  logic [1:0] wide_group_log;

  assign vlmul = vtype[2:0];
  assign sew = vtype[4:3];

  always_comb begin
    vtype_ok = !vtype[5] && (sew != 2'd3);
    case (vlmul)
      3'b100: vtype_ok = 1'b0;
      3'b101: vtype_ok = 1'b0;
      3'b110: vtype_ok = vtype_ok && (sew == 2'd0);
      3'b111: vtype_ok = vtype_ok && (sew != 2'd2);
      default: ;
    endcase
  end

  // VLMAX is VLEN x LMUL / SEW, 2 to the power 9 + log2 LMUL - log2 of the SEW bytes.
  assign vlmax_log = 4'd9 + {vlmul[2], vlmul} - {2'd0, sew};
  assign vlmax = 13'd1 << vlmax_log;
  assign vl_ok = (vl <= vlmax);

  assign group_log = vlmul[2] ? 2'd0 : vlmul[1:0];
  assign wide_group_ok = (vlmul != 3'b011);
  assign wide_group_log = vlmul[2] ? 2'd0 : vlmul[1:0] + 2'd1;

  // MEMORY FORMS
  logic [1:0] eew;
  logic       eew_ok;
  logic       memory_form_ok;
  logic       mask_access;
  logic [3:0] emul_log;
  logic       emul_ok;
  logic [1:0] emul_group_log;

  always_comb begin
    eew_ok = 1'b1;
    eew = 2'd0;
    case (funct3)
      3'b000: eew = 2'd0;
      3'b101: eew = 2'd1;
      3'b110: eew = 2'd2;
      default: eew_ok = 1'b0;
    endcase
  end

  // The load-store unit moves beats for every unit-stride or strided access with nf 0 and mew 0 at a
  // vector width (EEW 64 included) and for mask accesses of width 000, whether the unit supports the
  // packet or not. The beat count follows the width, so a failed one can be drained or filled.
  logic [1:0] lsu_width;
  logic       lsu_width_ok;

  always_comb begin
    lsu_width_ok = 1'b1;
    lsu_width = 2'd0;
    case (funct3)
      3'b000: lsu_width = 2'd0;
      3'b101: lsu_width = 2'd1;
      3'b110: lsu_width = 2'd2;
      3'b111: lsu_width = 2'd3;
      default: lsu_width_ok = 1'b0;
    endcase
  end

  // Strided accesses (mop 10) are taken as unit-stride, and their rs2 field is not a mask selector.
  assign mask_access = (insn[27:26] == 2'b00) && (vs2 == 5'b01011);
  assign memory_form_ok = eew_ok && !insn[28] && (insn[31:29] == 3'd0) && !insn[26]
      && (insn[27] || (vs2 == 5'b00000) || (mask_access && (funct3 == 3'b000) && vm));

  assign lsu_served = (load_fp || store_fp) && lsu_width_ok && !insn[28] && (insn[31:29] == 3'd0) && !insn[26]
      && (insn[27] || (vs2 == 5'b00000) || (mask_access && (funct3 == 3'b000)));

  assign emul_log = {2'd0, eew} - {2'd0, sew} + {vlmul[2], vlmul};
  assign emul_ok = ($signed(emul_log) >= -4'sd3) && ($signed(emul_log) <= 4'sd3);
  assign emul_group_log = emul_log[3] ? 2'd0 : emul_log[1:0];

  // ENCODINGS
  logic       supported;
  logic [4:0] class_code;
  logic [5:0] op;
  logic       unsigned_imm;

  always_comb begin
    supported = 1'b0;
    class_code = CL_ALU;
    op = OP_ADD;
    unsigned_imm = 1'b0;

    if (opi) begin
      case (funct6)
        6'b000000: begin
          supported = 1'b1;
          op = OP_ADD;
        end
        6'b000010: begin
          supported = !ivi;
          op = OP_SUB;
        end
        6'b000011: begin
          supported = !ivv;
          op = OP_RSUB;
        end
        6'b000100: begin
          supported = !ivi;
          op = OP_MINU;
        end
        6'b000101: begin
          supported = !ivi;
          op = OP_MIN;
        end
        6'b000110: begin
          supported = !ivi;
          op = OP_MAXU;
        end
        6'b000111: begin
          supported = !ivi;
          op = OP_MAX;
        end
        6'b001001: begin
          supported = 1'b1;
          op = OP_AND;
        end
        6'b001010: begin
          supported = 1'b1;
          op = OP_OR;
        end
        6'b001011: begin
          supported = 1'b1;
          op = OP_XOR;
        end
        6'b001100: begin
          supported = 1'b1;
          class_code = CL_GATHER;
          op = OP_PERM_OUT;
          unsigned_imm = 1'b1;
        end
        6'b001110, 6'b001111: begin
          supported = !ivv;
          class_code = CL_SLIDE;
          op = OP_PERM_OUT;
          unsigned_imm = 1'b1;
        end
        6'b010111: begin
          supported = !vm || (vs2 == 5'd0);
          class_code = vm ? CL_MOVE : CL_MERGE;
          op = vm ? OP_MOVE : OP_MERGE;
        end
        6'b011000, 6'b011001, 6'b011100, 6'b011101: begin
          supported = 1'b1;
          class_code = CL_COMPARE;
          op = {3'b010, funct6[2:0]};
        end
        6'b011010, 6'b011011: begin
          supported = !ivi;
          class_code = CL_COMPARE;
          op = {3'b010, funct6[2:0]};
        end
        6'b011110, 6'b011111: begin
          supported = !ivv;
          class_code = CL_COMPARE;
          op = {3'b010, funct6[2:0]};
        end
        6'b100101: begin
          supported = 1'b1;
          op = OP_SLL;
          unsigned_imm = 1'b1;
        end
        6'b101000: begin
          supported = 1'b1;
          op = OP_SRL;
          unsigned_imm = 1'b1;
        end
        6'b101001: begin
          supported = 1'b1;
          op = OP_SRA;
          unsigned_imm = 1'b1;
        end
        6'b101100, 6'b101101: begin
          supported = 1'b1;
          class_code = CL_NARROW;
          op = funct6[0] ? OP_NSRA : OP_NSRL;
          unsigned_imm = 1'b1;
        end
        6'b110000, 6'b110001: begin
          supported = ivv;
          class_code = CL_WIDE_REDUCE;
          op = OP_REDUCE;
        end
        default: ;
      endcase
    end

    if (opm) begin
      case (funct6)
        6'b000000, 6'b000001, 6'b000010, 6'b000011, 6'b000100, 6'b000101, 6'b000110, 6'b000111: begin
          supported = mvv;
          class_code = CL_REDUCE;
          op = OP_REDUCE;
        end
        6'b001110, 6'b001111: begin
          supported = mvx;
          class_code = CL_SLIDE;
          op = OP_PERM_OUT;
        end
        6'b010000: begin
          if (mvv && (vs1 == 5'b00000)) begin
            supported = 1'b1;
            class_code = CL_READ_ELEM;
            op = OP_READ_ELEM;
          end
          if (mvv && (vs1 == 5'b10000 || vs1 == 5'b10001)) begin
            supported = 1'b1;
            class_code = CL_COUNT;
            op = vs1[0] ? OP_FIRST : OP_CPOP;
          end
          if (mvx && (vs2 == 5'b00000)) begin
            supported = vm;
            class_code = CL_WRITE_ELEM;
            op = OP_WRITE_ELEM;
          end
        end
        6'b011000, 6'b011001, 6'b011010, 6'b011011, 6'b011100, 6'b011101, 6'b011110, 6'b011111: begin
          supported = mvv && vm;
          class_code = CL_MASK;
          case (funct6[2:0])
            3'd0: op = OP_MANDN;
            3'd1: op = OP_MAND;
            3'd2: op = OP_MOR;
            3'd3: op = OP_MXOR;
            3'd4: op = OP_MORN;
            3'd5: op = OP_MNAND;
            3'd6: op = OP_MNOR;
            default: op = OP_MXNOR;
          endcase
        end
        6'b100100: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY;
          op = OP_MULHU;
        end
        6'b100101: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY;
          op = OP_MUL;
        end
        6'b100110: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY;
          op = OP_MULHSU;
        end
        6'b100111: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY;
          op = OP_MULH;
        end
        6'b101001: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY_ADD;
          op = OP_MADD;
        end
        6'b101011: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY_ADD;
          op = OP_NMSUB;
        end
        6'b101101: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY_ADD;
          op = OP_MACC;
        end
        6'b101111: begin
          supported = 1'b1;
          class_code = CL_MULTIPLY_ADD;
          op = OP_NMSAC;
        end
        6'b110000, 6'b110001, 6'b110010, 6'b110011: begin
          supported = 1'b1;
          class_code = CL_WIDEN;
          op = {4'b1000, funct6[1:0]};
        end
        6'b111000: begin
          supported = 1'b1;
          class_code = CL_WIDEN;
          op = OP_WMULU;
        end
        6'b111010: begin
          supported = 1'b1;
          class_code = CL_WIDEN;
          op = OP_WMULSU;
        end
        6'b111011: begin
          supported = 1'b1;
          class_code = CL_WIDEN;
          op = OP_WMUL;
        end
        6'b111100: begin
          supported = 1'b1;
          class_code = CL_WIDEN_ADD;
          op = OP_WMACCU;
        end
        6'b111101: begin
          supported = 1'b1;
          class_code = CL_WIDEN_ADD;
          op = OP_WMACC;
        end
        6'b111110: begin
          supported = mvx;
          class_code = CL_WIDEN_ADD;
          op = OP_WMACCUS;
        end
        6'b111111: begin
          supported = 1'b1;
          class_code = CL_WIDEN_ADD;
          op = OP_WMACCSU;
        end
        default: ;
      endcase
    end

    if (load_fp) begin
      supported = memory_form_ok;
      class_code = mask_access ? CL_LOAD_MASK : CL_LOAD;
      op = mask_access ? OP_LOAD_MASK : OP_LOAD;
    end

    if (store_fp) begin
      supported = memory_form_ok;
      class_code = mask_access ? CL_STORE_MASK : CL_STORE;
      op = mask_access ? OP_STORE_MASK : OP_STORE;
    end
  end

  // CLASS GROUPS
  logic vector_form;
  logic scalar_form;
  logic widening;
  logic reduction;
  logic permute;
  logic memory;
  logic memory_mask;

  assign vector_form = ivv || mvv;
  assign scalar_form = !vector_form;
  assign widening = (class_code == CL_WIDEN) || (class_code == CL_WIDEN_ADD);
  assign reduction = (class_code == CL_REDUCE) || (class_code == CL_WIDE_REDUCE);
  assign permute = (class_code == CL_SLIDE) || (class_code == CL_GATHER);
  assign memory = (class_code == CL_LOAD) || (class_code == CL_STORE);
  assign memory_mask = (class_code == CL_LOAD_MASK) || (class_code == CL_STORE_MASK);

  assign is_load = (class_code == CL_LOAD) || (class_code == CL_LOAD_MASK);
  assign is_store = (class_code == CL_STORE) || (class_code == CL_STORE_MASK);
  assign is_reduction = reduction;
  assign returns_result = supported && ((class_code == CL_READ_ELEM) || (class_code == CL_COUNT));
  assign cross_lane = reduction || permute || (class_code == CL_READ_ELEM) || (class_code == CL_COUNT);
  assign skip_empty = (vl == 13'd0) && !returns_result;

  // LAYOUT SLOTS
  logic [2:0] single_layout;
  logic [2:0] double_layout;
  logic       mask_dest;

  assign single_layout = {1'b0, sew};
  assign double_layout = {1'b0, sew + 2'd1};
  assign mask_dest = (class_code == CL_COMPARE) || (class_code == CL_MASK) || (class_code == CL_LOAD_MASK);

  always_comb begin
    vs2_used = 1'b1;
    vs2_reg = vs2;
    vs2_size = group_log;
    vs2_layout = single_layout;
    vs1_used = vector_form;
    vs1_reg = vs1;
    vs1_size = group_log;
    vs1_layout = single_layout;
    vd_used = 1'b1;
    vd_reg = vd;
    vd_size = group_log;
    vd_layout = single_layout;
    vd_written = 1'b1;

    case (class_code)
      CL_MOVE: vs2_used = 1'b0;
      CL_COMPARE: begin
        vd_size = 2'd0;
        vd_layout = LAYOUT_MASK;
      end
      CL_WIDEN, CL_WIDEN_ADD: begin
        vd_size = wide_group_log;
        vd_layout = double_layout;
      end
      CL_NARROW: begin
        vs2_size = wide_group_log;
        vs2_layout = double_layout;
      end
      CL_MASK: begin
        vs2_size = 2'd0;
        vs2_layout = LAYOUT_MASK;
        vs1_size = 2'd0;
        vs1_layout = LAYOUT_MASK;
        vd_size = 2'd0;
        vd_layout = LAYOUT_MASK;
      end
      CL_COUNT: begin
        vs2_size = 2'd0;
        vs2_layout = LAYOUT_MASK;
        vs1_used = 1'b0;
        vd_used = 1'b0;
        vd_written = 1'b0;
      end
      CL_REDUCE, CL_WIDE_REDUCE: begin
        vs1_used = 1'b1;
        vs1_size = 2'd0;
        vd_size = 2'd0;
        if (class_code == CL_WIDE_REDUCE) begin
          vs1_layout = double_layout;
          vd_layout = double_layout;
        end
      end
      CL_SLIDE: vs1_used = 1'b0;
      CL_READ_ELEM: begin
        vs2_size = 2'd0;
        vs1_used = 1'b0;
        vd_used = 1'b0;
        vd_written = 1'b0;
      end
      CL_WRITE_ELEM: begin
        vs2_used = 1'b0;
        vs1_used = 1'b0;
        vd_size = 2'd0;
      end
      CL_LOAD, CL_STORE: begin
        vs2_used = 1'b0;
        vs1_used = 1'b0;
        vd_size = emul_group_log;
        vd_layout = {1'b0, eew};
        vd_written = (class_code == CL_LOAD);
      end
      CL_LOAD_MASK, CL_STORE_MASK: begin
        vs2_used = 1'b0;
        vs1_used = 1'b0;
        vd_size = 2'd0;
        vd_layout = LAYOUT_MASK;
        vd_written = (class_code == CL_LOAD_MASK);
      end
      default: ;
    endcase
  end

  assign v0_used = !vm;

  // LEGALITY
  logic reserved_width;
  logic misaligned;
  logic writes_v0;

  assign reserved_width = ((widening || (class_code == CL_NARROW)) && ((sew == 2'd2) || !wide_group_ok))
      || ((class_code == CL_WIDE_REDUCE) && (sew == 2'd2))
      || (memory && !emul_ok);
  assign misaligned = (vs2_used && ((vs2_reg & ((5'd1 << vs2_size) - 5'd1)) != 5'd0))
      || (vs1_used && ((vs1_reg & ((5'd1 << vs1_size) - 5'd1)) != 5'd0))
      || (vd_used && ((vd_reg & ((5'd1 << vd_size) - 5'd1)) != 5'd0));
  assign writes_v0 = !vm && vd_written && !mask_dest && !reduction && (vd == 5'd0);

  assign fail = !supported || !vtype_ok || !vl_ok || reserved_width || misaligned || writes_v0
      || ((class_code == CL_READ_ELEM) && !vm);

  // OPERANDS
  logic [31:0] immediate;
  logic [31:0] operand;
  logic [12:0] saturated;

  assign immediate = unsigned_imm ? {27'd0, vs1} : {{27{vs1[4]}}, vs1};
  assign operand = (ivi ? immediate : scalar);
  assign saturated = (scalar_high || (scalar[31:12] != 20'd0)) ? 13'h1000 : {1'b0, scalar[11:0]};

  // REDUCTION PARAMETERS
  always_comb begin
    red_kind = {1'b0, funct6[2:0]};
    if (class_code == CL_WIDE_REDUCE) begin
      red_kind = funct6[0] ? RED_WSUM : RED_WSUMU;
    end
    if (class_code == CL_READ_ELEM) begin
      red_kind = RED_ELEMENT;
    end
    if (class_code == CL_COUNT) begin
      red_kind = vs1[0] ? RED_FIRST : RED_CPOP;
    end
  end

  assign red_sew = (class_code == CL_WIDE_REDUCE) ? sew + 2'd1 : sew;
  assign red_with_vs1 = reduction;

  // PERMUTE PARAMETERS
  always_comb begin
    perm_kind = PERM_GATHER_SCALAR;
    if (class_code == CL_GATHER && vector_form) begin
      perm_kind = PERM_GATHER;
    end
    if (class_code == CL_SLIDE) begin
      case ({opm, funct6[0]})
        2'b00: perm_kind = PERM_SLIDEUP;
        2'b01: perm_kind = PERM_SLIDEDOWN;
        2'b10: perm_kind = PERM_SLIDE1UP;
        default: perm_kind = PERM_SLIDE1DOWN;
      endcase
    end
  end

  always_comb begin
    perm_offset = saturated;
    if (ivi) begin
      perm_offset = {8'd0, vs1};
    end
    if (opm) begin
      perm_offset = 13'd1;
    end
    if (vector_form) begin
      perm_offset = 13'd0;
    end
  end

  assign perm_sew = sew;
  assign perm_src_regs = 4'd1 << group_log;
  assign perm_vlmax = vlmax;

  // LOAD AND STORE INFORMATION
  logic [16:0] memory_bytes;

  assign memory_bytes = {4'd0, vl} << lsu_width;
  assign memory_mode = memory_mask ? 2'd3 : eew;
  assign memory_beats = memory_mask ? 13'((vl + 13'd255) >> 8) : 13'((memory_bytes + 17'd31) >> 5);

  // MAIN RECORD
  seq_record_t main_fields;
  logic [12:0] main_vl;

  always_comb begin
    main_fields = '0;
    main_vl = vl;
    main_fields.op = op;
    main_fields.sew = sew;
    main_fields.masked = !vm;
    main_fields.scalar_op = scalar_form;
    main_fields.reads_vs2 = vs2_used;
    main_fields.reads_vs1 = vector_form;
    main_fields.writes_vd = 1'b1;
    main_fields.reads_vd = (class_code == CL_MULTIPLY_ADD) || (class_code == CL_WIDEN_ADD);
    main_fields.mask_dest = mask_dest;
    main_fields.reads_mask = !vm;
    main_fields.vd = vd;
    main_fields.vs2 = vs2;
    main_fields.vs1 = vs1;
    main_fields.scalar = operand;

    case (class_code)
      CL_COMPARE: main_fields.shape = SEQ_COMPARE;
      CL_WIDEN, CL_WIDEN_ADD: main_fields.shape = SEQ_WIDEN;
      CL_NARROW: main_fields.shape = SEQ_NARROW;
      CL_MASK: main_fields.shape = SEQ_MASK;
      CL_COUNT: begin
        main_fields.shape = SEQ_COUNT;
        main_fields.scalar_op = 1'b0;
        main_fields.reads_vs1 = 1'b0;
        main_fields.writes_vd = 1'b0;
      end
      CL_REDUCE, CL_WIDE_REDUCE: begin
        main_fields.shape = SEQ_REDUCE;
        main_fields.scalar_op = 1'b0;
        main_fields.reads_vs1 = 1'b0;
        main_fields.writes_vd = 1'b0;
        main_fields.scalar = {28'd0, red_kind};
      end
      CL_SLIDE, CL_GATHER: begin
        main_fields.shape = SEQ_PERM_OUT;
        main_fields.masked = 1'b0;
        main_fields.scalar_op = 1'b0;
        main_fields.reads_vs1 = 1'b0;
        main_fields.writes_vd = 1'b0;
        main_fields.reads_mask = 1'b0;
        main_vl = VL_ONE_REGISTER << group_log;
      end
      CL_READ_ELEM: begin
        main_fields.scalar_op = 1'b0;
        main_fields.reads_vs1 = 1'b0;
        main_fields.writes_vd = 1'b0;
        main_vl = VL_LANE0_ONLY;
      end
      CL_WRITE_ELEM: begin
        main_fields.reads_vs1 = 1'b0;
        main_vl = VL_LANE0_ONLY;
      end
      CL_LOAD, CL_LOAD_MASK, CL_STORE, CL_STORE_MASK: begin
        main_fields.shape = memory_mask ? SEQ_MEMORY_MASK : SEQ_MEMORY;
        main_fields.sew = memory_mask ? SEW_8 : eew;
        main_fields.scalar_op = 1'b0;
        main_fields.reads_vs1 = 1'b0;
        main_fields.writes_vd = is_load;
        main_fields.reads_vs2 = is_store;
        main_fields.vs2 = vd;
      end
      default: main_fields.shape = SEQ_SINGLE;
    endcase
  end

  assign record = set_length(main_fields, main_vl);

  // SECOND PHASE RECORD
  // A slide-up carries the offset as (offset + 3) div 4 and that less one, with the low two bits of
  // offset + 3, so that each lane picks its first body element (offset - lane + 3) div 4 without an adder.
  logic [12:0] offset_rounded;
  logic [10:0] offset_quad;
  seq_record_t second_fields;

  assign offset_rounded = perm_offset + 13'd3;
  assign offset_quad = offset_rounded[12:2];

  always_comb begin
    second_fields = '0;
    second_fields.shape = vector_form ? SEQ_GATHER : SEQ_PERM_WRITE;
    second_fields.op = OP_PERM_WRITE;
    second_fields.sew = sew;
    second_fields.masked = !vm;
    second_fields.writes_vd = 1'b1;
    second_fields.reads_mask = !vm;
    second_fields.lower_bound = (class_code == CL_SLIDE) && (perm_kind == PERM_SLIDEUP);
    second_fields.vd = vd;
    second_fields.vs2 = vs2;
    second_fields.vs1 = vs1;
    second_fields.scalar = {8'd0, offset_rounded[1:0], offset_quad - 11'd1, offset_quad};
  end

  assign second_record = set_length(second_fields, vl);

  // OVERLAP GROUP
  // A source read at one EEW that lies inside a destination written at another. Groups are aligned, and in
  // each class below the named outer group is never the smaller one, so sharing the register bits above the
  // outer group's size means lying inside it.
  function automatic logic group_within(logic [4:0] inner, logic [4:0] outer, logic [1:0] outer_size);
    return (inner >> outer_size) == (outer >> outer_size);
  endfunction

  logic vs2_in_vd;
  logic vs1_in_vd;
  logic vd_in_vs2;
  logic vd_in_vs1;

  assign vs2_in_vd = group_within(vs2, vd, vd_size);
  assign vs1_in_vd = vector_form && group_within(vs1, vd, vd_size);
  assign vd_in_vs2 = group_within(vd, vs2, vs2_size);
  assign vd_in_vs1 = vector_form && group_within(vd, vs1, vs1_size);

  // A masked reduction into v0 keeps v0, read as its mask. With v0 also in vs2, which the standard
  // reserves, decode holds v0 at SEW and a single-width reduction needs no copy.
  logic reduce_into_v0;

  assign reduce_into_v0 = !vm && (vd == 5'd0) && !vd_in_vs2;

  always_comb begin
    keep = 1'b0;
    keep_reg = vd;
    keep_size = vd_size;
    keep_from = single_layout;
    case (class_code)
      CL_WIDEN: begin
        keep = vs2_in_vd || vs1_in_vd;
        keep_reg = vs2_in_vd ? vs2 : vs1;
        keep_size = vs2_in_vd ? vs2_size : vs1_size;
      end
      CL_NARROW: begin
        keep = vd_in_vs2;
        keep_from = double_layout;
      end
      CL_COMPARE: keep = vd_in_vs2 || vd_in_vs1;
      CL_REDUCE: begin
        keep = reduce_into_v0;
        keep_from = LAYOUT_MASK;
      end
      CL_WIDE_REDUCE: begin
        keep = vd_in_vs2 || reduce_into_v0;
        keep_from = reduce_into_v0 ? LAYOUT_MASK : single_layout;
      end
      default: ;
    endcase
  end

  // KEEP WRITE RECORD
  // Words 16 p to 16 (p + k) - 1 of the vd group, where the overlap group starts p registers above vd.
  logic [2:0] keep_offset;
  logic [7:0] keep_first;
  logic [7:0] keep_last;
  seq_record_t keep_fields;

  assign keep_offset = 3'(keep_reg - vd);
  assign keep_first = {1'b0, keep_offset, 4'd0};
  assign keep_last = keep_first + ((8'd16 << keep_size) - 8'd1);

  always_comb begin
    keep_fields = '0;
    keep_fields.shape = SEQ_KEEP;
    keep_fields.op = OP_PERM_WRITE;
    keep_fields.sew = (vd_layout == LAYOUT_MASK) ? 2'd3 : vd_layout[1:0];
    keep_fields.masked = !vm;
    keep_fields.scalar_op = 1'b1;
    keep_fields.writes_vd = 1'b1;
    keep_fields.reads_vd = 1'b1;
    keep_fields.reads_mask = !vm;
    keep_fields.vd = vd;
    keep_fields.scalar = {16'd0, keep_last, keep_first};
  end

  assign keep_record = set_length(keep_fields, vl);

endmodule
