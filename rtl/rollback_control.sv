module rollback_control
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input logic scan_en,
  input injection_t inject,
  input logic mismatch,
  input logic uncorrectable,
  input logic [1:0] corrections,
  output protection_t protection,
  output logic error_event,
  output logic correction_event,
  output logic core_stopped
);

  logic error_sample;
  logic freeze;
  logic resume;
  logic stopped;
  logic history_captured;
  logic history_enable;
  logic storage_write_enable;
  logic restore;
  logic [1:0] owed;
  logic [2:0] counted;
  logic [2:0] remaining;

  // error sample at the falling edge of clk_shadow
  // The comparators are masked while the freeze flag is set, because a held
  // field that mismatched still does until the restore.
  (* keep *) logic [2:0] sample_copy;
  logic sample_next;
  logic [2:0] sample_inject;

  assign sample_next = mismatch && !freeze && !stopped;
  assign sample_inject = triple_inject(inject, TRIPLE_ERROR_SAMPLE);

  always_ff @(negedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n)
      sample_copy <= 3'b000;
    else
      sample_copy <= {3{sample_next}} ^ sample_inject;

  assign error_sample = (sample_copy[0] && sample_copy[1]) || (sample_copy[0] && sample_copy[2]) || (sample_copy[1] && sample_copy[2]);

  // freeze, restore and resume sequence
  tmr_register #(
    .WIDTH(1)
  ) freeze_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(1'b1),
    .d(error_sample),
    .inject(triple_inject(inject, TRIPLE_FREEZE)),
    .q(freeze)
  );

  tmr_register #(
    .WIDTH(1)
  ) resume_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(1'b1),
    .d(freeze),
    .inject(triple_inject(inject, TRIPLE_RESUME)),
    .q(resume)
  );

  tmr_register #(
    .WIDTH(1)
  ) stopped_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(restore && uncorrectable),
    .d(1'b1),
    .inject(triple_inject(inject, TRIPLE_STOPPED)),
    .q(stopped)
  );

  assign restore = freeze && !stopped;

  // The sample blocks the writes at the next core edge and the history at the
  // next shadow edge. The clk_core terms reach the history gates as they reach
  // a shadow bank, so a shadow edge sees their value from before the core edge
  // 1.2 ns earlier: the freeze flag blocks the writes at the restore edge and
  // the history at the shadow edge after it. The resume flag keeps the history
  // closed one shadow edge more, where it would only take the restored value
  // again, so that it takes every value once and each correction is counted
  // once.
  assign storage_write_enable = !error_sample && !freeze && !stopped;
  assign history_enable = !error_sample && !freeze && !resume && !stopped;

  tmr_register #(
    .WIDTH(1)
  ) history_captured_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(1'b1),
    .d(history_enable),
    .inject(triple_inject(inject, TRIPLE_HISTORY_CAPTURED)),
    .q(history_captured)
  );

  assign protection.scan_en = scan_en;
  assign protection.stopped = stopped;
  assign protection.restore = restore;
  assign protection.storage_write_enable = storage_write_enable;
  assign protection.history_enable = history_enable;
  assign protection.inject = inject;

  assign error_event = freeze;
  assign core_stopped = stopped;

  // history closed from the sample to the resume edge
  history_closed_in_sequence: assert property (
    @(posedge clk_shadow) disable iff (!rst_core_n)
    (error_sample || freeze || resume) |-> !history_enable
  );

  // correction events
  // Corrections are counted from the history copy of their field, which never
  // repeats a value, and two in one cycle are sent in two cycles. The flag is
  // loaded at the core edge 1.2 ns before the shadow edge that loads the
  // history, which is counted at the core edge after.
  assign counted = 3'(owed) + (history_captured ? 3'(corrections[0]) + 3'(corrections[1]) : 3'd0);
  assign correction_event = counted != 3'd0;
  assign remaining = correction_event ? counted - 3'd1 : 3'd0;

  tmr_register #(
    .WIDTH(2)
  ) owed_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(1'b1),
    .d(remaining[2] ? 2'd3 : remaining[1:0]),
    .inject(triple_inject(inject, TRIPLE_CORRECTION_OWED)),
    .q(owed)
  );

endmodule
