package rv32_encode_pkg;

  // register names
  localparam int ZERO = 0;
  localparam int RA = 1;
  localparam int SP = 2;
  localparam int GP = 3;
  localparam int TP = 4;
  localparam int T0 = 5;
  localparam int T1 = 6;
  localparam int T2 = 7;
  localparam int S0 = 8;
  localparam int S1 = 9;
  localparam int A0 = 10;
  localparam int A1 = 11;
  localparam int A2 = 12;
  localparam int A3 = 13;
  localparam int A4 = 14;
  localparam int A5 = 15;
  localparam int A6 = 16;
  localparam int A7 = 17;
  localparam int S2 = 18;
  localparam int S3 = 19;
  localparam int S4 = 20;
  localparam int S5 = 21;
  localparam int S6 = 22;
  localparam int S7 = 23;
  localparam int S8 = 24;
  localparam int S9 = 25;
  localparam int S10 = 26;
  localparam int S11 = 27;
  localparam int T3 = 28;
  localparam int T4 = 29;
  localparam int T5 = 30;
  localparam int T6 = 31;

  // major opcodes
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  // CSR addresses
  localparam logic [11:0] CSR_MSTATUS = 12'h300;
  localparam logic [11:0] CSR_MISA = 12'h301;
  localparam logic [11:0] CSR_MIE = 12'h304;
  localparam logic [11:0] CSR_MTVEC = 12'h305;
  localparam logic [11:0] CSR_MSCRATCH = 12'h340;
  localparam logic [11:0] CSR_MEPC = 12'h341;
  localparam logic [11:0] CSR_MCAUSE = 12'h342;
  localparam logic [11:0] CSR_MTVAL = 12'h343;
  localparam logic [11:0] CSR_MIP = 12'h344;
  localparam logic [11:0] CSR_MCYCLE = 12'hB00;
  localparam logic [11:0] CSR_MINSTRET = 12'hB02;
  localparam logic [11:0] CSR_MCYCLEH = 12'hB80;
  localparam logic [11:0] CSR_MINSTRETH = 12'hB82;
  localparam logic [11:0] CSR_CYCLE = 12'hC00;
  localparam logic [11:0] CSR_INSTRET = 12'hC02;
  localparam logic [11:0] CSR_CYCLEH = 12'hC80;
  localparam logic [11:0] CSR_INSTRETH = 12'hC82;
  localparam logic [11:0] CSR_MHARTID = 12'hF14;

  function automatic logic [31:0] encode_r(logic [6:0] funct7, int rs2, int rs1, logic [2:0] funct3,
                                            int rd, logic [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] encode_i(int immediate, int rs1, logic [2:0] funct3, int rd,
                                            logic [6:0] opcode);
    logic [31:0] value;
    value = immediate;
    return {value[11:0], 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] encode_s(int immediate, int rs2, int rs1, logic [2:0] funct3,
                                            logic [6:0] opcode);
    logic [31:0] value;
    value = immediate;
    return {value[11:5], 5'(rs2), 5'(rs1), funct3, value[4:0], opcode};
  endfunction

  function automatic logic [31:0] encode_b(int offset, int rs2, int rs1, logic [2:0] funct3);
    logic [31:0] value;
    value = offset;
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), funct3, value[4:1], value[11], OPCODE_BRANCH};
  endfunction

  function automatic logic [31:0] encode_u(logic [31:0] upper, int rd, logic [6:0] opcode);
    return {upper[31:12], 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] encode_j(int offset, int rd);
    logic [31:0] value;
    value = offset;
    return {value[20], value[10:1], value[11], value[19:12], 5'(rd), OPCODE_JAL};
  endfunction

  function automatic logic [31:0] encode_addi(int rd, int rs1, int immediate);
    return encode_i(immediate, rs1, 3'b000, rd, OPCODE_OP_IMM);
  endfunction

  function automatic logic [31:0] encode_jalr(int rd, int rs1, int immediate);
    return encode_i(immediate, rs1, 3'b000, rd, OPCODE_JALR);
  endfunction

  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] WFI = 32'h1050_0073;

endpackage
