module secded_decode
  import monywa_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int CHECK_WIDTH = 7
) (
  input logic [WIDTH-1:0] data,
  input logic [CHECK_WIDTH-1:0] check,
  output logic [WIDTH-1:0] corrected,
  output logic [WIDTH-1:0] flip,
  output logic error,
  output logic uncorrectable
);

  localparam logic [HSIAO_MAX_DATA-1:0][HSIAO_MAX_CHECK-1:0] COLUMNS = hsiao_columns(WIDTH, CHECK_WIDTH);

  logic [CHECK_WIDTH-1:0] recomputed;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic check_bit_error;

  secded_encode #(
    .WIDTH(WIDTH),
    .CHECK_WIDTH(CHECK_WIDTH)
  ) encoder (
    .data(data),
    .check(recomputed)
  );

  assign syndrome = recomputed ^ check;

  always_comb
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      flip[bit_index] = syndrome == COLUMNS[bit_index][CHECK_WIDTH-1:0];

  // a syndrome of weight one points at a check bit, so the data is intact
  assign check_bit_error = syndrome != 0 && (syndrome & (syndrome - 1)) == 0;
  assign corrected = data ^ flip;
  assign error = |syndrome;
  assign uncorrectable = error && !check_bit_error && !(|flip);

endmodule
