// the handler records the trap, lowers the pin it was taken for and leaves the wait loop after S1 interrupts
function automatic void interrupt_handler(program_builder b);
  b.align(32);
  b.label("interrupt");
  b.csrr(T5, CSR_MCAUSE);
  b.sw(T5, 0, TRAPS);
  b.csrr(T5, CSR_MEPC);
  b.sw(T5, 4, TRAPS);
  b.csrr(T5, CSR_MIP);
  b.sw(T5, 8, TRAPS);
  b.csrr(T5, CSR_MSTATUS);
  b.sw(T5, 12, TRAPS);
  b.addi(TRAPS, TRAPS, 16);
  b.csrr(T5, CSR_MCAUSE);
  b.andi(T5, T5, 15);
  b.li(T3, IRQ_EXTERNAL);
  b.li(T4, 11);
  b.beq(T5, T4, "interrupt_clear");
  b.li(T3, IRQ_SOFTWARE);
  b.li(T4, 3);
  b.beq(T5, T4, "interrupt_clear");
  b.li(T3, IRQ_TIMER);
  b.label("interrupt_clear");
  b.li(T6, COMMAND_IRQ_CLEAR << 16);
  b.or_(T6, T6, T3);
  b.sw(T6, SYNC_COMMAND, SYNC);
  sync_wait(b);
  b.addi(S0, S0, 1);
  b.bne(S0, S1, "interrupt_return");
  b.csrr(T5, CSR_MEPC);
  b.addi(T5, T5, 4);
  b.csrw(CSR_MEPC, T5);
  b.label("interrupt_return");
  b.mret();
endfunction

function automatic void program_interrupts(program_builder b, int core);
  prologue(b, core);
  clear_registers(b);
  b.la(T0, "interrupt");
  b.csrw(CSR_MTVEC, T0);
  b.li(S0, 0);

  // priority: all three raised together are taken external, software, timer
  b.li(T0, 32'h888);
  b.csrw(CSR_MIE, T0);
  b.li(S1, 3);
  b.csrrsi(ZERO, CSR_MSTATUS, 8);
  command(b, COMMAND_IRQ_SET, IRQ_EXTERNAL | IRQ_SOFTWARE | IRQ_TIMER);
  b.halt();
  record(b, S0);

  // masking: only the timer is enabled, the other two stay pending
  b.li(T0, 32'h80);
  b.csrw(CSR_MIE, T0);
  command(b, COMMAND_IRQ_SET, IRQ_EXTERNAL | IRQ_SOFTWARE);
  sync_wait(b);
  b.csrr(A0, CSR_MIP);
  record(b, A0);
  b.addi(S1, S0, 1);
  command(b, COMMAND_IRQ_SET, IRQ_TIMER);
  b.halt();
  record(b, S0);
  command(b, COMMAND_IRQ_CLEAR, IRQ_EXTERNAL | IRQ_SOFTWARE);
  sync_wait(b);
  b.csrr(A0, CSR_MIP);
  record(b, A0);

  // global enable: pending with mstatus.MIE clear, taken once it is set
  b.csrrci(ZERO, CSR_MSTATUS, 8);
  b.li(T0, 32'h888);
  b.csrw(CSR_MIE, T0);
  command(b, COMMAND_IRQ_SET, IRQ_SOFTWARE);
  sync_wait(b);
  b.csrr(A0, CSR_MIP);
  record(b, A0);
  b.addi(S1, S0, 1);
  b.csrrsi(ZERO, CSR_MSTATUS, 8);
  b.halt();
  record(b, S0);

  // each source alone
  b.addi(S1, S0, 1);
  command(b, COMMAND_IRQ_SET, IRQ_EXTERNAL);
  b.halt();
  b.addi(S1, S0, 1);
  command(b, COMMAND_IRQ_SET, IRQ_TIMER);
  b.halt();
  record(b, S0);
  b.csrrci(ZERO, CSR_MSTATUS, 8);
  b.csrr(A0, CSR_MSTATUS);
  record(b, A0);
  epilogue(b);
  trap_handler(b);
  interrupt_handler(b);
endfunction
