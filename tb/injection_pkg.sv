package injection_pkg;

  // protected fields of a core, indices 0 to NUM_FIELDS-1
  localparam int NUM_FIELDS = 34;

  // mscratch: no instruction writes it while a core waits on a read, so its history word stays put
  localparam int HOLDING_FIELD = 17;

  // fields that the directed runs upset
  localparam int FIELD_FETCH_DECODE = 1;
  localparam int FIELD_DECODE_EXECUTE = 4;
  localparam int FIELD_EXECUTE_MEMORY = 5;
  localparam int FIELD_MEMORY_WRITEBACK = 8;
  localparam int FIELD_MTVEC = 16;
  localparam int FIELD_MSCRATCH = 17;
  localparam int FIELD_ICACHE_READ = 23;
  localparam int FIELD_ICACHE_WRITE = 24;
  localparam int FIELD_ICACHE_CONTROL = 25;
  localparam int FIELD_LINK_WRITE_POINTER = 31;
  localparam int FIELD_LINK_READ_POINTER = 32;

  // fields that hold while a core divides: mstatus, mie, mtvec, mscratch, mepc, mcause, mtval, minstret and
  // the core's link pointers and reservation count
  localparam int HELD_FIELDS[11] = '{14, 15, 16, 17, 18, 19, 20, 22, 31, 32, 33};

  // the same without the request write pointer, whose history the shared unit reads: with two inverted bits
  // it decodes to a pointer that no request reached
  localparam int STOP_FIELDS[10] = '{14, 15, 16, 17, 18, 19, 20, 22, 32, 33};

  // triplicated registers of a core (copy 9)
  localparam int NUM_CORE_TRIPLES = 14;
  localparam int TRIPLE_MCYCLE = 13;

  // triplicated registers of the shared unit (copy 14): the common ones through core 0 only, and each core's own
  localparam int SHARED_COMMON_FIRST = 0;
  localparam int SHARED_COMMON_LAST = 20;
  localparam int SHARED_CORE_FIRST = 32;
  localparam int SHARED_CORE_LAST = 49;
  localparam int SHARED_RESET_REGISTERS = 0;

  function automatic logic [31:0] inject_value(int copy, int field, int delay);
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(copy);
    value[15:8] = 8'(field);
    value[30:16] = 15'(delay);
    return value;
  endfunction

  function automatic int triple_field(int register_index, int copy_index);
    return (register_index << 2) | copy_index;
  endfunction

endpackage
