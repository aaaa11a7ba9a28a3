// bursts of stores, uncached reads and cache misses until the bench answers the sync read with a non-zero word
function automatic void program_traffic(program_builder b, int core);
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
  epilogue(b);
  trap_handler(b);
endfunction
