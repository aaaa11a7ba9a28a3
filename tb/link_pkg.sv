package link_pkg;

  localparam int NUM_CORES = 2;

  // opcodes
  localparam logic [3:0] OP_READ_LINE = 4'h1;
  localparam logic [3:0] OP_READ_WORD = 4'h2;
  localparam logic [3:0] OP_WRITE_WORD = 4'h3;
  localparam logic [3:0] OP_READ_DATA = 4'h4;
  localparam logic [3:0] OP_CONFIG_REPLY = 4'h8;
  localparam logic [3:0] OP_ALARM = 4'h9;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'hC;
  localparam logic [3:0] OP_CONFIG_READ = 4'hD;

  // configuration registers
  localparam logic [7:0] REG_CACHE_ENABLE = 8'h00;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h01;
  localparam logic [7:0] REG_ERROR_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_INJECT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;

  // injection copies
  localparam int COPY_MAIN = 0;
  localparam int COPY_SHADOW = 1;
  localparam int COPY_HISTORY_DATA = 2;
  localparam int COPY_HISTORY_CHECK = 3;
  localparam int COPY_REGFILE = 4;
  localparam int COPY_ICACHE_DATA = 5;
  localparam int COPY_DCACHE_DATA = 6;
  localparam int COPY_ICACHE_TAG = 7;
  localparam int COPY_DCACHE_TAG = 8;
  localparam int COPY_CORE_TRIPLE = 9;
  localparam int COPY_SHADOW_CHECK = 10;
  localparam int COPY_HISTORY_ENABLE_0 = 11;
  localparam int COPY_HISTORY_ENABLE_1 = 12;
  localparam int COPY_SHADOW_LATE = 13;
  localparam int COPY_SHARED_TRIPLE = 14;

  // address map of the test programs
  localparam logic [31:0] BOOT_BASE = 32'h0000_0000;
  localparam logic [31:0] CODE_BASE = 32'h0001_0000;
  localparam logic [31:0] CODE_STRIDE = 32'h0001_0000;
  localparam logic [31:0] DATA_BASE = 32'h0004_0000;
  localparam logic [31:0] DATA_STRIDE = 32'h0001_0000;
  localparam logic [31:0] RESULT_BASE = 32'h8000_0000;
  localparam logic [31:0] RESULT_STRIDE = 32'h0001_0000;
  localparam logic [31:0] UNCACHED_CODE_BASE = 32'h8010_0000;
  localparam logic [31:0] UNCACHED_CODE_STRIDE = 32'h0001_0000;
  localparam logic [31:0] SYNC_BASE = 32'hF000_0000;
  localparam logic [31:0] SYNC_STRIDE = 32'h0000_0100;

  // sync words of one core, offsets from its sync base
  localparam logic [31:0] SYNC_WAIT = 32'h00;
  localparam logic [31:0] SYNC_COMMAND = 32'h04;
  localparam logic [31:0] SYNC_DONE = 32'h08;

  typedef struct {
    logic [3:0] opcode;
    int core;
    int beats;
    logic [7:0] register_index;
    logic [31:0] address;
    logic [63:0] header;
    logic [63:0] data[$];
    longint header_cycle;
    longint last_cycle;
  } packet_t;

  typedef struct {
    longint cycle;
    int core;
    logic [3:0] opcode;
    int beat;
  } beat_record_t;

  typedef struct {
    packet_t request;
    logic [31:0] words[$];
    longint cycle;
  } read_result_t;

  function automatic int data_beats_of(logic [3:0] opcode);
    case (opcode)
      OP_WRITE_WORD,
      OP_CONFIG_REPLY,
      OP_ALARM,
      OP_CONFIG_WRITE: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] make_header(logic [3:0] opcode, int core, int beats,
                                               logic [7:0] register_index, logic [31:0] address);
    logic [63:0] header;
    header = '0;
    header[63:60] = opcode;
    header[59:58] = 2'(core);
    header[57:55] = 3'(beats);
    header[47:40] = register_index;
    header[31:0] = address;
    return header;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ_LINE: return "READ_LINE";
      OP_READ_WORD: return "READ_WORD";
      OP_WRITE_WORD: return "WRITE_WORD";
      OP_READ_DATA: return "READ_DATA";
      OP_CONFIG_REPLY: return "CONFIG_REPLY";
      OP_ALARM: return "ALARM";
      OP_CONFIG_WRITE: return "CONFIG_WRITE";
      OP_CONFIG_READ: return "CONFIG_READ";
      default: return $sformatf("opcode_%h", opcode);
    endcase
  endfunction

  function automatic logic [31:0] sync_address(int core, logic [31:0] offset);
    return SYNC_BASE + SYNC_STRIDE * core + offset;
  endfunction

  function automatic bit is_sync(logic [31:0] address);
    return address[31:12] == SYNC_BASE[31:12];
  endfunction

  function automatic bit is_instruction_side(logic [31:0] address);
    if (address < DATA_BASE)
      return 1;
    if (address[31:20] == UNCACHED_CODE_BASE[31:20])
      return 1;
    return 0;
  endfunction

  // contents of a word that no test wrote
  function automatic logic [31:0] fill_word(logic [31:0] address);
    logic [31:0] value;
    value = {address[31:2], 2'b00} ^ 32'h5A3C_96E1;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
