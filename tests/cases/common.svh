// registers that every program keeps: sync base, result pointer, data base, trap record pointer
localparam int SYNC = S11;
localparam int RESULT = S10;
localparam int DATA = S9;
localparam int TRAPS = S8;

// commands that a program writes to its sync word
localparam int COMMAND_IRQ_SET = 1;
localparam int COMMAND_IRQ_CLEAR = 2;
localparam int COMMAND_CACHE_ENABLE = 3;
localparam int COMMAND_INJECT = 4;
localparam int COMMAND_MARK = 5;
localparam int COMMAND_HOLD = 6;

localparam int IRQ_SOFTWARE = 1;
localparam int IRQ_TIMER = 2;
localparam int IRQ_EXTERNAL = 4;

// both cores start at the boot line and jump to their own code
function automatic void boot(program_builder b);
  b.org(BOOT_BASE);
  b.csrr(T0, CSR_MHARTID);
  b.slli(T0, T0, 16);
  b.lui(T1, CODE_BASE);
  b.add(T1, T1, T0);
  b.jr(T1);
endfunction

function automatic logic [31:0] code_base(int core);
  return CODE_BASE + CODE_STRIDE * core;
endfunction

function automatic logic [31:0] data_base(int core);
  return DATA_BASE + DATA_STRIDE * core;
endfunction

function automatic logic [31:0] result_base(int core);
  return RESULT_BASE + RESULT_STRIDE * core;
endfunction

function automatic logic [31:0] uncached_code_base(int core);
  return UNCACHED_CODE_BASE + UNCACHED_CODE_STRIDE * core;
endfunction

function automatic void prologue(program_builder b, int core);
  b.org(code_base(core));
  b.li(SYNC, sync_address(core, 0));
  b.li(RESULT, result_base(core));
  b.li(DATA, data_base(core));
  b.li(TRAPS, result_base(core) + 32'h8000);
  b.la(T0, "trap");
  b.csrw(CSR_MTVEC, T0);
endfunction

// store a register to the next result word
function automatic void record(program_builder b, int register);
  b.sw(register, 0, RESULT);
  b.addi(RESULT, RESULT, 4);
endfunction

// the use of the word holds every later instruction until the read is complete, so that a later CSR read
// sees what the bench changed during the wait
function automatic void sync_wait(program_builder b);
  b.lw(T6, SYNC_WAIT, SYNC);
  b.add(T6, T6, ZERO);
endfunction

function automatic void command(program_builder b, int code, int argument);
  b.li(T6, (code << 16) | argument);
  b.sw(T6, SYNC_COMMAND, SYNC);
endfunction

// a wait without data accesses, for a cache invalidation to finish
function automatic void spin(program_builder b, int iterations, string name);
  b.li(T6, iterations);
  b.label(name);
  b.addi(T6, T6, -1);
  b.bne(T6, ZERO, name);
endfunction

function automatic void epilogue(program_builder b);
  b.sw(ZERO, SYNC_DONE, SYNC);
  b.halt();
endfunction

// record cause, return address and value, and continue after the trapping instruction
function automatic void trap_handler(program_builder b);
  b.align(32);
  b.label("trap");
  b.csrr(T5, CSR_MCAUSE);
  b.sw(T5, 0, TRAPS);
  b.csrr(T5, CSR_MEPC);
  b.sw(T5, 4, TRAPS);
  b.csrr(T5, CSR_MTVAL);
  b.sw(T5, 8, TRAPS);
  b.csrr(T5, CSR_MSTATUS);
  b.sw(T5, 12, TRAPS);
  b.addi(TRAPS, TRAPS, 16);
  b.csrr(T5, CSR_MEPC);
  b.addi(T5, T5, 4);
  b.csrw(CSR_MEPC, T5);
  b.mret();
endfunction

// fill the registers that a program uses with known values
function automatic void clear_registers(program_builder b);
  for (int register = 1; register < 32; register++)
    if (register != SYNC && register != RESULT && register != DATA && register != TRAPS)
      b.li(register, 32'h1000_0000 + register * 32'h0101);
endfunction

// a small xorshift generator for programs built at run time
function automatic int unsigned next_random(ref int unsigned state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
endfunction

function automatic int random_below(ref int unsigned state, input int limit);
  return int'(next_random(state) % limit);
endfunction
