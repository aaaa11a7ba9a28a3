// three lines of one data cache set, so that a refill replaces one of two valid lines
function automatic void replacement(program_builder b, int core);
  logic [31:0] line;
  line = data_base(core) + 32'h1000 + 3 * 32;
  b.li(S0, line);
  b.li(S1, line + 2048);
  b.li(S2, line + 4096);
  b.lw(A0, 0, S0);
  record(b, A0);
  b.lw(A0, 4, S1);
  record(b, A0);
  b.lw(A0, 8, S0);
  record(b, A0);
  b.lw(A0, 12, S2);
  record(b, A0);
  b.lw(A0, 16, S0);
  record(b, A0);
  b.lw(A0, 20, S1);
  record(b, A0);
  b.lw(A0, 24, S2);
  record(b, A0);
endfunction

// a store and then a load of the same word, with 0 to 3 instructions between
function automatic void store_then_load(program_builder b, int core);
  b.li(S3, data_base(core) + 32'h1800);
  b.lw(A0, 0, S3);
  for (int gap = 0; gap < 4; gap++) begin
    for (int kind = 0; kind < 3; kind++) begin
      int offset;
      offset = 4 * (gap * 3 + kind) % 32;
      b.li(A1, 32'h3C00_0000 + gap * 32'h100 + kind * 32'h11);
      case (kind)
        0: b.sw(A1, offset, S3);
        1: b.sh(A1, offset + 2, S3);
        default: b.sb(A1, offset + 1, S3);
      endcase
      for (int filler = 0; filler < gap; filler++)
        b.addi(T0, T0, 1);
      b.lw(A2, offset, S3);
      record(b, A2);
    end
  end
  b.li(S4, data_base(core) + 32'h1C00);
  b.li(A1, 32'h600D_CAFE);
  b.sw(A1, 0, S4);
  b.lw(A2, 0, S4);
  record(b, A2);
  b.sh(A1, 6, S4);
  b.lw(A2, 4, S4);
  record(b, A2);
endfunction

// a store that misses, and so allocates no line, then a load of the same word with 0 to 3 instructions
// between; the load misses too and reads the word that the store wrote to memory
function automatic void store_miss_then_load(program_builder b, int core);
  b.li(S3, data_base(core) + 32'h2800);
  for (int gap = 0; gap < 4; gap++) begin
    for (int kind = 0; kind < 3; kind++) begin
      int offset;
      offset = 32 * (gap * 3 + kind) + 4 * kind;
      b.li(A1, 32'h5E00_0000 + gap * 32'h100 + kind * 32'h11);
      case (kind)
        0: b.sw(A1, offset, S3);
        1: b.sh(A1, offset + 2, S3);
        default: b.sb(A1, offset + 1, S3);
      endcase
      for (int filler = 0; filler < gap; filler++)
        b.addi(T0, T0, 1);
      b.lw(A2, offset, S3);
      record(b, A2);
    end
  end
endfunction

// a load misses in a set while the next store has already read that set and seen the line that the refill
// replaces
function automatic void refill_set(program_builder b, int core, int set, int gap, int size);
  logic [31:0] line;
  line = data_base(core) + 32'h2000 + set * 32;
  b.li(S0, line);
  b.li(S1, line + 2048);
  b.li(S2, line + 4096);
  b.li(A1, 32'hB0B0_0000 + set);
  b.lw(A0, 0, S0);
  b.lw(A0, 0, S1);
  b.lw(A0, 4, S2);
  for (int filler = 0; filler < gap; filler++)
    b.addi(T0, T0, 1);
  case (size)
    0: b.sw(A1, 8, S0);
    1: b.sh(A1, 10, S0);
    default: b.sb(A1, 9, S0);
  endcase
  b.lw(A2, 8, S0);
  b.lw(A3, 8, S2);
  record(b, A0);
  record(b, A2);
  record(b, A3);
endfunction

// a function that is patched while it sits in the instruction cache
function automatic void self_modifying(program_builder b);
  b.call("patched");
  record(b, A0);
  b.li(T0, encode_addi(A0, ZERO, 2));
  b.la(T1, "patched");
  b.sw(T0, 0, T1);
  b.fence_i();
  b.call("patched");
  record(b, A0);
  b.li(T0, encode_addi(A0, A0, 40));
  b.la(T1, "patched");
  b.sw(T0, 4, T1);
  b.fence_i();
  b.call("patched");
  record(b, A0);
endfunction

// a store that rewrites the instruction directly after a FENCE.I, in the same cached line; the second call
// finds the line cached with the word that the first call wrote
function automatic void fence_i_next(program_builder b);
  for (int pass = 0; pass < 2; pass++) begin
    b.li(T0, encode_addi(A0, ZERO, 2 + pass));
    b.la(T1, "fence_next_rewritten");
    b.call("fence_next");
    record(b, A0);
  end
endfunction

// stores made while the data cache is disabled are seen after it is enabled again
function automatic void enable_change(program_builder b, int core);
  b.li(S5, data_base(core) + 32'h3000);
  b.lw(A0, 0, S5);
  record(b, A0);
  command(b, COMMAND_CACHE_ENABLE, 1);
  sync_wait(b);
  spin(b, 100, "spin_disable");
  b.li(A1, 32'hCAFE_F00D);
  b.sw(A1, 0, S5);
  b.lw(A2, 4, S5);
  record(b, A2);
  b.lw(A2, 0, S5);
  record(b, A2);
  command(b, COMMAND_CACHE_ENABLE, 3);
  sync_wait(b);
  spin(b, 100, "spin_enable");
  b.lw(A3, 0, S5);
  record(b, A3);
  b.lw(A3, 8, S5);
  record(b, A3);
  command(b, COMMAND_CACHE_ENABLE, 2);
  sync_wait(b);
  spin(b, 8, "spin_uncached_fetch");
  b.li(A0, 5);
  b.addi(A0, A0, 9);
  record(b, A0);
  command(b, COMMAND_CACHE_ENABLE, 3);
  sync_wait(b);
  spin(b, 100, "spin_fetch_enable");
endfunction

// the instruction cache is enabled while the words behind the enable's wait stand in F and D; they come
// from a line that stayed valid while the cache was disabled, and a store changed one of them meanwhile
function automatic void enable_next(program_builder b);
  b.call("enable_site");
  record(b, A0);
  command(b, COMMAND_CACHE_ENABLE, 2);
  sync_wait(b);
  b.li(T0, encode_addi(A0, ZERO, 2));
  b.la(T1, "enable_site_rewritten");
  b.sw(T0, 0, T1);
  b.call("enable_site");
  record(b, A0);
endfunction

function automatic void program_caches(program_builder b, int core);
  prologue(b, core);
  clear_registers(b);
  replacement(b, core);
  store_then_load(b, core);
  store_miss_then_load(b, core);
  for (int gap = 0; gap < 2; gap++)
    for (int size = 0; size < 3; size++)
      refill_set(b, core, 5 + 3 * gap + size, gap, size);
  b.li(T0, uncached_code_base(core));
  b.jalr(RA, T0, 0);
  record(b, A0);
  self_modifying(b);
  fence_i_next(b);
  enable_change(b, core);
  enable_next(b);
  epilogue(b);
  trap_handler(b);
  b.align(32);
  b.label("patched");
  b.addi(A0, ZERO, 1);
  b.ret();
  b.nop();
  b.ret();
  b.align(32);
  b.label("fence_next");
  b.sw(T0, 0, T1);
  b.fence_i();
  b.label("fence_next_rewritten");
  b.addi(A0, ZERO, 1);
  b.ret();
  b.align(32);
  b.label("enable_site");
  command(b, COMMAND_CACHE_ENABLE, 3);
  sync_wait(b);
  b.label("enable_site_rewritten");
  b.addi(A0, ZERO, 1);
  b.ret();
  b.org(uncached_code_base(core));
  b.li(A0, 77);
  b.addi(A0, A0, 1);
  b.ret();
endfunction
