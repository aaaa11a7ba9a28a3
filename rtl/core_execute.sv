module core_execute
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  input decode_execute_t execute,

  // bypass sources
  input execute_memory_t memory,
  input memory_writeback_t writeback,
  input logic [31:0] writeback_forward,
  input logic writeback_done,
  input writeback_t retire_register,

  // memory stage and data cache
  input logic memory_ready,
  input logic read_ready,
  output logic read_request,
  output logic [31:0] read_address,
  output execute_memory_t memory_state,
  output product_t product,

  // control and status registers
  output logic csr_access,
  output logic csr_write,
  output logic [31:0] csr_source,
  input logic [31:0] csr_value,
  output logic trap,
  output logic trap_taken,
  output logic trap_interrupt,
  output logic [3:0] trap_cause,
  output logic [31:0] trap_value,
  output logic mret,
  output logic retire,
  input logic [31:2] trap_vector,
  input logic [31:2] return_address,
  input logic interrupt_pending,
  input logic [3:0] interrupt_cause,

  // instruction fetch
  input logic drained,
  output logic invalidate_icache,
  output logic execute_ready,
  output logic execute_flush,
  output logic [31:0] source_a,
  output logic [31:0] source_b,
  output logic [31:2] redirect_target,

  output logic mismatch,
  output logic uncorrectable
);

  // bypass, from the youngest older instruction first
  function automatic logic [31:0] forward(
    input logic [4:0] index,
    input logic [31:0] operand,
    input execute_memory_t memory_stage,
    input memory_writeback_t writeback_stage,
    input logic [31:0] writeback_value,
    input writeback_t retiring
  );
    if (index == 5'd0)
      return operand;
    else if (memory_stage.valid && memory_stage.write_rd && memory_stage.rd == index)
      return memory_stage.result;
    else if (writeback_stage.valid && writeback_stage.write_rd && writeback_stage.rd == index)
      return writeback_value;
    else if (retiring.valid && retiring.rd == index)
      return retiring.data;
    else
      return operand;
  endfunction

  logic [31:0] multiply_a;
  logic [31:0] multiply_b;

  assign source_a = execute.use_rs1 ? forward(execute.rs1, execute.operand_a, memory, writeback, writeback_forward, retire_register) : execute.operand_a;
  assign source_b = execute.use_rs2 ? forward(execute.rs2, execute.operand_b, memory, writeback, writeback_forward, retire_register) : execute.operand_b;

  // Multiplier and divider operands leave out the load path of write-back,
  // which decode keeps them from needing, to keep it off the product tree.
  assign multiply_a = execute.use_rs1 ? forward(execute.rs1, execute.operand_a, memory, writeback, writeback.result, retire_register) : execute.operand_a;
  assign multiply_b = execute.use_rs2 ? forward(execute.rs2, execute.operand_b, memory, writeback, writeback.result, retire_register) : execute.operand_b;

  // arithmetic and logic
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;

  assign alu_a = execute.alu_use_pc ? {execute.pc, 2'b00} : source_a;
  assign alu_b = execute.alu_use_immediate ? execute.immediate : source_b;

  always_comb
    case (execute.alu_operation)
      ALU_SUB: alu_result = alu_a - alu_b;
      ALU_SLL: alu_result = alu_a << alu_b[4:0];
      ALU_SLT: alu_result = {31'd0, $signed(alu_a) < $signed(alu_b)};
      ALU_SLTU: alu_result = {31'd0, alu_a < alu_b};
      ALU_XOR: alu_result = alu_a ^ alu_b;
      ALU_SRL: alu_result = alu_a >> alu_b[4:0];
      ALU_SRA: alu_result = $unsigned($signed(alu_a) >>> alu_b[4:0]);
      ALU_OR: alu_result = alu_a | alu_b;
      ALU_AND: alu_result = alu_a & alu_b;
      ALU_PASS_B: alu_result = alu_b;
      default: alu_result = alu_a + alu_b;
    endcase

  // branches and jumps
  logic [31:0] address_sum;
  logic [31:0] branch_target;
  logic [31:2] link;
  logic equal;
  logic less;
  logic less_unsigned;
  logic taken;
  logic jump;
  logic [31:0] target;

  assign address_sum = source_a + execute.immediate;
  assign branch_target = {execute.pc, 2'b00} + execute.immediate;
  assign link = execute.pc + 30'd1;
  assign equal = source_a == source_b;
  assign less = $signed(source_a) < $signed(source_b);
  assign less_unsigned = source_a < source_b;

  always_comb
    case (execute.funct3)
      3'd0: taken = equal;
      3'd1: taken = !equal;
      3'd4: taken = less;
      3'd5: taken = !less;
      3'd6: taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase

  assign jump = execute.jal || execute.jalr || (execute.branch && taken);
  assign target = execute.jalr ? {address_sum[31:1], 1'b0} : branch_target;

  // operand wait
  // A use of a load or a product waits here until its value is formed. Decode
  // checks only the instruction in execute, and an instruction can enter an
  // empty execute stage while memory holds, so the check is repeated here for
  // a load or multiply in memory and a load still waiting in write-back.
  logic waits_for_memory;
  logic waits_for_load;
  logic operands_waiting;

  assign waits_for_memory = memory.valid && (memory.load || memory.multiply) && memory.write_rd
    && ((execute.use_rs1 && execute.rs1 == memory.rd) || (execute.use_rs2 && execute.rs2 == memory.rd));
  assign waits_for_load = writeback.valid && writeback.load && writeback.write_rd && !writeback_done
    && ((execute.use_rs1 && execute.rs1 == writeback.rd) || (execute.use_rs2 && execute.rs2 == writeback.rd));
  assign operands_waiting = waits_for_memory || waits_for_load;

  // multiplier, carry-save pair at the end of execute
  product_t product_next;

  multiplier product_tree (
    .multiplicand(multiply_a),
    .multiplier_operand(multiply_b),
    .multiplicand_signed(execute.funct3[1:0] != 2'b11),
    .multiplier_operand_signed(execute.funct3[1:0] == 2'b01 || execute.funct3[1:0] == 2'b00),
    .sum(product_next.sum),
    .carry(product_next.carry)
  );

  // divider
  logic divider_idle;
  logic divider_done;
  logic [31:0] quotient;
  logic divider_mismatch;
  logic divider_uncorrectable;
  logic advance;

  divider divide_unit (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .start(execute.valid && execute.divide && !trap && !operands_waiting),
    .finish(advance && execute.divide),
    .dividend(multiply_a),
    .divisor(multiply_b),
    .operation(execute.funct3[1:0]),
    .idle(divider_idle),
    .done(divider_done),
    .result(quotient),
    .mismatch(divider_mismatch),
    .uncorrectable(divider_uncorrectable)
  );

  // traps, taken when the instruction leaves execute
  logic misaligned_target;
  logic misaligned_access;
  logic take_interrupt;

  assign misaligned_target = jump && target[1];
  assign misaligned_access = (execute.load || execute.store) && (execute.funct3[1:0] == 2'b10 ? address_sum[1:0] != 2'b00 : (execute.funct3[1:0] == 2'b01 && address_sum[0]));

  // An interrupt is not taken on a register repair or a running division.
  assign take_interrupt = interrupt_pending && !execute.correction && divider_idle;
  assign trap = execute.valid && (take_interrupt || execute.illegal || execute.ecall || execute.ebreak || misaligned_target || misaligned_access);
  assign trap_interrupt = take_interrupt;

  always_comb
    if (take_interrupt) begin
      trap_cause = interrupt_cause;
      trap_value = '0;
    end else if (execute.illegal) begin
      trap_cause = CAUSE_ILLEGAL;
      trap_value = execute.immediate;
    end else if (execute.ebreak) begin
      trap_cause = CAUSE_BREAKPOINT;
      trap_value = {execute.pc, 2'b00};
    end else if (execute.ecall) begin
      trap_cause = CAUSE_ECALL;
      trap_value = '0;
    end else if (misaligned_target) begin
      trap_cause = CAUSE_FETCH_MISALIGNED;
      trap_value = target;
    end else begin
      trap_cause = execute.load ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
      trap_value = address_sum;
    end

  // completion
  logic done;

  always_comb
    if (operands_waiting)
      done = 1'b0;
    else if (trap)
      done = 1'b1;
    else if (execute.divide)
      done = divider_done;
    else if (execute.fence_i)
      done = drained;
    else if (execute.load || execute.store)
      done = read_ready;
    else
      done = 1'b1;

  assign advance = execute.valid && done && memory_ready;
  assign execute_ready = !execute.valid || advance;
  assign execute_flush = advance && (trap || execute.mret || execute.fence_i || jump);

  always_comb
    if (trap)
      redirect_target = trap_vector;
    else if (execute.mret)
      redirect_target = return_address;
    else if (execute.fence_i)
      redirect_target = link;
    else
      redirect_target = target[31:2];

  assign invalidate_icache = advance && execute.fence_i && !trap;
  assign csr_access = advance && execute.csr && !trap;
  assign trap_taken = advance && trap;
  assign csr_write = execute.funct3[1:0] == 2'b01 || execute.rs1 != 5'd0;
  assign csr_source = source_a;
  assign mret = advance && execute.mret && !trap;
  assign retire = advance && !trap && !execute.correction;

  // data cache read, latched by the macros at the end of execute
  assign read_request = advance && (execute.load || execute.store) && !trap;
  assign read_address = address_sum;

  // execute to memory
  execute_memory_t memory_next;
  logic [1:0] field_mismatch;
  logic [1:0] field_uncorrectable;

  always_comb begin
    memory_next = '0;
    memory_next.valid = advance && !trap;
    memory_next.rd = execute.rd;
    memory_next.write_rd = execute.write_rd && !trap;
    memory_next.load = execute.load;
    memory_next.store = execute.store;
    memory_next.multiply = execute.multiply;
    memory_next.multiply_high = execute.funct3[1:0] != 2'b00;
    memory_next.funct3 = execute.funct3;
    memory_next.store_data = source_b;
    if (execute.jal || execute.jalr)
      memory_next.result = {link, 2'b00};
    else if (execute.csr)
      memory_next.result = csr_value;
    else if (execute.divide)
      memory_next.result = quotient;
    else if (execute.load || execute.store)
      memory_next.result = address_sum;
    else
      memory_next.result = alu_result;
  end

  stage_register #(
    .WIDTH($bits(execute_memory_t)),
    .FIELD(FIELD_EXECUTE_MEMORY)
  ) memory_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(memory_ready),
    .d(memory_next),
    .q(memory_state),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  stage_register #(
    .WIDTH($bits(product_t)),
    .FIELD(FIELD_EXECUTE_PRODUCT)
  ) product_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(advance && execute.multiply),
    .d(product_next),
    .q(product),
    .history(),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  assign mismatch = |field_mismatch || divider_mismatch;
  assign uncorrectable = |field_uncorrectable || divider_uncorrectable;

endmodule
