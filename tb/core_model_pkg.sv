package core_model_pkg;

  import link_pkg::*;
  import rv32_encode_pkg::*;

  typedef enum {
    STEP_RETIRED,
    STEP_TRAP,
    STEP_REQUEST,
    STEP_IDLE,
    STEP_HALT,
    STEP_ERROR
  } step_t;

  typedef struct {
    logic [3:0] opcode;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [3:0] known_bytes;
    bit cycle_value;
    logic [31:0] pc;
  } request_t;

  localparam int CAUSE_MISALIGNED_FETCH = 0;
  localparam int CAUSE_ILLEGAL = 2;
  localparam int CAUSE_BREAKPOINT = 3;
  localparam int CAUSE_MISALIGNED_LOAD = 4;
  localparam int CAUSE_MISALIGNED_STORE = 6;
  localparam int CAUSE_ECALL = 11;
  localparam logic [31:0] CAUSE_SOFTWARE_INTERRUPT = 32'h8000_0003;
  localparam logic [31:0] CAUSE_TIMER_INTERRUPT = 32'h8000_0007;
  localparam logic [31:0] CAUSE_EXTERNAL_INTERRUPT = 32'h8000_000B;

  localparam int SETS = 64;
  localparam int WAYS = 2;
  localparam int LINE_WORDS = 8;

  class core_model;

    int index;
    string message;

    // architectural state
    logic [31:0] x[32];
    bit known[32];
    bit cycle_valued[32];
    logic [31:0] pc;
    bit status_mie;
    bit status_mpie;
    logic [31:0] mie;
    logic [31:0] mtvec;
    logic [31:0] mscratch;
    logic [31:0] mepc;
    logic [31:0] mcause;
    logic [31:0] mtval;
    bit mtval_known;
    longint unsigned instret;
    bit instret_known;

    // pins as the bench drives them: external, timer, software
    bit irq_external;
    bit irq_timer;
    bit irq_software;

    // data cache
    bit dcache_enabled;
    bit line_valid[SETS][WAYS];
    logic [20:0] line_tag[SETS][WAYS];
    logic [31:0] line_data[SETS][WAYS][LINE_WORDS];
    bit replace_way[SETS];
    bit tag_fault_armed;
    bit set_poisoned[SETS];

    // an access on the link in progress
    request_t request;
    bit read_pending;
    logic [31:0] load_address;
    logic [2:0] load_funct3;
    int load_rd;
    bit load_refetch;

    // statistics
    longint unsigned retired;
    longint unsigned traps;
    longint unsigned interrupts;

    function new(int core_index);
      index = core_index;
      reset();
    endfunction

    function void reset();
      foreach (x[register]) begin
        x[register] = 0;
        known[register] = (register == 0);
        cycle_valued[register] = 0;
      end
      pc = BOOT_BASE;
      status_mie = 0;
      status_mpie = 0;
      mie = 0;
      mtvec = 0;
      mscratch = 0;
      mepc = 0;
      mcause = 0;
      mtval = 0;
      mtval_known = 1;
      instret = 0;
      instret_known = 1;
      irq_external = 0;
      irq_timer = 0;
      irq_software = 0;
      dcache_enabled = 1;
      invalidate_dcache();
      tag_fault_armed = 0;
      read_pending = 0;
      retired = 0;
      traps = 0;
      interrupts = 0;
      message = "";
    endfunction

    function void invalidate_dcache();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++)
          line_valid[set][way] = 0;
        replace_way[set] = 0;
        set_poisoned[set] = 0;
      end
    endfunction

    function void set_dcache_enable(bit enable);
      if (enable && !dcache_enabled)
        invalidate_dcache();
      dcache_enabled = enable;
    endfunction

    function void write_register(int rd, logic [31:0] value, bit value_known);
      if (rd != 0) begin
        x[rd] = value;
        known[rd] = value_known;
        cycle_valued[rd] = 0;
      end
    endfunction

    function logic [31:0] mstatus_value();
      return (32'(status_mie) << 3) | (32'(status_mpie) << 7) | (32'd3 << 11);
    endfunction

    function logic [31:0] mip_value();
      return (32'(irq_software) << 3) | (32'(irq_timer) << 7) | (32'(irq_external) << 11);
    endfunction

    function bit interrupt_pending();
      return status_mie && ((mip_value() & mie) != 0);
    endfunction

    function bit interrupt_possible();
      return status_mie && ((mie & 32'h888) != 0);
    endfunction

    function void take_trap(logic [31:0] cause, logic [31:0] value, bit value_known);
      mepc = {pc[31:2], 2'b00};
      mcause = cause;
      mtval = value;
      mtval_known = value_known;
      status_mpie = status_mie;
      status_mie = 0;
      pc = {mtvec[31:2], 2'b00};
      if (cause[31]) begin
        interrupts++;
      end
      else begin
        traps++;
        instret_known = 0;
      end
    endfunction

    function void take_interrupt();
      logic [31:0] pending;
      pending = mip_value() & mie;
      if (pending[11])
        take_trap(CAUSE_EXTERNAL_INTERRUPT, 0, 0);
      else if (pending[3])
        take_trap(CAUSE_SOFTWARE_INTERRUPT, 0, 0);
      else
        take_trap(CAUSE_TIMER_INTERRUPT, 0, 0);
    endfunction

    function void retire(logic [31:0] next_pc);
      pc = next_pc;
      instret++;
      retired++;
    endfunction

    // data cache lookup
    function int find_way(logic [31:0] address);
      int set;
      set = int'(address[10:5]);
      for (int way = 0; way < WAYS; way++)
        if (line_valid[set][way] && line_tag[set][way] == address[31:11])
          return way;
      return -1;
    endfunction

    function bit cached(logic [31:0] address);
      return dcache_enabled && !address[31];
    endfunction

    // tag parity found on this access: the set is dropped and the access misses
    function void check_poison(logic [31:0] address);
      int set;
      set = int'(address[10:5]);
      if (set_poisoned[set]) begin
        for (int way = 0; way < WAYS; way++)
          line_valid[set][way] = 0;
        set_poisoned[set] = 0;
      end
    endfunction

    // the replacement bit names the way refilled least recently; hits leave it alone
    function void refilled(int set, int way);
      replace_way[set] = (way == 0);
    endfunction

    function logic [31:0] extend_load(logic [31:0] word, logic [1:0] offset, logic [2:0] funct3);
      logic [31:0] shifted;
      shifted = word >> (8 * offset);
      case (funct3)
        3'b000: return {{24{shifted[7]}}, shifted[7:0]};
        3'b001: return {{16{shifted[15]}}, shifted[15:0]};
        3'b100: return {24'b0, shifted[7:0]};
        3'b101: return {16'b0, shifted[15:0]};
        default: return word;
      endcase
    endfunction

    // the response of the read in progress: one word, or eight for a line
    function void complete_read(logic [31:0] words[$]);
      logic [31:0] word;
      if (!read_pending) begin
        message = "a read completed that the model did not send";
        return;
      end
      read_pending = 0;
      if (request.opcode == OP_READ_LINE) begin
        int set;
        int way;
        set = int'(load_address[10:5]);
        way = line_valid[set][0] ? (line_valid[set][1] ? int'(replace_way[set]) : 1) : 0;
        line_valid[set][way] = 1;
        line_tag[set][way] = load_address[31:11];
        for (int index = 0; index < LINE_WORDS; index++)
          line_data[set][way][index] = words[index];
        refilled(set, way);
        if (tag_fault_armed) begin
          tag_fault_armed = 0;
          set_poisoned[set] = 1;
        end
        word = words[load_address[4:2]];
      end
      else begin
        word = words[0];
      end
      write_register(load_rd, extend_load(word, load_address[1:0], load_funct3), 1);
      retire(pc + 4);
    endfunction

    function step_t execute_load(logic [31:0] instruction);
      logic [2:0] funct3;
      logic [31:0] address;
      int rd;
      int rs1;
      int size;
      funct3 = instruction[14:12];
      rd = int'(instruction[11:7]);
      rs1 = int'(instruction[19:15]);
      if (!known[rs1]) begin
        message = $sformatf("load at %h uses an address that the model cannot know", pc);
        return STEP_ERROR;
      end
      address = x[rs1] + {{20{instruction[31]}}, instruction[31:20]};
      size = (funct3[1:0] == 2'b00) ? 1 : (funct3[1:0] == 2'b01) ? 2 : 4;
      if ((address & (size - 1)) != 0) begin
        take_trap(CAUSE_MISALIGNED_LOAD, address, 1);
        return STEP_TRAP;
      end
      load_address = address;
      load_funct3 = funct3;
      load_rd = rd;
      request.pc = pc;
      request.address = {address[31:2], 2'b00};
      request.data = 0;
      request.strobes = 0;
      request.known_bytes = 0;
      request.cycle_value = 0;
      if (cached(address)) begin
        int way;
        check_poison(address);
        way = find_way(address);
        if (way >= 0) begin
          int set;
          set = int'(address[10:5]);
          write_register(rd, extend_load(line_data[set][way][address[4:2]], address[1:0], funct3), 1);
          retire(pc + 4);
          return STEP_RETIRED;
        end
        request.opcode = OP_READ_LINE;
        request.address = {address[31:5], 5'b0};
      end
      else begin
        request.opcode = OP_READ_WORD;
      end
      read_pending = 1;
      return STEP_REQUEST;
    endfunction

    function step_t execute_store(logic [31:0] instruction);
      logic [2:0] funct3;
      logic [31:0] address;
      logic [31:0] data;
      logic [3:0] strobes;
      int rs1;
      int rs2;
      int size;
      funct3 = instruction[14:12];
      rs1 = int'(instruction[19:15]);
      rs2 = int'(instruction[24:20]);
      if (!known[rs1]) begin
        message = $sformatf("store at %h uses an address that the model cannot know", pc);
        return STEP_ERROR;
      end
      address = x[rs1] + {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      size = (funct3 == 3'b000) ? 1 : (funct3 == 3'b001) ? 2 : 4;
      if ((address & (size - 1)) != 0) begin
        take_trap(CAUSE_MISALIGNED_STORE, address, 1);
        return STEP_TRAP;
      end
      strobes = (size == 1) ? 4'b0001 : (size == 2) ? 4'b0011 : 4'b1111;
      strobes = strobes << address[1:0];
      data = x[rs2] << (8 * address[1:0]);
      request.opcode = OP_WRITE_WORD;
      request.pc = pc;
      request.address = {address[31:2], 2'b00};
      request.data = data;
      request.strobes = strobes;
      request.known_bytes = known[rs2] ? strobes : 4'b0000;
      request.cycle_value = cycle_valued[rs2] && funct3 == 3'b010;
      if (cached(address)) begin
        int way;
        check_poison(address);
        way = find_way(address);
        if (way >= 0) begin
          int set;
          set = int'(address[10:5]);
          for (int lane = 0; lane < 4; lane++)
            if (strobes[lane])
              line_data[set][way][address[4:2]][lane*8 +: 8] = data[lane*8 +: 8];
        end
      end
      retire(pc + 4);
      return STEP_REQUEST;
    endfunction

    function bit csr_exists(logic [11:0] address);
      case (address)
        CSR_MSTATUS, CSR_MISA, CSR_MIE, CSR_MTVEC, CSR_MSCRATCH, CSR_MEPC, CSR_MCAUSE, CSR_MTVAL,
        CSR_MIP, CSR_MCYCLE, CSR_MCYCLEH, CSR_MINSTRET, CSR_MINSTRETH, CSR_CYCLE, CSR_CYCLEH,
        CSR_INSTRET, CSR_INSTRETH, CSR_MHARTID:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    function step_t execute_csr(logic [31:0] instruction);
      logic [11:0] address;
      logic [2:0] funct3;
      int rd;
      int rs1;
      logic [31:0] old_value;
      bit old_known;
      logic [31:0] operand;
      bit operand_known;
      logic [31:0] new_value;
      bit writes;
      address = instruction[31:20];
      funct3 = instruction[14:12];
      rd = int'(instruction[11:7]);
      rs1 = int'(instruction[19:15]);
      if (funct3[2]) begin
        operand = 32'(rs1);
        operand_known = 1;
      end
      else begin
        operand = x[rs1];
        operand_known = known[rs1];
      end
      writes = (funct3[1:0] == 2'b01) || (rs1 != 0);
      if (!csr_exists(address) || (writes && address[11:10] == 2'b11)) begin
        take_trap(CAUSE_ILLEGAL, instruction, 1);
        return STEP_TRAP;
      end
      old_known = 1;
      case (address)
        CSR_MSTATUS: old_value = mstatus_value();
        CSR_MISA: old_value = 32'h4000_1100;
        CSR_MIE: old_value = mie;
        CSR_MTVEC: old_value = mtvec;
        CSR_MSCRATCH: old_value = mscratch;
        CSR_MEPC: old_value = mepc;
        CSR_MCAUSE: old_value = mcause;
        CSR_MTVAL: begin
          old_value = mtval;
          old_known = mtval_known;
        end
        CSR_MIP: old_value = mip_value();
        CSR_MINSTRET, CSR_INSTRET: begin
          old_value = instret[31:0];
          old_known = instret_known;
        end
        CSR_MINSTRETH, CSR_INSTRETH: begin
          old_value = instret[63:32];
          old_known = instret_known;
        end
        CSR_MHARTID: old_value = index;
        default: begin
          old_value = 0;
          old_known = 0;
        end
      endcase
      if (writes && !operand_known && address != CSR_MISA) begin
        message = $sformatf("CSR write at %h with a value that the model cannot know", pc);
        return STEP_ERROR;
      end
      case (funct3[1:0])
        2'b01: new_value = operand;
        2'b10: new_value = old_value | operand;
        default: new_value = old_value & ~operand;
      endcase
      if (writes) begin
        case (address)
          CSR_MSTATUS: begin
            status_mie = new_value[3];
            status_mpie = new_value[7];
          end
          CSR_MIE: mie = new_value & 32'h888;
          CSR_MTVEC: mtvec = {new_value[31:2], 2'b00};
          CSR_MSCRATCH: mscratch = new_value;
          CSR_MEPC: mepc = {new_value[31:2], 2'b00};
          CSR_MCAUSE: mcause = new_value;
          CSR_MTVAL: begin
            mtval = new_value;
            mtval_known = 1;
          end
          default: ;
        endcase
      end
      write_register(rd, old_value, old_known);
      if (rd != 0 && (address == CSR_MCYCLE || address == CSR_CYCLE))
        cycle_valued[rd] = 1;
      retire(pc + 4);

      // a write of the count takes the place of the writing instruction's own increment
      if (writes && address == CSR_MINSTRET)
        instret[31:0] = new_value;
      if (writes && address == CSR_MINSTRETH)
        instret[63:32] = new_value;
      return STEP_RETIRED;
    endfunction

    function step_t execute_op(logic [31:0] instruction);
      logic [6:0] funct7;
      logic [2:0] funct3;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      logic [63:0] product;
      int rd;
      int rs1;
      int rs2;
      funct7 = instruction[31:25];
      funct3 = instruction[14:12];
      rd = int'(instruction[11:7]);
      rs1 = int'(instruction[19:15]);
      rs2 = int'(instruction[24:20]);
      a = x[rs1];
      b = x[rs2];
      if (funct7 == 7'b0000001) begin
        case (funct3)
          3'b000: begin
            product = 64'($signed(a)) * 64'($signed(b));
            result = product[31:0];
          end
          3'b001: begin
            product = $signed({{32{a[31]}}, a}) * $signed({{32{b[31]}}, b});
            result = product[63:32];
          end
          3'b010: begin
            product = $signed({{32{a[31]}}, a}) * $signed({32'b0, b});
            result = product[63:32];
          end
          3'b011: begin
            product = {32'b0, a} * {32'b0, b};
            result = product[63:32];
          end
          3'b100: begin
            if (b == 0)
              result = 32'hFFFF_FFFF;
            else if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF)
              result = a;
            else
              result = $signed(a) / $signed(b);
          end
          3'b101: result = (b == 0) ? 32'hFFFF_FFFF : a / b;
          3'b110: begin
            if (b == 0)
              result = a;
            else if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF)
              result = 0;
            else
              result = $signed(a) % $signed(b);
          end
          default: result = (b == 0) ? a : a % b;
        endcase
      end
      else if (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101))) begin
        case (funct3)
          3'b000: result = funct7[5] ? a - b : a + b;
          3'b001: result = a << b[4:0];
          3'b010: result = ($signed(a) < $signed(b)) ? 1 : 0;
          3'b011: result = (a < b) ? 1 : 0;
          3'b100: result = a ^ b;
          3'b101: result = funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
          3'b110: result = a | b;
          default: result = a & b;
        endcase
      end
      else begin
        take_trap(CAUSE_ILLEGAL, instruction, 1);
        return STEP_TRAP;
      end
      write_register(rd, result, known[rs1] && known[rs2]);
      retire(pc + 4);
      return STEP_RETIRED;
    endfunction

    function step_t execute_op_imm(logic [31:0] instruction);
      logic [2:0] funct3;
      logic [31:0] a;
      logic [31:0] immediate;
      logic [31:0] result;
      int rd;
      int rs1;
      funct3 = instruction[14:12];
      rd = int'(instruction[11:7]);
      rs1 = int'(instruction[19:15]);
      a = x[rs1];
      immediate = {{20{instruction[31]}}, instruction[31:20]};
      if ((funct3 == 3'b001 && instruction[31:25] != 0)
          || (funct3 == 3'b101 && instruction[31:25] != 0 && instruction[31:25] != 7'b0100000)) begin
        take_trap(CAUSE_ILLEGAL, instruction, 1);
        return STEP_TRAP;
      end
      case (funct3)
        3'b000: result = a + immediate;
        3'b001: result = a << instruction[24:20];
        3'b010: result = ($signed(a) < $signed(immediate)) ? 1 : 0;
        3'b011: result = (a < immediate) ? 1 : 0;
        3'b100: result = a ^ immediate;
        3'b101: result = instruction[30] ? 32'($signed(a) >>> instruction[24:20]) : a >> instruction[24:20];
        3'b110: result = a | immediate;
        default: result = a & immediate;
      endcase
      write_register(rd, result, known[rs1]);
      retire(pc + 4);
      return STEP_RETIRED;
    endfunction

    function step_t jump_to(logic [31:0] target, int rd);
      if (target[1:0] != 0) begin
        take_trap(CAUSE_MISALIGNED_FETCH, target, 1);
        return STEP_TRAP;
      end
      write_register(rd, pc + 4, 1);
      retire(target);
      return STEP_RETIRED;
    endfunction

    function step_t execute_branch(logic [31:0] instruction);
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] offset;
      bit taken;
      int rs1;
      int rs2;
      rs1 = int'(instruction[19:15]);
      rs2 = int'(instruction[24:20]);
      a = x[rs1];
      b = x[rs2];
      if (!known[rs1] || !known[rs2]) begin
        message = $sformatf("branch at %h depends on a value that the model cannot know", pc);
        return STEP_ERROR;
      end
      offset = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      case (instruction[14:12])
        3'b000: taken = (a == b);
        3'b001: taken = (a != b);
        3'b100: taken = ($signed(a) < $signed(b));
        3'b101: taken = ($signed(a) >= $signed(b));
        3'b110: taken = (a < b);
        3'b111: taken = (a >= b);
        default: begin
          take_trap(CAUSE_ILLEGAL, instruction, 1);
          return STEP_TRAP;
        end
      endcase
      if (!taken) begin
        retire(pc + 4);
        return STEP_RETIRED;
      end
      return jump_to(pc + offset, 0);
    endfunction

    function step_t execute_system(logic [31:0] instruction);
      if (instruction[14:12] == 3'b000) begin
        case (instruction)
          32'h0000_0073: begin
            take_trap(CAUSE_ECALL, 0, 0);
            return STEP_TRAP;
          end
          32'h0010_0073: begin
            take_trap(CAUSE_BREAKPOINT, pc, 0);
            return STEP_TRAP;
          end
          32'h3020_0073: begin
            status_mie = status_mpie;
            status_mpie = 1;
            retire(mepc);
            return STEP_RETIRED;
          end
          WFI: begin
            retire(pc + 4);
            return STEP_RETIRED;
          end
          default: begin
            take_trap(CAUSE_ILLEGAL, instruction, 1);
            return STEP_TRAP;
          end
        endcase
      end
      if (instruction[14:12] == 3'b100) begin
        take_trap(CAUSE_ILLEGAL, instruction, 1);
        return STEP_TRAP;
      end
      return execute_csr(instruction);
    endfunction

    // one instruction, or the interrupt in front of it
    function step_t step();
      logic [31:0] instruction;
      if (read_pending) begin
        message = "step while a read is in progress";
        return STEP_ERROR;
      end
      if (interrupt_pending()) begin
        take_interrupt();
        return STEP_TRAP;
      end
      instruction = bench_memory_pkg::read_word(pc);
      if (instruction == 32'h0000_006F)
        return interrupt_possible() ? STEP_IDLE : STEP_HALT;
      if (instruction[1:0] != 2'b11) begin
        take_trap(CAUSE_ILLEGAL, instruction, 1);
        return STEP_TRAP;
      end
      case (instruction[6:0])
        OPCODE_LUI: begin
          write_register(int'(instruction[11:7]), {instruction[31:12], 12'b0}, 1);
          retire(pc + 4);
          return STEP_RETIRED;
        end
        OPCODE_AUIPC: begin
          write_register(int'(instruction[11:7]), pc + {instruction[31:12], 12'b0}, 1);
          retire(pc + 4);
          return STEP_RETIRED;
        end
        OPCODE_JAL:
          return jump_to(pc + {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0},
                         int'(instruction[11:7]));
        OPCODE_JALR: begin
          int rs1;
          rs1 = int'(instruction[19:15]);
          if (instruction[14:12] != 0) begin
            take_trap(CAUSE_ILLEGAL, instruction, 1);
            return STEP_TRAP;
          end
          if (!known[rs1]) begin
            message = $sformatf("jump at %h to an address that the model cannot know", pc);
            return STEP_ERROR;
          end
          return jump_to((x[rs1] + {{20{instruction[31]}}, instruction[31:20]}) & ~32'h1, int'(instruction[11:7]));
        end
        OPCODE_BRANCH:
          return execute_branch(instruction);
        OPCODE_LOAD: begin
          if (instruction[14:12] == 3'b011 || instruction[14:12] == 3'b110 || instruction[14:12] == 3'b111) begin
            take_trap(CAUSE_ILLEGAL, instruction, 1);
            return STEP_TRAP;
          end
          return execute_load(instruction);
        end
        OPCODE_STORE: begin
          if (instruction[14] || instruction[13:12] == 2'b11) begin
            take_trap(CAUSE_ILLEGAL, instruction, 1);
            return STEP_TRAP;
          end
          return execute_store(instruction);
        end
        OPCODE_OP_IMM:
          return execute_op_imm(instruction);
        OPCODE_OP:
          return execute_op(instruction);
        OPCODE_MISC_MEM: begin
          if (instruction[14:12] > 3'b001) begin
            take_trap(CAUSE_ILLEGAL, instruction, 1);
            return STEP_TRAP;
          end
          retire(pc + 4);
          return STEP_RETIRED;
        end
        OPCODE_SYSTEM:
          return execute_system(instruction);
        default: begin
          take_trap(CAUSE_ILLEGAL, instruction, 1);
          return STEP_TRAP;
        end
      endcase
    endfunction

  endclass

endpackage
