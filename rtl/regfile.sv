module regfile
  import monywa_pkg::*;
(
  input logic clk_core,
  input protection_t protection,
  input writeback_t write,
  input logic [4:0] read_index_a,
  input logic [4:0] read_index_b,
  output logic [38:0] read_a,
  output logic [38:0] read_b
);

  logic [38:0] rows [32];
  logic write_allowed;
  logic inject_selected;

  // The write comes straight from the write-back register, so a repeated
  // write after a rollback writes the same word again.
  assign write_allowed = protection.storage_write_enable;
  assign inject_selected = protection.inject.valid && protection.inject.copy == COPY_REGISTER_FILE;

  assign rows[0] = '0;

  for (genvar index = 1; index < 32; index++) begin : row
    (* keep *) logic row_request;
    logic row_enable;
    logic row_clock;
    logic inject_row;
    logic low_bit;
    logic [38:1] high_bits;

    // The error sample arrives late in the cycle, so it meets each row's
    // request at the last gate before the row's gate and bit 0.
    assign row_request = write.valid && write.rd == 5'(index);
    assign row_enable = row_request && write_allowed;
    assign inject_row = inject_selected && protection.inject.field == 8'(index);

    clock_gate gate (
      .clk(clk_core),
      .enable(row_enable),
      .scan_en(protection.scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock)
      high_bits <= {write.check, write.data[31:1]};

    // bit 0 holds on the free clock so that an injected upset always lands
    always_ff @(posedge clk_core)
      low_bit <= (row_enable ? write.data[0] : low_bit) ^ inject_row;

    assign rows[index] = {high_bits, low_bit};
  end

  // read with write-through of the word written at the coming edge
  assign read_a = (write.valid && write.rd == read_index_a && read_index_a != 5'd0) ? {write.check, write.data} : rows[read_index_a];
  assign read_b = (write.valid && write.rd == read_index_b && read_index_b != 5'd0) ? {write.check, write.data} : rows[read_index_b];

endmodule
