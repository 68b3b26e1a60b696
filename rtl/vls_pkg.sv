// Shared micro-op format, operation codes and layout codes of the vector sequencer.
package vls_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int LANE_QUEUE_DEPTH = 24;
  localparam int UOP_WIDTH = 96;
  localparam int WORD_ADDR_WIDTH = 10;
  localparam int LOAD_BUFFER_DEPTH = 8;
  localparam int STORE_BUFFER_DEPTH = 8;
  localparam int PERM_IN_BUFFER_DEPTH = 8;

  // MICRO-OP
  typedef struct packed {
    logic [31:0] scalar;     // 95:64
    logic        last;       // 63
    logic        wr_last;    // 62
    logic        rd_mask;    // 61
    logic        rd_vd;      // 60
    logic        rd_vs1;     // 59
    logic        rd_vs2;     // 58
    logic [9:0]  elem;       // 57:48
    logic [9:0]  vs1_word;   // 47:38
    logic [9:0]  vs2_word;   // 37:28
    logic [9:0]  vd_word;    // 27:18
    logic [7:0]  body;       // 17:10
    logic        scalar_op;  // 9
    logic        masked;     // 8
    logic [1:0]  sew;        // 7:6
    logic [5:0]  op;         // 5:0
  } uop_t;

  // ELEMENT WIDTHS
  localparam logic [1:0] SEW_8 = 2'd0;
  localparam logic [1:0] SEW_16 = 2'd1;
  localparam logic [1:0] SEW_32 = 2'd2;

  // OPERATION CODES
  localparam logic [5:0] OP_BARRIER = 6'h00;
  localparam logic [5:0] OP_ADD = 6'h01;
  localparam logic [5:0] OP_SUB = 6'h02;
  localparam logic [5:0] OP_RSUB = 6'h03;
  localparam logic [5:0] OP_AND = 6'h04;
  localparam logic [5:0] OP_OR = 6'h05;
  localparam logic [5:0] OP_XOR = 6'h06;
  localparam logic [5:0] OP_SLL = 6'h07;
  localparam logic [5:0] OP_SRL = 6'h08;
  localparam logic [5:0] OP_SRA = 6'h09;
  localparam logic [5:0] OP_MINU = 6'h0A;
  localparam logic [5:0] OP_MIN = 6'h0B;
  localparam logic [5:0] OP_MAXU = 6'h0C;
  localparam logic [5:0] OP_MAX = 6'h0D;
  localparam logic [5:0] OP_MERGE = 6'h0E;
  localparam logic [5:0] OP_MOVE = 6'h0F;
  localparam logic [5:0] OP_MSEQ = 6'h10;
  localparam logic [5:0] OP_MSNE = 6'h11;
  localparam logic [5:0] OP_MSLTU = 6'h12;
  localparam logic [5:0] OP_MSLT = 6'h13;
  localparam logic [5:0] OP_MSLEU = 6'h14;
  localparam logic [5:0] OP_MSLE = 6'h15;
  localparam logic [5:0] OP_MSGTU = 6'h16;
  localparam logic [5:0] OP_MSGT = 6'h17;
  localparam logic [5:0] OP_MUL = 6'h18;
  localparam logic [5:0] OP_MULH = 6'h19;
  localparam logic [5:0] OP_MULHU = 6'h1A;
  localparam logic [5:0] OP_MULHSU = 6'h1B;
  localparam logic [5:0] OP_MACC = 6'h1C;
  localparam logic [5:0] OP_NMSAC = 6'h1D;
  localparam logic [5:0] OP_MADD = 6'h1E;
  localparam logic [5:0] OP_NMSUB = 6'h1F;
  localparam logic [5:0] OP_WADDU = 6'h20;
  localparam logic [5:0] OP_WADD = 6'h21;
  localparam logic [5:0] OP_WSUBU = 6'h22;
  localparam logic [5:0] OP_WSUB = 6'h23;
  localparam logic [5:0] OP_WMULU = 6'h24;
  localparam logic [5:0] OP_WMUL = 6'h25;
  localparam logic [5:0] OP_WMULSU = 6'h26;
  localparam logic [5:0] OP_WMACCU = 6'h27;
  localparam logic [5:0] OP_WMACC = 6'h28;
  localparam logic [5:0] OP_WMACCSU = 6'h29;
  localparam logic [5:0] OP_WMACCUS = 6'h2A;
  localparam logic [5:0] OP_NSRL = 6'h2B;
  localparam logic [5:0] OP_NSRA = 6'h2C;
  localparam logic [5:0] OP_MAND = 6'h2D;
  localparam logic [5:0] OP_MNAND = 6'h2E;
  localparam logic [5:0] OP_MANDN = 6'h2F;
  localparam logic [5:0] OP_MOR = 6'h30;
  localparam logic [5:0] OP_MNOR = 6'h31;
  localparam logic [5:0] OP_MORN = 6'h32;
  localparam logic [5:0] OP_MXOR = 6'h33;
  localparam logic [5:0] OP_MXNOR = 6'h34;
  localparam logic [5:0] OP_CPOP = 6'h35;
  localparam logic [5:0] OP_FIRST = 6'h36;
  localparam logic [5:0] OP_REDUCE = 6'h37;
  localparam logic [5:0] OP_READ_ELEM = 6'h38;
  localparam logic [5:0] OP_WRITE_ELEM = 6'h39;
  localparam logic [5:0] OP_LOAD = 6'h3A;
  localparam logic [5:0] OP_LOAD_MASK = 6'h3B;
  localparam logic [5:0] OP_STORE = 6'h3C;
  localparam logic [5:0] OP_STORE_MASK = 6'h3D;
  localparam logic [5:0] OP_PERM_OUT = 6'h3E;
  localparam logic [5:0] OP_PERM_WRITE = 6'h3F;

  // REDUCTION KINDS
  localparam logic [3:0] RED_SUM = 4'd0;
  localparam logic [3:0] RED_AND = 4'd1;
  localparam logic [3:0] RED_OR = 4'd2;
  localparam logic [3:0] RED_XOR = 4'd3;
  localparam logic [3:0] RED_MINU = 4'd4;
  localparam logic [3:0] RED_MIN = 4'd5;
  localparam logic [3:0] RED_MAXU = 4'd6;
  localparam logic [3:0] RED_MAX = 4'd7;
  localparam logic [3:0] RED_WSUMU = 4'd8;
  localparam logic [3:0] RED_WSUM = 4'd9;

  // REGISTER LAYOUTS
  localparam logic [2:0] LAYOUT_E8 = 3'd0;
  localparam logic [2:0] LAYOUT_E16 = 3'd1;
  localparam logic [2:0] LAYOUT_E32 = 3'd2;
  localparam logic [2:0] LAYOUT_MASK = 3'd3;
  localparam logic [2:0] LAYOUT_UNKNOWN = 3'd4;

  // PACKET KINDS
  localparam logic [1:0] KIND_INSN = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;

  // CONFIGURATION ADDRESSES
  localparam logic [7:0] CFG_CREDIT_LIMIT0 = 8'h00;
  localparam logic [7:0] CFG_BARRIER_TIMEOUT = 8'h04;
  localparam logic [7:0] CFG_STATUS = 8'h05;
  localparam logic [7:0] CFG_CREDITS = 8'h06;
  localparam logic [7:0] CFG_ID = 8'h07;
  localparam logic [7:0] CFG_CYCLES = 8'h08;
  localparam logic [7:0] CFG_UOPS = 8'h09;
  localparam logic [7:0] CFG_INSTRUCTIONS = 8'h0A;
  localparam logic [7:0] CFG_TIMEOUTS = 8'h0B;
  localparam logic [7:0] CFG_BARRIERS = 8'h0C;
  localparam logic [7:0] CFG_STALLS = 8'h0D;

  // CROSS-LANE KINDS
  localparam logic [3:0] RED_ELEMENT = 4'hC;  // vmv.x.s, lane 0 only
  localparam logic [3:0] RED_CPOP = 4'hD;
  localparam logic [3:0] RED_FIRST = 4'hE;
  localparam logic [2:0] PERM_RESHUFFLE = 3'd0;
  localparam logic [2:0] PERM_SLIDEUP = 3'd1;
  localparam logic [2:0] PERM_SLIDEDOWN = 3'd2;
  localparam logic [2:0] PERM_SLIDE1UP = 3'd3;
  localparam logic [2:0] PERM_SLIDE1DOWN = 3'd4;
  localparam logic [2:0] PERM_GATHER_SCALAR = 3'd5;
  localparam logic [2:0] PERM_GATHER = 3'd6;

endpackage
