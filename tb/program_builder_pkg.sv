package program_builder_pkg;

  import rv32_encode_pkg::*;

  typedef enum {FIX_BRANCH, FIX_JAL, FIX_HIGH, FIX_LOW} fixup_kind_t;

  typedef struct {
    logic [31:0] address;
    fixup_kind_t kind;
    string target;
  } fixup_t;

  class program_builder;

    logic [31:0] image[logic [31:0]];
    logic [31:0] labels[string];
    fixup_t fixups[$];
    logic [31:0] pc;
    int errors;

    function new();
      pc = 0;
      errors = 0;
    endfunction

    function void org(logic [31:0] address);
      pc = address;
    endfunction

    function void label(string name);
      if (labels.exists(name)) begin
        $display("assembler: label %s defined twice", name);
        errors++;
      end
      labels[name] = pc;
    endfunction

    function logic [31:0] address_of(string name);
      if (!labels.exists(name)) begin
        $display("assembler: label %s is not defined", name);
        errors++;
        return 0;
      end
      return labels[name];
    endfunction

    function void word(logic [31:0] value);
      if (image.exists(pc)) begin
        $display("assembler: address %h written twice", pc);
        errors++;
      end
      image[pc] = value;
      pc += 4;
    endfunction

    function void align(int bytes);
      while (pc % bytes != 0)
        word(NOP);
    endfunction

    function void refer(fixup_kind_t kind, string target);
      fixup_t fixup;
      fixup.address = pc;
      fixup.kind = kind;
      fixup.target = target;
      fixups.push_back(fixup);
    endfunction

    // resolve labels
    function int finish();
      foreach (fixups[index]) begin
        fixup_t fixup;
        logic [31:0] target;
        logic [31:0] value;
        int offset;
        fixup = fixups[index];
        target = address_of(fixup.target);
        value = image[fixup.address];
        offset = int'(target - fixup.address);
        case (fixup.kind)
          FIX_BRANCH: begin
            if (offset >= 4096 || offset < -4096) begin
              $display("assembler: branch to %s out of range", fixup.target);
              errors++;
            end
            value = encode_b(offset, int'(value[24:20]), int'(value[19:15]), value[14:12]);
          end
          FIX_JAL: begin
            if (offset >= (1 << 20) || offset < -(1 << 20)) begin
              $display("assembler: jump to %s out of range", fixup.target);
              errors++;
            end
            value = encode_j(offset, int'(value[11:7]));
          end
          FIX_HIGH:
            value = encode_u(target + 32'h800, int'(value[11:7]), value[6:0]);
          FIX_LOW:
            value = encode_i(int'(target[11:0]), int'(value[19:15]), value[14:12], int'(value[11:7]), value[6:0]);
        endcase
        image[fixup.address] = value;
      end
      fixups.delete();
      return errors;
    endfunction

    // upper immediates and jumps
    function void lui(int rd, logic [31:0] upper);
      word(encode_u(upper, rd, OPCODE_LUI));
    endfunction

    function void auipc(int rd, logic [31:0] upper);
      word(encode_u(upper, rd, OPCODE_AUIPC));
    endfunction

    function void jal(int rd, string target);
      refer(FIX_JAL, target);
      word(encode_j(0, rd));
    endfunction

    function void jal_offset(int rd, int offset);
      word(encode_j(offset, rd));
    endfunction

    function void jalr(int rd, int rs1, int immediate);
      word(encode_jalr(rd, rs1, immediate));
    endfunction

    // branches
    function void branch(logic [2:0] funct3, int rs1, int rs2, string target);
      refer(FIX_BRANCH, target);
      word(encode_b(0, rs2, rs1, funct3));
    endfunction

    function void branch_offset(logic [2:0] funct3, int rs1, int rs2, int offset);
      word(encode_b(offset, rs2, rs1, funct3));
    endfunction

    function void beq(int rs1, int rs2, string target);
      branch(3'b000, rs1, rs2, target);
    endfunction

    function void bne(int rs1, int rs2, string target);
      branch(3'b001, rs1, rs2, target);
    endfunction

    function void blt(int rs1, int rs2, string target);
      branch(3'b100, rs1, rs2, target);
    endfunction

    function void bge(int rs1, int rs2, string target);
      branch(3'b101, rs1, rs2, target);
    endfunction

    function void bltu(int rs1, int rs2, string target);
      branch(3'b110, rs1, rs2, target);
    endfunction

    function void bgeu(int rs1, int rs2, string target);
      branch(3'b111, rs1, rs2, target);
    endfunction

    // loads and stores, operands in assembly order: rd, offset(rs1)
    function void load(logic [2:0] funct3, int rd, int offset, int rs1);
      word(encode_i(offset, rs1, funct3, rd, OPCODE_LOAD));
    endfunction

    function void lb(int rd, int offset, int rs1);
      load(3'b000, rd, offset, rs1);
    endfunction

    function void lh(int rd, int offset, int rs1);
      load(3'b001, rd, offset, rs1);
    endfunction

    function void lw(int rd, int offset, int rs1);
      load(3'b010, rd, offset, rs1);
    endfunction

    function void lbu(int rd, int offset, int rs1);
      load(3'b100, rd, offset, rs1);
    endfunction

    function void lhu(int rd, int offset, int rs1);
      load(3'b101, rd, offset, rs1);
    endfunction

    function void store(logic [2:0] funct3, int rs2, int offset, int rs1);
      word(encode_s(offset, rs2, rs1, funct3, OPCODE_STORE));
    endfunction

    function void sb(int rs2, int offset, int rs1);
      store(3'b000, rs2, offset, rs1);
    endfunction

    function void sh(int rs2, int offset, int rs1);
      store(3'b001, rs2, offset, rs1);
    endfunction

    function void sw(int rs2, int offset, int rs1);
      store(3'b010, rs2, offset, rs1);
    endfunction

    // register-immediate
    function void op_imm(logic [2:0] funct3, int rd, int rs1, int immediate);
      word(encode_i(immediate, rs1, funct3, rd, OPCODE_OP_IMM));
    endfunction

    function void addi(int rd, int rs1, int immediate);
      op_imm(3'b000, rd, rs1, immediate);
    endfunction

    function void slti(int rd, int rs1, int immediate);
      op_imm(3'b010, rd, rs1, immediate);
    endfunction

    function void sltiu(int rd, int rs1, int immediate);
      op_imm(3'b011, rd, rs1, immediate);
    endfunction

    function void xori(int rd, int rs1, int immediate);
      op_imm(3'b100, rd, rs1, immediate);
    endfunction

    function void ori(int rd, int rs1, int immediate);
      op_imm(3'b110, rd, rs1, immediate);
    endfunction

    function void andi(int rd, int rs1, int immediate);
      op_imm(3'b111, rd, rs1, immediate);
    endfunction

    function void slli(int rd, int rs1, int shift);
      word(encode_r(7'b0000000, shift, rs1, 3'b001, rd, OPCODE_OP_IMM));
    endfunction

    function void srli(int rd, int rs1, int shift);
      word(encode_r(7'b0000000, shift, rs1, 3'b101, rd, OPCODE_OP_IMM));
    endfunction

    function void srai(int rd, int rs1, int shift);
      word(encode_r(7'b0100000, shift, rs1, 3'b101, rd, OPCODE_OP_IMM));
    endfunction

    // register-register
    function void op(logic [6:0] funct7, logic [2:0] funct3, int rd, int rs1, int rs2);
      word(encode_r(funct7, rs2, rs1, funct3, rd, OPCODE_OP));
    endfunction

    function void add(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b000, rd, rs1, rs2);
    endfunction

    function void sub(int rd, int rs1, int rs2);
      op(7'b0100000, 3'b000, rd, rs1, rs2);
    endfunction

    function void sll(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b001, rd, rs1, rs2);
    endfunction

    function void slt(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b010, rd, rs1, rs2);
    endfunction

    function void sltu(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b011, rd, rs1, rs2);
    endfunction

    function void xor_(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b100, rd, rs1, rs2);
    endfunction

    function void srl(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b101, rd, rs1, rs2);
    endfunction

    function void sra(int rd, int rs1, int rs2);
      op(7'b0100000, 3'b101, rd, rs1, rs2);
    endfunction

    function void or_(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b110, rd, rs1, rs2);
    endfunction

    function void and_(int rd, int rs1, int rs2);
      op(7'b0000000, 3'b111, rd, rs1, rs2);
    endfunction

    // multiply and divide
    function void mul(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b000, rd, rs1, rs2);
    endfunction

    function void mulh(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b001, rd, rs1, rs2);
    endfunction

    function void mulhsu(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b010, rd, rs1, rs2);
    endfunction

    function void mulhu(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b011, rd, rs1, rs2);
    endfunction

    function void div(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b100, rd, rs1, rs2);
    endfunction

    function void divu(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b101, rd, rs1, rs2);
    endfunction

    function void rem(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b110, rd, rs1, rs2);
    endfunction

    function void remu(int rd, int rs1, int rs2);
      op(7'b0000001, 3'b111, rd, rs1, rs2);
    endfunction

    // system
    function void fence();
      word(32'h0FF0_000F);
    endfunction

    function void fence_i();
      word(32'h0000_100F);
    endfunction

    function void ecall();
      word(32'h0000_0073);
    endfunction

    function void ebreak();
      word(32'h0010_0073);
    endfunction

    function void mret();
      word(32'h3020_0073);
    endfunction

    function void wfi();
      word(WFI);
    endfunction

    function void csr(logic [2:0] funct3, int rd, logic [11:0] address, int source);
      word({address, 5'(source), funct3, 5'(rd), OPCODE_SYSTEM});
    endfunction

    function void csrrw(int rd, logic [11:0] address, int rs1);
      csr(3'b001, rd, address, rs1);
    endfunction

    function void csrrs(int rd, logic [11:0] address, int rs1);
      csr(3'b010, rd, address, rs1);
    endfunction

    function void csrrc(int rd, logic [11:0] address, int rs1);
      csr(3'b011, rd, address, rs1);
    endfunction

    function void csrrwi(int rd, logic [11:0] address, int immediate);
      csr(3'b101, rd, address, immediate);
    endfunction

    function void csrrsi(int rd, logic [11:0] address, int immediate);
      csr(3'b110, rd, address, immediate);
    endfunction

    function void csrrci(int rd, logic [11:0] address, int immediate);
      csr(3'b111, rd, address, immediate);
    endfunction

    // pseudo-instructions
    function void nop();
      word(NOP);
    endfunction

    function void mv(int rd, int rs1);
      addi(rd, rs1, 0);
    endfunction

    function void li(int rd, logic [31:0] value);
      if ($signed(value) >= -2048 && $signed(value) < 2048) begin
        addi(rd, ZERO, int'(value));
      end
      else begin
        lui(rd, value + 32'h800);
        if (value[11:0] != 0)
          addi(rd, rd, int'({{20{value[11]}}, value[11:0]}));
      end
    endfunction

    function void la(int rd, string target);
      refer(FIX_HIGH, target);
      lui(rd, 0);
      refer(FIX_LOW, target);
      addi(rd, rd, 0);
    endfunction

    function void j(string target);
      jal(ZERO, target);
    endfunction

    function void jr(int rs1);
      jalr(ZERO, rs1, 0);
    endfunction

    function void ret();
      jalr(ZERO, RA, 0);
    endfunction

    function void call(string target);
      jal(RA, target);
    endfunction

    function void csrr(int rd, logic [11:0] address);
      csrrs(rd, address, ZERO);
    endfunction

    function void csrw(logic [11:0] address, int rs1);
      csrrw(ZERO, address, rs1);
    endfunction

    // stop here; the model and the bench treat a jump to itself as the end or an idle wait
    function void halt();
      jal_offset(ZERO, 0);
    endfunction

  endclass

endpackage
