// one pass of a loop that keeps every stage busy: dependent arithmetic, a multiply, a divide, loads that
// hit, uncached stores of results and of mcycle, which a rollback restores
function automatic void steady_body(program_builder b, int unsigned seed);
  b.add(A2, A2, A1);
  b.xor_(A3, A2, A0);
  b.slli(A4, A3, 3);
  b.mul(A5, A4, A2);
  b.lw(A6, 0, DATA);
  b.sub(A7, A5, A3);
  b.add(A6, A6, A7);
  b.div(S2, A6, A1);
  b.or_(S3, S2, A2);
  b.lw(S4, 36, DATA);
  b.add(S4, S4, S3);
  b.srai(S5, S4, 2);
  b.sltu(S6, S5, A2);
  b.csrr(S7, CSR_MCYCLE);
  record(b, S7);
  b.andi(T3, S5, 255);
  b.add(A1, A1, T3);
  b.addi(A1, A1, 7);
  b.lw(T4, 68, DATA);
  b.xor_(A0, A0, T4);
  record(b, S5);
  b.csrr(T4, CSR_MINSTRET);
  record(b, T4);
endfunction

// core 1 waits at its sync word until the bench lets it go, so that the two cores' faults do not meet
function automatic void program_rollback(program_builder b, int core, int iterations);
  prologue(b, core);
  clear_registers(b);
  b.li(A1, 3);
  if (core == 1)
    sync_wait(b);
  b.li(S0, iterations + 1);
  b.align(32);
  b.label("loop");
  steady_body(b, 0);
  b.addi(S0, S0, -1);
  b.li(T6, iterations);
  b.bne(S0, T6, "unmarked");
  command(b, COMMAND_MARK, 1);
  b.label("unmarked");
  b.bne(S0, ZERO, "loop");
  command(b, COMMAND_MARK, 2);
  epilogue(b);
  trap_handler(b);
endfunction

