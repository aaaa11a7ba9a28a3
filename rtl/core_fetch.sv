module core_fetch
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  input logic redirect,
  input logic [31:2] redirect_target,
  input logic refetch,
  input logic decode_free,
  input logic read_ready,
  input array_read_t array,
  output logic fetch_read,
  output logic [31:2] fetch_address,
  output logic [31:2] fetch_pc,
  output fetch_t decode_control,
  output array_read_t decode_array,

  output logic mismatch,
  output logic uncorrectable
);

  fetch_t fetch;
  fetch_t fetch_next;
  fetch_t decode_next;
  logic advance;
  logic [2:0] field_mismatch;
  logic [2:0] field_uncorrectable;

  // next fetch address
  // The address goes straight to the instruction macros, which latch it at
  // the edge that also loads the fetch register.
  assign advance = !fetch.valid || decode_free;
  assign fetch_address = redirect ? redirect_target : (fetch.valid ? fetch.pc + 30'd1 : fetch.pc);
  assign fetch_read = (redirect || advance) && read_ready;

  // A refetch starts a refill or a sweep, so the word read at that edge is
  // stale and the address is read again once the line is in or the sweep has
  // ended.
  always_comb begin
    fetch_next.valid = fetch_read && !refetch;
    fetch_next.pc = fetch_address;
  end

  stage_register #(
    .WIDTH($bits(fetch_t)),
    .FIELD(FIELD_FETCH)
  ) fetch_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(redirect || advance),
    .d(fetch_next),
    .q(fetch),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  // the word in F, or the next address to read where F is empty
  assign fetch_pc = fetch.pc;

  // fetch to decode
  assign decode_next.valid = fetch.valid && !redirect;
  assign decode_next.pc = fetch.pc;

  stage_register #(
    .WIDTH($bits(fetch_t)),
    .FIELD(FIELD_FETCH_DECODE_CONTROL)
  ) decode_control_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(decode_free || redirect),
    .d(decode_next),
    .q(decode_control),
    .history(),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  // the macro outputs go into this register with only the restore input between
  stage_register #(
    .WIDTH($bits(array_read_t)),
    .FIELD(FIELD_FETCH_DECODE_ARRAY)
  ) decode_array_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(decode_free && fetch.valid && !redirect),
    .d(array),
    .q(decode_array),
    .history(),
    .mismatch(field_mismatch[2]),
    .uncorrectable(field_uncorrectable[2])
  );

  assign mismatch = |field_mismatch;
  assign uncorrectable = |field_uncorrectable;

endmodule
