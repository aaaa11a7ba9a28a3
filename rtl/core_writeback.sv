module core_writeback
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  input memory_writeback_t writeback,
  input logic access_done,
  input logic [31:0] load_word,

  output logic writeback_ready,
  output logic writeback_done,
  output logic [31:0] writeback_forward,
  output writeback_t retire_register,

  output logic mismatch,
  output logic uncorrectable
);

  logic [31:0] shifted;
  logic [31:0] loaded;
  writeback_t retire_next;

  // alignment and sign extension
  assign shifted = load_word >> {writeback.result[1:0], 3'b000};

  always_comb
    case (writeback.funct3)
      3'd0: loaded = {{24{shifted[7]}}, shifted[7:0]};
      3'd1: loaded = {{16{shifted[15]}}, shifted[15:0]};
      3'd4: loaded = {24'd0, shifted[7:0]};
      3'd5: loaded = {16'd0, shifted[15:0]};
      default: loaded = shifted;
    endcase

  assign writeback_forward = writeback.load ? loaded : writeback.result;
  assign writeback_done = !writeback.valid || access_done;
  assign writeback_ready = writeback_done;

  // write-back register, with the check bits the register file stores
  assign retire_next.valid = writeback.valid && access_done && writeback.write_rd;
  assign retire_next.rd = writeback.rd;
  assign retire_next.data = writeback_forward;

  secded_encode #(
    .WIDTH(32),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) retire_encoder (
    .data(writeback_forward),
    .check(retire_next.check)
  );

  stage_register #(
    .WIDTH($bits(writeback_t)),
    .FIELD(FIELD_WRITEBACK)
  ) retire_register_field (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(1'b1),
    .d(retire_next),
    .q(retire_register),
    .history(),
    .mismatch,
    .uncorrectable
  );

endmodule