// a miss, a store, a divide, a long wait and an uncached read, each a place for one fault
function automatic void program_events(program_builder b, int core);
  prologue(b, core);
  clear_registers(b);
  if (core == 1) begin
    sync_wait(b);
    epilogue(b);
    trap_handler(b);
    return;
  end
  b.li(S2, result_base(core) + 32'h100);
  b.lw(A0, 0, DATA);
  b.add(A1, A0, A0);
  record(b, A1);
  b.li(T0, 1000);
  b.li(T1, 7);
  record(b, T0);
  b.div(A2, T0, T1);
  record(b, A2);
  sync_wait(b);
  b.lw(A3, 0, S2);
  record(b, A3);
  b.li(T2, 5);
  b.mul(A4, T2, T2);
  b.add(A5, A4, A4);
  record(b, A5);
  epilogue(b);
  trap_handler(b);
endfunction

// a function that fills one instruction cache line
function automatic void cold_function(program_builder b, string name, int seed);
  b.align(32);
  b.label(name);
  b.addi(A0, ZERO, seed);
  for (int index = 1; index < 7; index++)
    b.addi(A0, A0, seed + index);
  b.ret();
  b.align(32);
  for (int index = 0; index < 8; index++)
    b.nop();
endfunction

// each part asks for an injection plan, waits until it has fired, then reads what the fault hit
function automatic void program_secded(program_builder b, int core);
  prologue(b, core);
  clear_registers(b);
  b.li(S0, 32'h5A5A_0001 + core);
  b.csrw(CSR_MSCRATCH, S0);

  // register file
  b.li(T0, 32'h1234_5670);
  b.li(T2, 32'h0BAD_0000);
  command(b, COMMAND_INJECT, 0);
  sync_wait(b);
  record(b, T0);
  record(b, T0);
  b.li(T2, 32'h600D);
  record(b, T2);

  // every register, eight at a time; x31 takes the word of the waiting sync read before anything reads it
  for (int batch = 0; batch < 4; batch++) begin
    command(b, COMMAND_INJECT, 1 + batch);
    sync_wait(b);
    for (int register = 8 * batch + 1; register <= 8 * batch + 8 && register < 32; register++)
      record(b, register);
  end

  // a word of the data cache; the load that misses takes its word from the response, so the line is read
  // twice to read every word from the macro
  command(b, COMMAND_INJECT, 5);
  sync_wait(b);
  b.li(S2, data_base(core) + 32'h400);
  for (int pass = 0; pass < 2; pass++)
    for (int word = 0; word < 8; word++) begin
      b.lw(A0, 4 * word, S2);
      record(b, A0);
    end

  // a tag of the data cache
  command(b, COMMAND_INJECT, 6);
  sync_wait(b);
  b.li(S3, data_base(core) + 32'h800);
  b.lw(A0, 0, S3);
  record(b, A0);
  b.lw(A0, 4, S3);
  record(b, A0);
  b.lw(A0, 8, S3);
  record(b, A0);

  // a word and a tag of the instruction cache; the wait and the call share a line that is already cached
  b.align(32);
  command(b, COMMAND_INJECT, 7);
  sync_wait(b);
  b.call("cold_one");
  b.nop();
  b.nop();
  record(b, A0);
  b.call("cold_one");
  record(b, A0);
  b.align(32);
  command(b, COMMAND_INJECT, 8);
  sync_wait(b);
  b.call("cold_two");
  b.nop();
  b.nop();
  record(b, A0);
  b.call("cold_two");
  record(b, A0);

  // a tag fault armed ahead of an invalidation lands in the sweep's first entry, both ways of set 0; after a
  // refill elsewhere the first miss in that set finds it, and a second miss there finds nothing more. The
  // first pass arms nothing and brings the code into the cache, so that no refill comes before the sweep.
  b.li(S5, 0);
  b.align(32);
  b.label("sweep_pass");
  b.li(T6, (COMMAND_INJECT << 16) | 9);
  b.add(T6, T6, S5);
  b.sw(T6, SYNC_COMMAND, SYNC);
  sync_wait(b);
  b.fence_i();
  b.call("set_three");
  b.call("set_zero_one");
  b.call("set_zero_two");
  b.addi(S5, S5, 1);
  b.li(T5, 2);
  b.bne(S5, T5, "sweep_pass");
  record(b, A0);

  // history copies: one bit alone, then with a rollback, then two bits and a rollback
  command(b, COMMAND_INJECT, 11);
  sync_wait(b);
  b.csrr(A0, CSR_MSCRATCH);
  record(b, A0);
  b.csrw(CSR_MSCRATCH, S0);
  // a rollback corrects the main copy; the history word keeps its fault until the field is written again
  command(b, COMMAND_INJECT, 12);
  sync_wait(b);
  b.csrr(A0, CSR_MSCRATCH);
  record(b, A0);
  b.csrw(CSR_MSCRATCH, S0);
  command(b, COMMAND_INJECT, 13);
  sync_wait(b);
  b.csrr(A0, CSR_MSCRATCH);
  record(b, A0);
  b.csrw(CSR_MSCRATCH, S0);
  command(b, COMMAND_INJECT, 14);
  sync_wait(b);
  b.csrr(A0, CSR_MSCRATCH);
  record(b, A0);
  epilogue(b);
  trap_handler(b);
  cold_function(b, "cold_one", 16);
  cold_function(b, "cold_two", 32);
  b.org(code_base(core) + 32'h4000);
  b.label("set_zero_one");
  b.addi(A0, ZERO, 5);
  b.ret();
  b.org(code_base(core) + 32'h4060);
  b.label("set_three");
  b.addi(A0, ZERO, 3);
  b.ret();
  b.org(code_base(core) + 32'h4800);
  b.label("set_zero_two");
  b.addi(A0, A0, 7);
  b.ret();
endfunction

// two cold lines of one instruction cache set, the first filled into way 0 and the second into way 1, then
// both called again from the cache. Each call misses at the first word of its line, which the refetch reads
// once the line is in.
localparam logic [31:0] REFILL_WAY0_OFFSET = 32'h400;
localparam logic [31:0] REFILL_WAY1_OFFSET = 32'hC00;

function automatic void program_refills(program_builder b, int core);
  prologue(b, core);
  clear_registers(b);
  if (core == 1) begin
    sync_wait(b);
    epilogue(b);
    trap_handler(b);
    return;
  end
  for (int pass = 0; pass < 2; pass++) begin
    b.call("refill_way0");
    record(b, A0);
    b.call("refill_way1");
    record(b, A0);
  end
  epilogue(b);
  trap_handler(b);
  if (b.pc > code_base(core) + REFILL_WAY0_OFFSET) begin
    $display("assembler: the code of core %0d runs into the refill lines", core);
    b.errors++;
  end
  b.org(code_base(core) + REFILL_WAY0_OFFSET);
  cold_function(b, "refill_way0", 48);
  b.org(code_base(core) + REFILL_WAY1_OFFSET);
  cold_function(b, "refill_way1", 96);
endfunction

// both cores loop with misses, stores and divides; used where no fault may change the timing
function automatic void program_steady(program_builder b, int core, int iterations);
  prologue(b, core);
  clear_registers(b);
  b.li(A1, 3);
  b.li(S0, iterations);
  b.li(S1, 0);
  b.li(T5, 32'h3FFF);
  b.align(32);
  b.label("loop");
  steady_body(b, 0);
  b.addi(S1, S1, 544);
  b.and_(S1, S1, T5);
  b.add(T3, S1, DATA);
  b.lw(T4, 128, T3);
  record(b, T4);
  b.addi(S0, S0, -1);
  b.bne(S0, ZERO, "loop");
  epilogue(b);
  trap_handler(b);
endfunction
