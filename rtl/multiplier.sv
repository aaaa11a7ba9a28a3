module multiplier (
  input logic [31:0] multiplicand,
  input logic [31:0] multiplier_operand,
  input logic multiplicand_signed,
  input logic multiplier_operand_signed,
  output logic [63:0] sum,
  output logic [63:0] carry
);

  localparam int ROWS = 18;
  localparam int LEVELS = 7;
  localparam int COUNTS [LEVELS] = '{18, 12, 8, 6, 4, 3, 2};

  logic [63:0] extended;
  logic [33:0] recoded;
  logic [63:0] level_rows [LEVELS][ROWS] /* verilator split_var */;
  logic [63:0] negate_row;

  // operands widened to 33 bits signed, the multiplier once more for radix-4
  assign extended = {{31{multiplicand_signed && multiplicand[31]}}, multiplicand_signed && multiplicand[31], multiplicand};
  assign recoded = {{2{multiplier_operand_signed && multiplier_operand[31]}}, multiplier_operand};

  // radix-4 Booth partial products
  for (genvar group = 0; group < 17; group++) begin : booth
    logic [2:0] window;
    logic [63:0] magnitude;
    logic negative;
    logic zero;

    if (group == 0) begin : first
      assign window = {recoded[1:0], 1'b0};
    end else begin : other
      assign window = recoded[2*group+1:2*group-1];
    end

    assign zero = window == 3'b000 || window == 3'b111;
    assign negative = window[2] && !zero;
    assign magnitude = (window == 3'b011 || window == 3'b100) ? {extended[62:0], 1'b0} : extended;

    assign level_rows[0][group] = zero ? 64'd0 : ((negative ? ~magnitude : magnitude) << (2 * group));
    assign negate_row[2*group] = negative;
    assign negate_row[2*group+1] = 1'b0;
  end

  assign negate_row[63:34] = '0;
  assign level_rows[0][17] = negate_row;

  // carry-save reduction, three rows into two per adder
  for (genvar level = 0; level < LEVELS - 1; level++) begin : reduce
    localparam int GROUPS = COUNTS[level] / 3;
    localparam int LEFT = COUNTS[level] % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      logic [62:0] majority;

      assign first = level_rows[level][3*group];
      assign second = level_rows[level][3*group+1];
      assign third = level_rows[level][3*group+2];
      assign majority = (first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]);
      assign level_rows[level+1][2*group] = first ^ second ^ third;
      assign level_rows[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < LEFT; rest++) begin : pass
      assign level_rows[level+1][2*GROUPS+rest] = level_rows[level][3*GROUPS+rest];
    end

    for (genvar unused_row = COUNTS[level+1]; unused_row < ROWS; unused_row++) begin : idle
      assign level_rows[level+1][unused_row] = '0;
    end
  end

  assign sum = level_rows[LEVELS-1][0];
  assign carry = level_rows[LEVELS-1][1];

endmodule
