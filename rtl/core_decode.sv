module core_decode
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  input fetch_t decode_control,
  input logic instruction_ready,
  input logic [31:0] instruction,
  output logic [4:0] read_index_a,
  output logic [4:0] read_index_b,
  input logic [38:0] register_a,
  input logic [38:0] register_b,

  // older instructions, for hazards
  input execute_memory_t memory,
  input memory_writeback_t writeback,
  input logic writeback_done,
  input logic execute_ready,
  input logic execute_flush,
  input logic [31:0] execute_source_a,
  input logic [31:0] execute_source_b,

  output decode_execute_t execute,
  output logic decode_free,
  output logic decode_advance,
  output logic memory_access,
  output logic correction,

  output logic mismatch,
  output logic uncorrectable
);

  decode_execute_t decoded;
  decode_execute_t repair;
  decode_execute_t execute_next;
  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [4:0] rd;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic illegal;
  logic csr_writes;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rd = instruction[11:7];
  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];

  assign read_index_a = rs1;
  assign read_index_b = rs2;
  assign memory_access = decode_control.valid && (opcode == RV_LOAD || opcode == RV_STORE);
  assign csr_writes = funct3[1:0] == 2'b01 || rs1 != 5'd0;

  // instruction decode
  always_comb begin
    decoded = '0;
    illegal = 1'b0;
    decoded.valid = 1'b1;
    decoded.pc = decode_control.pc;
    decoded.rd = rd;
    decoded.rs1 = rs1;
    decoded.rs2 = rs2;
    decoded.funct3 = funct3;
    decoded.operand_a = register_a[31:0];
    decoded.operand_b = register_b[31:0];
    decoded.alu_operation = ALU_ADD;

    case (opcode)
      RV_LUI: begin
        decoded.write_rd = 1'b1;
        decoded.alu_operation = ALU_PASS_B;
        decoded.alu_use_immediate = 1'b1;
        decoded.immediate = {instruction[31:12], 12'd0};
      end
      RV_AUIPC: begin
        decoded.write_rd = 1'b1;
        decoded.alu_use_pc = 1'b1;
        decoded.alu_use_immediate = 1'b1;
        decoded.immediate = {instruction[31:12], 12'd0};
      end
      RV_JAL: begin
        decoded.write_rd = 1'b1;
        decoded.jal = 1'b1;
        decoded.immediate = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
      end
      RV_JALR: begin
        decoded.write_rd = 1'b1;
        decoded.jalr = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.immediate = {{20{instruction[31]}}, instruction[31:20]};
        illegal = funct3 != 3'd0;
      end
      RV_BRANCH: begin
        decoded.branch = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.use_rs2 = 1'b1;
        decoded.immediate = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
        illegal = funct3 == 3'd2 || funct3 == 3'd3;
      end
      RV_LOAD: begin
        decoded.write_rd = 1'b1;
        decoded.load = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.immediate = {{20{instruction[31]}}, instruction[31:20]};
        illegal = funct3 == 3'd3 || funct3 == 3'd6 || funct3 == 3'd7;
      end
      RV_STORE: begin
        decoded.store = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.use_rs2 = 1'b1;
        decoded.immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
        illegal = funct3[2] || funct3 == 3'd3;
      end
      RV_OP_IMM: begin
        decoded.write_rd = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.alu_use_immediate = 1'b1;
        decoded.immediate = {{20{instruction[31]}}, instruction[31:20]};
        case (funct3)
          3'd0: decoded.alu_operation = ALU_ADD;
          3'd1: begin
            decoded.alu_operation = ALU_SLL;
            illegal = funct7 != 7'h00;
          end
          3'd2: decoded.alu_operation = ALU_SLT;
          3'd3: decoded.alu_operation = ALU_SLTU;
          3'd4: decoded.alu_operation = ALU_XOR;
          3'd5: begin
            decoded.alu_operation = funct7[5] ? ALU_SRA : ALU_SRL;
            illegal = funct7 != 7'h00 && funct7 != 7'h20;
          end
          3'd6: decoded.alu_operation = ALU_OR;
          default: decoded.alu_operation = ALU_AND;
        endcase
      end
      RV_OP: begin
        decoded.write_rd = 1'b1;
        decoded.use_rs1 = 1'b1;
        decoded.use_rs2 = 1'b1;
        if (funct7 == 7'h01) begin
          decoded.multiply = !funct3[2];
          decoded.divide = funct3[2];
        end else if (funct7 == 7'h00) begin
          case (funct3)
            3'd0: decoded.alu_operation = ALU_ADD;
            3'd1: decoded.alu_operation = ALU_SLL;
            3'd2: decoded.alu_operation = ALU_SLT;
            3'd3: decoded.alu_operation = ALU_SLTU;
            3'd4: decoded.alu_operation = ALU_XOR;
            3'd5: decoded.alu_operation = ALU_SRL;
            3'd6: decoded.alu_operation = ALU_OR;
            default: decoded.alu_operation = ALU_AND;
          endcase
        end else if (funct7 == 7'h20 && funct3 == 3'd0) begin
          decoded.alu_operation = ALU_SUB;
        end else if (funct7 == 7'h20 && funct3 == 3'd5) begin
          decoded.alu_operation = ALU_SRA;
        end else begin
          illegal = 1'b1;
        end
      end
      RV_MISC_MEM: begin
        decoded.fence_i = funct3 == 3'd1;
        illegal = funct3 != 3'd0 && funct3 != 3'd1;
      end
      RV_SYSTEM:
        if (funct3 == 3'd0) begin
          decoded.ecall = instruction == 32'h0000_0073;
          decoded.ebreak = instruction == 32'h0010_0073;
          decoded.mret = instruction == 32'h3020_0073;
          illegal = instruction != 32'h0000_0073 && instruction != 32'h0010_0073 && instruction != 32'h3020_0073 && instruction != 32'h1050_0073;
        end else begin
          decoded.csr = 1'b1;
          decoded.write_rd = 1'b1;
          decoded.use_rs1 = !funct3[2];
          decoded.immediate = {20'd0, instruction[31:20]};
          if (funct3[2])
            decoded.operand_a = {27'd0, rs1};
          illegal = funct3 == 3'd4 || !csr_exists(instruction[31:20]) || (csr_writes && instruction[31:30] == 2'b11);
        end
      default:
        illegal = 1'b1;
    endcase

    if (instruction[1:0] != 2'b11)
      illegal = 1'b1;

    if (rd == 5'd0)
      decoded.write_rd = 1'b0;

    // an illegal instruction keeps only its word, for mtval
    if (illegal) begin
      decoded = '0;
      decoded.valid = 1'b1;
      decoded.pc = decode_control.pc;
      decoded.illegal = 1'b1;
      decoded.immediate = instruction;
    end
  end

  // register file words
  logic [31:0] corrected_a;
  logic [31:0] corrected_b;
  logic error_a;
  logic error_b;

  secded_decode #(
    .WIDTH(32),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) register_decoder_a (
    .data(register_a[31:0]),
    .check(register_a[38:32]),
    .corrected(corrected_a),
    .flip(),
    .error(error_a),
    .uncorrectable()
  );

  secded_decode #(
    .WIDTH(32),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) register_decoder_b (
    .data(register_b[31:0]),
    .check(register_b[38:32]),
    .corrected(corrected_b),
    .flip(),
    .error(error_b),
    .uncorrectable()
  );

  // A register word is used, and so checked, only when no older instruction
  // still on its way to the register file writes that register.
  function automatic logic in_flight(input logic [4:0] index, input decode_execute_t execute_stage, input execute_memory_t memory_stage, input memory_writeback_t writeback_stage);
    return (execute_stage.valid && execute_stage.write_rd && execute_stage.rd == index)
      || (memory_stage.valid && memory_stage.write_rd && memory_stage.rd == index)
      || (writeback_stage.valid && writeback_stage.write_rd && writeback_stage.rd == index);
  endfunction

  logic repair_a;
  logic repair_b;
  logic needs_repair;

  assign repair_a = decoded.use_rs1 && rs1 != 5'd0 && error_a && !in_flight(rs1, execute, memory, writeback);
  assign repair_b = decoded.use_rs2 && rs2 != 5'd0 && error_b && !in_flight(rs2, execute, memory, writeback);
  assign needs_repair = repair_a || repair_b;

  // The corrected word is written back by a move that goes down the pipeline
  // ahead of the instruction, and reaches it through the bypasses.
  always_comb begin
    repair = '0;
    repair.valid = 1'b1;
    repair.correction = 1'b1;
    repair.pc = decode_control.pc;
    repair.write_rd = 1'b1;
    repair.rd = repair_a ? rs1 : rs2;
    repair.operand_a = repair_a ? corrected_a : corrected_b;
    repair.alu_operation = ALU_ADD;
    repair.alu_use_immediate = 1'b1;
  end

  // hazards
  // A load result reaches execute from write-back at the earliest, and a
  // product from the memory-to-write-back register. Multiplier and divider
  // operands take no bypass from the load path of write-back.
  function automatic logic uses(input logic [4:0] index, input decode_execute_t instruction_decoded);
    return index != 5'd0 && ((instruction_decoded.use_rs1 && instruction_decoded.rs1 == index) || (instruction_decoded.use_rs2 && instruction_decoded.rs2 == index));
  endfunction

  logic load_in_execute;
  logic product_in_execute;
  logic load_in_memory;
  logic load_in_writeback;
  logic hazard;

  assign load_in_execute = execute.valid && execute.load && execute.write_rd && uses(execute.rd, decoded);
  assign product_in_execute = execute.valid && execute.multiply && execute.write_rd && uses(execute.rd, decoded);
  assign load_in_memory = memory.valid && memory.load && memory.write_rd && uses(memory.rd, decoded);
  assign load_in_writeback = writeback.valid && writeback.load && writeback.write_rd && !writeback_done && uses(writeback.rd, decoded);
  assign hazard = load_in_execute || product_in_execute || ((decoded.multiply || decoded.divide) && (load_in_memory || load_in_writeback));

  // handshake
  logic ready;
  logic issue_repair;

  assign ready = decode_control.valid && instruction_ready && !execute_flush && execute_ready;
  assign issue_repair = ready && needs_repair;
  assign decode_advance = ready && !needs_repair && !hazard;
  assign decode_free = !decode_control.valid || decode_advance;
  assign correction = issue_repair;

  // An instruction held in execute takes its operands from the bypass every
  // cycle, because its producer may leave the bypass before it moves on.
  always_comb
    if (!execute_ready) begin
      execute_next = execute;
      execute_next.operand_a = execute_source_a;
      execute_next.operand_b = execute_source_b;
    end else if (execute_flush)
      execute_next = '0;
    else if (issue_repair)
      execute_next = repair;
    else if (decode_advance)
      execute_next = decoded;
    else
      execute_next = '0;

  stage_register #(
    .WIDTH($bits(decode_execute_t)),
    .FIELD(FIELD_DECODE_EXECUTE)
  ) execute_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(execute_ready || execute.valid),
    .d(execute_next),
    .q(execute),
    .history(),
    .mismatch,
    .uncorrectable
  );

endmodule
