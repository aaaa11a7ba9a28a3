localparam logic [31:0] EDGE_VALUES[8] = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF,
                                          32'hFFFF_FFFE, 32'h0000_0002, 32'h8000_0001};

// random operations whose sources were written 1 to 5 instructions before, so that every bypass and
// the register-file write-through are used; loads feed later instructions at the same distances
function automatic void dependent_block(program_builder b, int unsigned seed, int length);
  int unsigned state;
  state = seed;
  for (int index = 0; index < length; index++) begin
    int rd;
    int rs1;
    int rs2;
    rd = BODY_REGISTERS[index % 20];
    rs1 = BODY_REGISTERS[(index + 20 - 1 - random_below(state, 5)) % 20];
    rs2 = BODY_REGISTERS[(index + 20 - 1 - random_below(state, 5)) % 20];
    if (index % 29 == 28)
      rd = ZERO;
    if (index % 23 == 0) begin
      b.li(rd, EDGE_VALUES[random_below(state, 8)]);
      continue;
    end
    case (random_below(state, 34))
      0: b.add(rd, rs1, rs2);
      1: b.sub(rd, rs1, rs2);
      2: b.sll(rd, rs1, rs2);
      3: b.slt(rd, rs1, rs2);
      4: b.sltu(rd, rs1, rs2);
      5: b.xor_(rd, rs1, rs2);
      6: b.srl(rd, rs1, rs2);
      7: b.sra(rd, rs1, rs2);
      8: b.or_(rd, rs1, rs2);
      9: b.and_(rd, rs1, rs2);
      10: b.addi(rd, rs1, random_below(state, 4096) - 2048);
      11: b.slti(rd, rs1, random_below(state, 4096) - 2048);
      12: b.sltiu(rd, rs1, random_below(state, 4096) - 2048);
      13: b.xori(rd, rs1, random_below(state, 4096) - 2048);
      14: b.ori(rd, rs1, random_below(state, 4096) - 2048);
      15: b.andi(rd, rs1, random_below(state, 4096) - 2048);
      16: b.slli(rd, rs1, random_below(state, 32));
      17: b.srli(rd, rs1, random_below(state, 32));
      18: b.srai(rd, rs1, random_below(state, 32));
      19: b.lui(rd, next_random(state));
      20: b.auipc(rd, next_random(state));
      21: b.mul(rd, rs1, rs2);
      22: b.mulh(rd, rs1, rs2);
      23: b.mulhsu(rd, rs1, rs2);
      24: b.mulhu(rd, rs1, rs2);
      25: b.div(rd, rs1, rs2);
      26: b.divu(rd, rs1, rs2);
      27: b.rem(rd, rs1, rs2);
      28: b.remu(rd, rs1, rs2);
      29: b.lw(rd, 4 * random_below(state, 64), DATA);
      30: b.lh(rd, 2 * random_below(state, 128), DATA);
      31: b.lhu(rd, 2 * random_below(state, 128), DATA);
      32: b.lb(rd, random_below(state, 256), DATA);
      default: b.lbu(rd, random_below(state, 256), DATA);
    endcase
    if (index % 3 == 2)
      record(b, rd);
  end
  for (int index = 0; index < 20; index++)
    record(b, BODY_REGISTERS[index]);
endfunction

