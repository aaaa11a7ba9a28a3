module secded_encode
  import monywa_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int CHECK_WIDTH = 7
) (
  input logic [WIDTH-1:0] data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam logic [HSIAO_MAX_DATA-1:0][HSIAO_MAX_CHECK-1:0] COLUMNS = hsiao_columns(WIDTH, CHECK_WIDTH);

  always_comb begin
    check = '0;
    for (int row = 0; row < CHECK_WIDTH; row++)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (COLUMNS[bit_index][row])
          check[row] = check[row] ^ data[bit_index];
  end

endmodule
