package monywa_pkg;

  // error injection request, as decoded from the INJECT register
  typedef struct packed {
    logic valid;
    logic [3:0] copy;
    logic [7:0] field;
  } injection_t;

  localparam logic [3:0] COPY_MAIN = 4'd0;
  localparam logic [3:0] COPY_SHADOW = 4'd1;
  localparam logic [3:0] COPY_HISTORY = 4'd2;
  localparam logic [3:0] COPY_HISTORY_CHECK = 4'd3;
  localparam logic [3:0] COPY_REGISTER_FILE = 4'd4;
  localparam logic [3:0] COPY_ICACHE_DATA = 4'd5;
  localparam logic [3:0] COPY_DCACHE_DATA = 4'd6;
  localparam logic [3:0] COPY_ICACHE_TAG = 4'd7;
  localparam logic [3:0] COPY_DCACHE_TAG = 4'd8;
  localparam logic [3:0] COPY_TRIPLICATED = 4'd9;
  localparam logic [3:0] COPY_SHADOW_CHECK = 4'd10;
  localparam logic [3:0] COPY_HISTORY_ENABLE_0 = 4'd11;
  localparam logic [3:0] COPY_HISTORY_ENABLE_1 = 4'd12;
  localparam logic [3:0] COPY_SHADOW_LATE = 4'd13;

  // rollback controls shared by every protected field
  // The main and shadow banks take only stopped and restore, which are
  // clk_core registers. The voted error sample reaches the writes into
  // storage without a shadow and the history gates alone.
  typedef struct packed {
    logic scan_en;
    logic stopped;
    logic restore;
    logic storage_write_enable;
    logic history_enable;
    injection_t inject;
  } protection_t;

  // protected fields, injection index of copies 0 to 3
  localparam int FIELD_FETCH = 0;
  localparam int FIELD_FETCH_DECODE_CONTROL = 1;
  localparam int FIELD_FETCH_DECODE_ARRAY = 2;
  localparam int FIELD_DECODE_OVERRIDE = 3;
  localparam int FIELD_DECODE_EXECUTE = 4;
  localparam int FIELD_EXECUTE_MEMORY = 5;
  localparam int FIELD_EXECUTE_PRODUCT = 6;
  localparam int FIELD_DIVIDER = 7;
  localparam int FIELD_MEMORY_WRITEBACK = 8;
  localparam int FIELD_MEMORY_ARRAY = 9;
  localparam int FIELD_WRITEBACK_OVERRIDE = 10;
  localparam int FIELD_WRITEBACK = 11;
  localparam int FIELD_CORRECTION = 12;
  localparam int FIELD_INTERRUPT = 13;
  localparam int FIELD_MSTATUS = 14;
  localparam int FIELD_MIE = 15;
  localparam int FIELD_MTVEC = 16;
  localparam int FIELD_MSCRATCH = 17;
  localparam int FIELD_MEPC = 18;
  localparam int FIELD_MCAUSE = 19;
  localparam int FIELD_MTVAL = 20;
  localparam int FIELD_MCYCLE_WRITE = 21;
  localparam int FIELD_MINSTRET = 22;
  localparam int FIELD_ICACHE_READ = 23;
  localparam int FIELD_ICACHE_WRITE = 24;
  localparam int FIELD_ICACHE_CONTROL = 25;
  localparam int FIELD_DCACHE_READ = 26;
  localparam int FIELD_DCACHE_WRITE = 27;
  localparam int FIELD_DCACHE_CONTROL = 28;
  localparam int FIELD_PENDING = 29;
  localparam int FIELD_LINK_REQUEST = 30;
  localparam int FIELD_LINK_WRITE_POINTER = 31;
  localparam int FIELD_LINK_READ_POINTER = 32;
  localparam int FIELD_LINK_RESERVATION = 33;
  localparam int NUM_FIELDS = 34;

  // triplicated registers, injection index of copy 9 (field bits 7:2)
  localparam int TRIPLE_ERROR_SAMPLE = 0;
  localparam int TRIPLE_FREEZE = 1;
  localparam int TRIPLE_RESUME = 2;
  localparam int TRIPLE_STOPPED = 3;
  localparam int TRIPLE_HISTORY_CAPTURED = 4;
  localparam int TRIPLE_CORRECTION_OWED = 5;
  localparam int TRIPLE_LINK_REQUEST_POINTER = 6;
  localparam int TRIPLE_LINK_REQUEST_PHASE = 7;
  localparam int TRIPLE_LINK_RESPONSE_POINTER = 8;
  localparam int TRIPLE_ICACHE_DATA_ARMED = 9;
  localparam int TRIPLE_DCACHE_DATA_ARMED = 10;
  localparam int TRIPLE_ICACHE_TAG_ARMED = 11;
  localparam int TRIPLE_DCACHE_TAG_ARMED = 12;
  localparam int TRIPLE_MCYCLE = 13;
  localparam int NUM_TRIPLES = 14;

  // copy select of a triplicated register (field bits 1:0) for copy 9
  function automatic logic [2:0] triple_inject(input injection_t inject, input int index);
    logic [2:0] select;
    select = '0;
    if (inject.valid && inject.copy == COPY_TRIPLICATED && 32'(inject.field[7:2]) == index)
      for (int copy = 0; copy < 3; copy++)
        select[copy] = inject.field[1:0] == 2'(copy);
    return select;
  endfunction

  // link packets
  localparam logic [3:0] OPCODE_READ_LINE = 4'h1;
  localparam logic [3:0] OPCODE_READ_WORD = 4'h2;
  localparam logic [3:0] OPCODE_WRITE_WORD = 4'h3;
  localparam int LINK_SLOTS = 4;
  localparam int RESPONSE_ENTRIES = 4;

  // cache geometry
  localparam int TAG_WIDTH = 21;
  localparam int FOLDED_WIDTH = 41;
  localparam int WORD_CHECK_WIDTH = 7;

  // Hsiao SEC-DED code: data columns are the odd-weight columns of weight three
  // and up, in order of weight and then of value, so a narrower code is a prefix
  // of a wider one with the same check width (used for address folding)
  localparam int HSIAO_MAX_DATA = 512;
  localparam int HSIAO_MAX_CHECK = 16;

  function automatic int hsiao_check_width(input int width);
    int check_width;
    check_width = 3;
    while (((1 << (check_width - 1)) - check_width) < width)
      check_width++;
    return check_width;
  endfunction

  function automatic logic [HSIAO_MAX_DATA-1:0][HSIAO_MAX_CHECK-1:0] hsiao_columns(input int width, input int check_width);
    logic [HSIAO_MAX_DATA-1:0][HSIAO_MAX_CHECK-1:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= check_width; weight += 2)
      for (int value = 0; value < (1 << check_width); value++)
        if ($countones(value) == weight && count < width) begin
          columns[count] = HSIAO_MAX_CHECK'(value);
          count++;
        end
    return columns;
  endfunction

  function automatic logic [HSIAO_MAX_CHECK-1:0] hsiao_encode(input logic [HSIAO_MAX_DATA-1:0] data, input int width, input int check_width);
    logic [HSIAO_MAX_DATA-1:0][HSIAO_MAX_CHECK-1:0] columns;
    logic [HSIAO_MAX_CHECK-1:0] check;
    columns = hsiao_columns(width, check_width);
    check = '0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (data[bit_index])
        check = check ^ columns[bit_index];
    return check;
  endfunction

  // even parity of a tag entry of one way, folded with its set index
  function automatic logic tag_parity(input logic [TAG_WIDTH-1:0] tag, input logic valid, input logic [5:0] set);
    return ^{tag, valid, set};
  endfunction

  // raw read of a cache: both ways' words and check bits and the tag entry
  // (tag entry of a way: tag in 20:0, valid in 21, parity in 22)
  typedef struct packed {
    logic [63:0] words;
    logic [13:0] checks;
    logic [22:0] tag_way1;
    logic lru;
    logic [22:0] tag_way0;
  } array_read_t;

  typedef struct packed {
    logic valid;
    logic [31:2] pc;
  } fetch_t;

  typedef struct packed {
    logic valid;
    logic [31:2] pc;
    logic [31:0] word;
  } fetch_override_t;

  typedef struct packed {
    logic valid;
    logic correction;
    logic [31:2] pc;
    logic [4:0] rd;
    logic write_rd;
    logic [4:0] rs1;
    logic [4:0] rs2;
    logic use_rs1;
    logic use_rs2;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] immediate;
    logic [3:0] alu_operation;
    logic alu_use_pc;
    logic alu_use_immediate;
    logic [2:0] funct3;
    logic branch;
    logic jal;
    logic jalr;
    logic load;
    logic store;
    logic multiply;
    logic divide;
    logic csr;
    logic mret;
    logic fence_i;
    logic ecall;
    logic ebreak;
    logic illegal;
  } decode_execute_t;

  typedef struct packed {
    logic valid;
    logic [4:0] rd;
    logic write_rd;
    logic load;
    logic store;
    logic multiply;
    logic multiply_high;
    logic [2:0] funct3;
    logic [31:0] result;
    logic [31:0] store_data;
  } execute_memory_t;

  typedef struct packed {
    logic [63:0] sum;
    logic [63:0] carry;
  } product_t;

  typedef struct packed {
    logic valid;
    logic [4:0] rd;
    logic write_rd;
    logic load;
    logic store;
    logic [2:0] funct3;
    logic [31:0] result;
    logic [31:0] store_data;
    logic snapshot_match;
    logic snapshot_way;
    logic [31:0] snapshot_word;
  } memory_writeback_t;

  typedef struct packed {
    logic valid;
    logic [4:0] rd;
    logic [31:0] data;
    logic [6:0] check;
  } writeback_t;

  typedef struct packed {
    logic valid;
    logic hit;
    logic way;
    logic [31:0] word;
  } writeback_override_t;

  typedef struct packed {
    logic valid;
    logic [31:2] address;
    logic [31:0] word;
    logic [3:0] strobes;
    logic way;
    logic [6:0] check;
    logic hit;
    logic cache_pending;
    logic cache_issued;
    logic link_issued;
  } pending_t;

  typedef struct packed {
    logic valid;
    logic data_write;
    logic tag_write;
    logic [8:0] address;
    logic [31:0] word;
    logic [6:0] check;
    logic [1:0] way;
    logic [20:0] tag;
    logic tag_valid;
    logic tag_parity;
    logic lru_write;
    logic lru;
  } cache_write_t;

  localparam logic [2:0] CACHE_IDLE = 3'd0;
  localparam logic [2:0] CACHE_SWEEP = 3'd1;
  localparam logic [2:0] CACHE_REQUEST = 3'd3;
  localparam logic [2:0] CACHE_WORD = 3'd4;
  localparam logic [2:0] CACHE_FILL = 3'd5;
  localparam logic [2:0] CACHE_TAG = 3'd6;

  typedef struct packed {
    logic enabled;
    logic [2:0] state;
    logic [5:0] count;
    logic [31:2] address;
    logic way;
    logic line;
    logic store;
    logic reread;
  } cache_control_t;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
  } link_packet_t;

  localparam int LINK_PACKET_WIDTH = 70;
  localparam int LINK_CHECK_WIDTH = 8;

  typedef struct packed {
    logic [1:0] phase;
    logic [4:0] count;
    logic [32:0] remainder;
    logic [31:0] quotient;
    logic [31:0] divisor;
    logic negate_quotient;
    logic negate_remainder;
    logic remainder_result;
  } divider_t;

  localparam logic [1:0] DIVIDER_IDLE = 2'd0;
  localparam logic [1:0] DIVIDER_RUN = 2'd1;
  localparam logic [1:0] DIVIDER_FINISH = 2'd2;
  localparam logic [1:0] DIVIDER_DONE = 2'd3;

  // RV32 major opcodes
  localparam logic [6:0] RV_LOAD = 7'b0000011;
  localparam logic [6:0] RV_MISC_MEM = 7'b0001111;
  localparam logic [6:0] RV_OP_IMM = 7'b0010011;
  localparam logic [6:0] RV_AUIPC = 7'b0010111;
  localparam logic [6:0] RV_STORE = 7'b0100011;
  localparam logic [6:0] RV_OP = 7'b0110011;
  localparam logic [6:0] RV_LUI = 7'b0110111;
  localparam logic [6:0] RV_BRANCH = 7'b1100011;
  localparam logic [6:0] RV_JALR = 7'b1100111;
  localparam logic [6:0] RV_JAL = 7'b1101111;
  localparam logic [6:0] RV_SYSTEM = 7'b1110011;

  // arithmetic and logic operations of the execute stage
  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_SLL = 4'd2;
  localparam logic [3:0] ALU_SLT = 4'd3;
  localparam logic [3:0] ALU_SLTU = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_SRL = 4'd6;
  localparam logic [3:0] ALU_SRA = 4'd7;
  localparam logic [3:0] ALU_OR = 4'd8;
  localparam logic [3:0] ALU_AND = 4'd9;
  localparam logic [3:0] ALU_PASS_B = 4'd10;

  // control and status registers
  localparam logic [11:0] CSR_MSTATUS = 12'h300;
  localparam logic [11:0] CSR_MISA = 12'h301;
  localparam logic [11:0] CSR_MIE = 12'h304;
  localparam logic [11:0] CSR_MTVEC = 12'h305;
  localparam logic [11:0] CSR_MSCRATCH = 12'h340;
  localparam logic [11:0] CSR_MEPC = 12'h341;
  localparam logic [11:0] CSR_MCAUSE = 12'h342;
  localparam logic [11:0] CSR_MTVAL = 12'h343;
  localparam logic [11:0] CSR_MIP = 12'h344;
  localparam logic [11:0] CSR_MCYCLE = 12'hB00;
  localparam logic [11:0] CSR_MINSTRET = 12'hB02;
  localparam logic [11:0] CSR_MCYCLEH = 12'hB80;
  localparam logic [11:0] CSR_MINSTRETH = 12'hB82;
  localparam logic [11:0] CSR_CYCLE = 12'hC00;
  localparam logic [11:0] CSR_INSTRET = 12'hC02;
  localparam logic [11:0] CSR_CYCLEH = 12'hC80;
  localparam logic [11:0] CSR_INSTRETH = 12'hC82;
  localparam logic [11:0] CSR_MHARTID = 12'hF14;

  function automatic logic csr_exists(input logic [11:0] address);
    case (address)
      CSR_MSTATUS, CSR_MISA, CSR_MIE, CSR_MTVEC, CSR_MSCRATCH, CSR_MEPC, CSR_MCAUSE, CSR_MTVAL, CSR_MIP,
      CSR_MCYCLE, CSR_MINSTRET, CSR_MCYCLEH, CSR_MINSTRETH, CSR_CYCLE, CSR_INSTRET, CSR_CYCLEH,
      CSR_INSTRETH, CSR_MHARTID: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // exception and interrupt causes
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED = 4'd4;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_ECALL = 4'd11;
  localparam logic [3:0] CAUSE_SOFTWARE_INTERRUPT = 4'd3;
  localparam logic [3:0] CAUSE_TIMER_INTERRUPT = 4'd7;
  localparam logic [3:0] CAUSE_EXTERNAL_INTERRUPT = 4'd11;

endpackage
