// marks of the parts of a pass
localparam int MARK_TRAP = 1;
localparam int MARK_SCRATCH = 2;
localparam int MARK_DIVIDE = 3;
localparam int MARK_MISS = 4;
localparam int MARK_STORE = 5;

// mcycle is written with this value at the start of each pass
localparam logic [31:0] UPSET_CYCLE_BASE = 32'h4000_0000;

// mark the point that follows
function automatic void part_mark(program_builder b, int mark);
  b.li(T6, (COMMAND_MARK << 16) | mark);
  b.sw(T6, SYNC_COMMAND, SYNC);
endfunction

// fields that stay put for a while after a write: a CSR written and then used by a trap, a CSR written and
// read back, the registers that a division and a load miss hold, and the request pointer moved by a store.
// Each pass waits at the sync word, so the bench times its faults from the release of that read, and then
// writes mcycle, and mie, which nothing else writes, so that its history is taken again in every pass. The
// first pass brings the code into the instruction cache, and each pass loads a line of its own.
function automatic void program_upsets(program_builder b, int core, int passes);
  prologue(b, core);
  b.li(A1, 3);
  b.li(S0, passes);
  b.align(32);
  b.label("pass");
  sync_wait(b);
  b.li(T3, UPSET_CYCLE_BASE);
  b.csrw(CSR_MCYCLE, T3);
  b.csrw(CSR_MIE, ZERO);

  // mtvec written, then a trap through it; one word in, the handler would store T5 as it stood before
  part_mark(b, MARK_TRAP);
  b.la(T0, "upset_trap");
  b.csrw(CSR_MTVEC, T0);
  b.li(T5, 32'h777);
  for (int index = 0; index < 6; index++)
    b.nop();
  b.ecall();
  b.la(T0, "trap");
  b.csrw(CSR_MTVEC, T0);

  // mscratch written with a value of its own in each pass, then read back
  part_mark(b, MARK_SCRATCH);
  b.slli(S1, S0, 8);
  b.addi(S1, S1, 16'h55 + core);
  b.csrw(CSR_MSCRATCH, S1);
  for (int index = 0; index < 8; index++)
    b.nop();
  b.csrr(A0, CSR_MSCRATCH);
  record(b, A0);

  // a division, which holds the instruction behind it in F/D
  part_mark(b, MARK_DIVIDE);
  b.li(T0, 1000);
  b.add(T0, T0, S0);
  b.li(T1, 7);
  b.div(A2, T0, T1);
  record(b, A2);

  // a load that misses, with a store behind it that waits
  part_mark(b, MARK_MISS);
  b.slli(T2, S0, 6);
  b.add(T2, T2, DATA);
  b.lw(A3, 32'h400, T2);
  b.sw(A1, 8, DATA);
  b.add(A4, A3, A3);
  record(b, A4);

  // a store alone on the link, between two reads of mcycle
  part_mark(b, MARK_STORE);
  b.csrr(A5, CSR_MCYCLE);
  b.sw(S0, 32'h40, RESULT);
  for (int index = 0; index < 10; index++)
    b.nop();
  b.csrr(A6, CSR_MCYCLE);
  record(b, A5);
  record(b, A6);

  b.addi(S0, S0, -1);
  b.bne(S0, ZERO, "pass");
  epilogue(b);
  trap_handler(b);
  b.align(32);
  b.label("upset_trap");
  b.csrr(T5, CSR_MCAUSE);
  b.sw(T5, 0, TRAPS);
  b.csrr(T5, CSR_MEPC);
  b.sw(T5, 4, TRAPS);
  b.addi(TRAPS, TRAPS, 8);
  b.addi(T5, T5, 4);
  b.csrw(CSR_MEPC, T5);
  b.mret();
endfunction