// every load and store size at every offset, in a cached line (miss, then hit) and in uncached memory
function automatic void sizes(program_builder b, int base, string name);
  b.li(A0, 32'h8899_AABB);
  b.li(A1, 32'h1122_3344);
  b.sw(A0, 0, base);
  for (int offset = 0; offset < 4; offset++) begin
    b.addi(A1, A1, 32'h111);
    b.sb(A1, 4 + offset, base);
  end
  b.sh(A0, 8, base);
  b.sh(A1, 10, base);
  b.sw(A1, 12, base);
  for (int pass = 0; pass < 2; pass++) begin
    for (int offset = 0; offset < 16; offset++) begin
      b.lb(A2, offset, base);
      record(b, A2);
      b.lbu(A2, offset, base);
      record(b, A2);
    end
    for (int offset = 0; offset < 16; offset += 2) begin
      b.lh(A2, offset, base);
      record(b, A2);
      b.lhu(A2, offset, base);
      record(b, A2);
    end
    for (int offset = 0; offset < 16; offset += 4) begin
      b.lw(A2, offset, base);
      record(b, A2);
    end
    b.li(A1, 32'h5A5A_0F0F + pass);
    b.sb(A1, 1, base);
    b.sh(A1, 6, base);
    b.sb(A1, 15, base);
  end
endfunction

// loads of every size, cached and uncached, used by the next 1 to 3 instructions
function automatic void load_use(program_builder b, int base);
  for (int distance = 1; distance <= 3; distance++) begin
    b.lw(A2, 4 * distance, base);
    for (int filler = 1; filler < distance; filler++)
      b.addi(A3, A3, 1);
    b.add(A4, A2, A2);
    record(b, A4);
    b.lhu(A2, 2 * distance, base);
    for (int filler = 1; filler < distance; filler++)
      b.addi(A3, A3, 1);
    b.xor_(A4, A2, A3);
    record(b, A4);
    b.lb(A2, distance, base);
    for (int filler = 1; filler < distance; filler++)
      b.addi(A3, A3, 1);
    b.sub(A4, A3, A2);
    record(b, A4);
    b.lw(A2, 4 * distance, base);
    for (int filler = 1; filler < distance; filler++)
      b.addi(A3, A3, 1);
    b.lw(A4, 0, A2);
    record(b, A4);
  end
endfunction

function automatic void branches(program_builder b);
  logic [31:0] pairs[6][2];
  string kinds[6];
  pairs = '{'{32'd1, 32'd1}, '{32'd1, 32'd2}, '{32'd2, 32'd1}, '{32'hFFFF_FFFF, 32'd1},
            '{32'd1, 32'hFFFF_FFFF}, '{32'h8000_0000, 32'h7FFF_FFFF}};
  kinds = '{"beq", "bne", "blt", "bge", "bltu", "bgeu"};
  for (int pair = 0; pair < 6; pair++) begin
    b.li(T0, pairs[pair][0]);
    b.li(T1, pairs[pair][1]);
    for (int kind = 0; kind < 6; kind++) begin
      string name;
      name = $sformatf("branch_%0d_%0d", pair, kind);
      b.li(T2, 0);
      case (kind)
        0: b.beq(T0, T1, name);
        1: b.bne(T0, T1, name);
        2: b.blt(T0, T1, name);
        3: b.bge(T0, T1, name);
        4: b.bltu(T0, T1, name);
        default: b.bgeu(T0, T1, name);
      endcase
      b.ori(T2, T2, 1);
      b.label(name);
      record(b, T2);
    end
  end
  b.li(T0, 5);
  b.li(T1, 0);
  b.label("backward");
  b.add(T1, T1, T0);
  b.addi(T0, T0, -1);
  b.bne(T0, ZERO, "backward");
  record(b, T1);
endfunction

function automatic void jumps(program_builder b);
  b.jal(RA, "function_one");
  record(b, A0);
  b.la(T0, "function_two");
  b.addi(T0, T0, -8);
  b.jalr(RA, T0, 8);
  record(b, A0);
  b.la(T0, "function_three");
  b.addi(T0, T0, 1);
  b.jalr(T1, T0, 0);
  record(b, T1);
  record(b, A0);
  b.j("jumps_done");
  b.label("function_one");
  record(b, RA);
  b.li(A0, 11);
  b.ret();
  b.label("function_two");
  b.addi(A0, A0, 100);
  b.ret();
  b.label("function_three");
  b.addi(A0, A0, 1000);
  b.jalr(ZERO, T1, 0);
  b.label("jumps_done");
  b.nop();
endfunction

function automatic void csrs(program_builder b);
  logic [11:0] counters[8];
  counters = '{CSR_MINSTRET, CSR_MINSTRETH, CSR_INSTRET, CSR_INSTRETH, CSR_MCYCLE, CSR_MCYCLEH, CSR_CYCLE,
               CSR_CYCLEH};
  b.csrr(A0, CSR_MISA);
  record(b, A0);
  b.li(A1, 32'hFFFF_FFFF);
  b.csrw(CSR_MISA, A1);
  b.csrr(A0, CSR_MISA);
  record(b, A0);
  b.csrr(A0, CSR_MHARTID);
  record(b, A0);
  b.li(A1, 32'h1234_5678);
  b.csrrw(A0, CSR_MSCRATCH, A1);
  b.csrr(A2, CSR_MSCRATCH);
  record(b, A2);
  b.li(A1, 32'h0F0F_0000);
  b.csrrs(A0, CSR_MSCRATCH, A1);
  record(b, A0);
  b.li(A1, 32'h1030_0078);
  b.csrrc(A0, CSR_MSCRATCH, A1);
  record(b, A0);
  b.csrrwi(A0, CSR_MSCRATCH, 21);
  record(b, A0);
  b.csrrsi(A0, CSR_MSCRATCH, 10);
  record(b, A0);
  b.csrrci(A0, CSR_MSCRATCH, 5);
  record(b, A0);
  b.csrrs(A0, CSR_MSCRATCH, ZERO);
  record(b, A0);
  b.csrr(S0, CSR_MTVEC);
  b.li(A1, 32'hFFFF_FFFF);
  b.csrw(CSR_MTVEC, A1);
  b.csrr(A0, CSR_MTVEC);
  record(b, A0);
  b.csrw(CSR_MTVEC, S0);
  b.li(A1, 32'h1234_5677);
  b.csrw(CSR_MEPC, A1);
  b.csrr(A0, CSR_MEPC);
  record(b, A0);
  b.li(A1, 32'h8000_000B);
  b.csrw(CSR_MCAUSE, A1);
  b.csrr(A0, CSR_MCAUSE);
  record(b, A0);
  b.li(A1, 32'hDEAD_BEEF);
  b.csrw(CSR_MTVAL, A1);
  b.csrr(A0, CSR_MTVAL);
  record(b, A0);
  b.li(A1, 32'hFFFF_FFFF);
  b.csrw(CSR_MIE, A1);
  b.csrr(A0, CSR_MIE);
  record(b, A0);
  b.csrw(CSR_MIE, ZERO);
  b.li(A1, 32'h88);
  b.csrw(CSR_MSTATUS, A1);
  b.csrr(A0, CSR_MSTATUS);
  record(b, A0);
  b.csrw(CSR_MSTATUS, ZERO);
  b.csrr(A0, CSR_MSTATUS);
  record(b, A0);
  b.csrr(A0, CSR_MIP);
  record(b, A0);
  foreach (counters[index]) begin
    b.csrr(A0, counters[index]);
    record(b, A0);
  end
  b.fence();
  b.wfi();
  b.fence_i();
  b.csrr(A0, CSR_MINSTRET);
  record(b, A0);
endfunction

// a store and a branch that is not taken carry the rd field of every register in turn, and no register
// may change
function automatic void unwritten_registers(program_builder b, int core);
  b.li(T0, data_base(core) + 32'h700);
  for (int register = 1; register < 32; register++) begin
    b.sb(ZERO, register, T0);
    b.branch_offset(3'b001, ZERO, ZERO, ((register >> 1) << 1) | ((register & 1) << 11));
  end
  for (int register = 1; register < 32; register++)
    record(b, register);
endfunction

// minstret changes only by retirement and by a CSR write, and the write takes the place of its own
// instruction's count; the immediates -1278 and -1150 equal the addresses of minstret and minstreth
function automatic void counter_writes(program_builder b, int core);
  b.li(T0, data_base(core) + 32'h802);
  b.li(A1, 32'h1234_5678);
  b.addi(A0, A1, -1278);
  b.addi(A0, A1, -1150);
  b.xori(A0, A1, -1278);
  b.lw(A0, -1278, T0);
  b.sw(A1, -1278, T0);
  b.sb(A1, -1150, T0);
  b.csrr(A2, CSR_MINSTRET);
  record(b, A2);
  b.csrr(A2, CSR_MINSTRETH);
  record(b, A2);

  // written values, then a carry into the upper half
  b.li(A1, 32'hFFFF_FFF0);
  b.csrw(CSR_MINSTRET, A1);
  b.csrr(A2, CSR_MINSTRET);
  record(b, A2);
  b.li(A1, 32'h0000_0007);
  b.csrw(CSR_MINSTRETH, A1);
  b.li(A1, 32'hFFFF_FFF8);
  b.csrw(CSR_MINSTRET, A1);
  for (int index = 0; index < 10; index++)
    b.addi(A0, A0, -1278);
  b.csrr(A2, CSR_MINSTRETH);
  record(b, A2);
  b.csrr(A2, CSR_MINSTRET);
  record(b, A2);

  // set, clear and immediate forms
  b.li(A1, 32'h0000_0F00);
  b.csrrs(A2, CSR_MINSTRET, A1);
  record(b, A2);
  b.csrrc(A2, CSR_MINSTRET, A1);
  record(b, A2);
  b.csrrwi(A2, CSR_MINSTRET, 3);
  record(b, A2);
  b.csrr(A2, CSR_INSTRET);
  record(b, A2);
  b.csrr(A2, CSR_INSTRETH);
  record(b, A2);
endfunction

// each trap is followed by no-operations, so that no load or store sits behind it
function automatic void trap_guard(program_builder b);
  b.nop();
  b.nop();
  b.nop();
endfunction

function automatic void traps(program_builder b);
  logic [31:0] illegal[12];
  illegal = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0205_1513, 32'h0000_202F, 32'h1020_0073, 32'h0000_4073,
              32'h0000_2007, 32'h4000_1033, 32'h0000_3003, 32'h0000_3023, 32'h0000_2063, 32'h0000_1067};
  b.li(A1, 32'h0000_00FF);
  b.ecall();
  trap_guard(b);
  b.ebreak();
  trap_guard(b);
  foreach (illegal[index]) begin
    b.word(illegal[index]);
    trap_guard(b);
  end
  b.csrr(A0, 12'hF11);
  trap_guard(b);
  b.csrrw(ZERO, 12'h7C0, A1);
  trap_guard(b);
  b.csrrw(A0, 12'h100, A1);
  trap_guard(b);
  b.csrrw(A0, CSR_CYCLE, A1);
  trap_guard(b);
  b.csrrs(A0, CSR_MHARTID, A1);
  trap_guard(b);
  b.lh(A0, 1, DATA);
  trap_guard(b);
  b.lw(A0, 2, DATA);
  trap_guard(b);
  b.lhu(A0, 3, DATA);
  trap_guard(b);
  b.sh(A1, 1, DATA);
  trap_guard(b);
  b.sw(A1, 2, DATA);
  trap_guard(b);
  b.sw(A1, 3, DATA);
  trap_guard(b);
  b.li(RA, 32'h55);
  b.la(T0, "trap_target");
  b.addi(T0, T0, 2);
  b.jalr(RA, T0, 0);
  trap_guard(b);
  record(b, RA);
  b.branch_offset(3'b000, ZERO, ZERO, 6);
  trap_guard(b);
  b.branch_offset(3'b001, ZERO, ZERO, 6);
  b.nop();
  b.jal_offset(RA, 10);
  trap_guard(b);
  record(b, RA);
  b.label("trap_target");
  b.nop();
  b.li(A1, 32'h8);
  b.csrw(CSR_MSTATUS, A1);
  b.ecall();
  trap_guard(b);
  b.csrr(A0, CSR_MSTATUS);
  record(b, A0);
  b.csrw(CSR_MSTATUS, ZERO);
endfunction

function automatic void multiply_divide(program_builder b);
  logic [31:0] pairs[14][2];
  pairs = '{'{32'h8000_0000, 32'hFFFF_FFFF}, '{32'd0, 32'd0}, '{32'd1, 32'd0}, '{32'hFFFF_FFFF, 32'd0},
            '{32'h8000_0000, 32'd0}, '{32'hFFFF_FFF9, 32'd2}, '{32'd7, 32'hFFFF_FFFE},
            '{32'hFFFF_FFF9, 32'hFFFF_FFFE}, '{32'h7FFF_FFFF, 32'h7FFF_FFFF}, '{32'hFFFF_FFFF, 32'hFFFF_FFFF},
            '{32'h8000_0000, 32'h8000_0000}, '{32'h1234_5678, 32'h9ABC_DEF0}, '{32'd100, 32'd7},
            '{32'hFFFF_FF9C, 32'd7}};
  foreach (pairs[pair]) begin
    b.li(A0, pairs[pair][0]);
    b.li(A1, pairs[pair][1]);
    b.mul(A2, A0, A1);
    b.add(A3, A2, A0);
    record(b, A3);
    b.mulh(A2, A0, A1);
    record(b, A2);
    b.mulhsu(A2, A0, A1);
    record(b, A2);
    b.mulhu(A2, A0, A1);
    record(b, A2);
    b.div(A2, A0, A1);
    b.xor_(A3, A2, A1);
    record(b, A3);
    b.divu(A2, A0, A1);
    record(b, A2);
    b.rem(A2, A0, A1);
    record(b, A2);
    b.remu(A2, A0, A1);
    record(b, A2);
  end
endfunction

function automatic void program_isa(program_builder b, int core, int unsigned seed);
  prologue(b, core);
  clear_registers(b);
  unwritten_registers(b, core);
  dependent_block(b, seed, 260);
  csrs(b);
  counter_writes(b, core);
  b.li(S0, data_base(core) + 32'h400);
  sizes(b, S0, "cached");
  b.li(S0, result_base(core) + 32'h4000);
  sizes(b, S0, "uncached");
  b.li(A3, 32'h0000_0123);
  b.li(T0, data_base(core) + 32'h600);
  b.sw(T0, 4, S0);
  b.sw(T0, 8, S0);
  b.sw(T0, 12, S0);
  load_use(b, S0);
  b.li(S0, data_base(core) + 32'h500);
  b.sw(T0, 4, S0);
  b.sw(T0, 8, S0);
  b.sw(T0, 12, S0);
  load_use(b, S0);
  branches(b);
  jumps(b);
  multiply_divide(b);
  traps(b);
  epilogue(b);
  trap_handler(b);
endfunction
