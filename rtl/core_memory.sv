module core_memory
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  input execute_memory_t memory,
  input product_t product,
  input logic writeback_ready,
  input logic read_hold,
  input array_read_t array,
  input logic snapshot_match,
  input logic snapshot_way,
  input logic [31:0] snapshot_word,

  output logic memory_ready,
  output logic memory_advance,
  output memory_writeback_t writeback,
  output array_read_t writeback_array,

  output logic mismatch,
  output logic uncorrectable
);

  logic access;
  logic [63:0] product_value;
  memory_writeback_t writeback_next;
  logic [1:0] field_mismatch;
  logic [1:0] field_uncorrectable;

  assign access = memory.load || memory.store;

  // final add of the product
  assign product_value = product.sum + product.carry;

  // An access whose read was overtaken by a write reads again before it leaves.
  assign memory_advance = memory.valid && !(access && read_hold) && writeback_ready;
  assign memory_ready = !memory.valid || memory_advance;

  always_comb begin
    writeback_next.valid = memory_advance;
    writeback_next.rd = memory.rd;
    writeback_next.write_rd = memory.write_rd;
    writeback_next.load = memory.load;
    writeback_next.store = memory.store;
    writeback_next.funct3 = memory.funct3;
    writeback_next.store_data = memory.store_data;
    writeback_next.snapshot_match = access && snapshot_match;
    writeback_next.snapshot_way = snapshot_way;
    writeback_next.snapshot_word = snapshot_word;
    if (memory.multiply)
      writeback_next.result = memory.multiply_high ? product_value[63:32] : product_value[31:0];
    else
      writeback_next.result = memory.result;
  end

  stage_register #(
    .WIDTH($bits(memory_writeback_t)),
    .FIELD(FIELD_MEMORY_WRITEBACK)
  ) writeback_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(writeback_ready),
    .d(writeback_next),
    .q(writeback),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  // the macro outputs go into this register with only the restore input between
  stage_register #(
    .WIDTH($bits(array_read_t)),
    .FIELD(FIELD_MEMORY_ARRAY)
  ) array_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(memory_advance && access),
    .d(array),
    .q(writeback_array),
    .history(),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  assign mismatch = |field_mismatch;
  assign uncorrectable = |field_uncorrectable;

endmodule
