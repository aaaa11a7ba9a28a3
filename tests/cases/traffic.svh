// bursts of stores, uncached reads and cache misses until the bench answers the sync read with a non-zero word;
// with final bursts, twice a held sync read and then a run of stores that fills the core's request slots
function automatic void program_traffic(program_builder b, int core, bit final_burst = 0);
  prologue(b, core);
  clear_registers(b);
  b.li(S0, result_base(core) + 32'h2000);
  b.li(S1, 0);
  b.li(T5, 32'h3FFF);
  b.li(S3, 0);
  b.align(32);
  b.label("loop");
  b.li(RESULT, result_base(core));
  for (int index = 0; index < 12; index++) begin
    b.addi(A0, S3, index);
    b.sw(A0, 4 * index, RESULT);
  end
  b.lw(A1, 4 * (core + 1), S0);
  b.add(S3, S3, A1);
  b.sw(S3, 64, S0);
  b.lw(A2, 64, S0);
  b.addi(S1, S1, 544);
  b.and_(S1, S1, T5);
  b.add(T3, S1, DATA);
  b.lw(T4, 0, T3);
  b.add(S3, S3, T4);
  b.sh(S3, 6, T3);
  b.lh(A3, 6, T3);
  b.add(S3, S3, A3);
  b.lbu(A4, 1, S0);
  b.add(S3, S3, A4);
  record(b, S3);
  sync_wait(b);
  b.beq(T6, ZERO, "loop");
  // the first run of stores brings their code into the instruction cache
  if (final_burst) begin
    b.li(S4, 0);
    b.label("burst");
    b.beq(S4, ZERO, "burst_stores");
    command(b, COMMAND_HOLD, 0);
    sync_wait(b);
    b.label("burst_stores");
    b.li(RESULT, result_base(core) + 32'h3000);
    b.li(T0, 6);
    b.align(32);
    b.label("burst_loop");
    for (int index = 0; index < 4; index++)
      b.sw(T0, 4 * index, RESULT);
    b.addi(RESULT, RESULT, 16);
    b.addi(T0, T0, -1);
    b.bne(T0, ZERO, "burst_loop");
    b.addi(S4, S4, 1);
    b.li(T1, 3);
    b.bne(S4, T1, "burst");
  end
  epilogue(b);
  trap_handler(b);
endfunction
