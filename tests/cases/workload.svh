// registers the straight-line bodies may write
localparam int BODY_REGISTERS[20] = '{RA, GP, TP, T0, T1, T2, S1, A4, A5, A6, A7, S2, S3, S4, S5, S6, S7, T3, T4, T5};

// independent instructions that hit: each source was written at least three instructions earlier, so no
// instruction uses the result of a load or a multiply just before it
function automatic void independent_body(program_builder b, int length, int unsigned seed, int store_base);
  int unsigned state;
  state = seed;
  for (int index = 0; index < length; index++) begin
    int rd;
    int rs1;
    int rs2;
    int kind;
    rd = BODY_REGISTERS[index % 20];
    rs1 = BODY_REGISTERS[(index + 20 - 3 - random_below(state, 8)) % 20];
    rs2 = BODY_REGISTERS[(index + 20 - 3 - random_below(state, 8)) % 20];
    if (index % 16 == 7) begin
      b.sw(rs1, store_base + 4 * random_below(state, 32), DATA);
      continue;
    end
    if (index % 8 == 3) begin
      b.lw(rd, 4 * random_below(state, 32), DATA);
      continue;
    end
    if (index % 8 == 5) begin
      case (random_below(state, 4))
        0: b.mul(rd, rs1, rs2);
        1: b.mulh(rd, rs1, rs2);
        2: b.mulhsu(rd, rs1, rs2);
        default: b.mulhu(rd, rs1, rs2);
      endcase
      continue;
    end
    if (index % 32 == 13) begin
      b.bne(ZERO, ZERO, "body_never");
      continue;
    end
    kind = random_below(state, 19);
    case (kind)
      0: b.add(rd, rs1, rs2);
      1: b.sub(rd, rs1, rs2);
      2: b.xor_(rd, rs1, rs2);
      3: b.or_(rd, rs1, rs2);
      4: b.and_(rd, rs1, rs2);
      5: b.sll(rd, rs1, rs2);
      6: b.srl(rd, rs1, rs2);
      7: b.sra(rd, rs1, rs2);
      8: b.slt(rd, rs1, rs2);
      9: b.sltu(rd, rs1, rs2);
      10: b.addi(rd, rs1, random_below(state, 4096) - 2048);
      11: b.xori(rd, rs1, random_below(state, 4096) - 2048);
      12: b.ori(rd, rs1, random_below(state, 4096) - 2048);
      13: b.andi(rd, rs1, random_below(state, 4096) - 2048);
      14: b.slli(rd, rs1, random_below(state, 32));
      15: b.srli(rd, rs1, random_below(state, 32));
      16: b.srai(rd, rs1, random_below(state, 32));
      17: b.lui(rd, next_random(state));
      default: b.auipc(rd, next_random(state));
    endcase
  end
endfunction

// two passes over the body, the first to warm both caches; each pass records minstret and mcycle around it
function automatic void program_workload(program_builder b, int core, int length);
  prologue(b, core);
  clear_registers(b);
  for (int line = 0; line < 8; line++)
    b.lw(T0, 32 * line, DATA);
  b.li(S0, 2);
  b.j("pass");
  b.label("body_never");
  b.halt();
  b.align(32);
  b.label("pass");
  b.csrr(A0, CSR_MINSTRET);
  b.csrr(A1, CSR_MCYCLE);
  independent_body(b, length, 32'h1234_5677 + core, 128);
  b.csrr(A2, CSR_MCYCLE);
  b.csrr(A3, CSR_MINSTRET);
  record(b, A0);
  record(b, A1);
  record(b, A2);
  record(b, A3);
  b.addi(S0, S0, -1);
  b.bne(S0, ZERO, "pass");
  epilogue(b);
  trap_handler(b);
endfunction
