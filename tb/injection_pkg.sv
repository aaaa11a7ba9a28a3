package injection_pkg;

  // protected fields of a core, indices 0 to NUM_FIELDS-1
  localparam int NUM_FIELDS = 34;

  // mscratch: no instruction writes it while a core waits on a read, so its history word stays put
  localparam int HOLDING_FIELD = 17;

  // triplicated registers of a core (copy 9)
  localparam int NUM_CORE_TRIPLES = 13;

  // triplicated registers of the shared unit (copy 10): the common ones through core 0 only, and each core's own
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
