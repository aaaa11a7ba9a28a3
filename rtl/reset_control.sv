module reset_control (
  input  logic clk_core,
  input  logic clk_shadow,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic [2:0] inject_core,
  input  logic [2:0] inject_shadow,
  output logic core_reset_n,
  output logic shadow_reset_n
);

  (* keep *) logic core_copy0;
  (* keep *) logic core_copy1;
  (* keep *) logic core_copy2;
  (* keep *) logic shadow_copy0;
  (* keep *) logic shadow_copy1;
  (* keep *) logic shadow_copy2;
  logic [2:0] shadow_inject;
  logic core_vote;
  logic shadow_vote;

  // pin samples on clk_core
  // An injected fault clears one copy. Clearing rather than inverting keeps a
  // low pin low even while the injection logic is still unknown at power-up.
  always_ff @(posedge clk_core) begin
    core_copy0 <= rst_core_n & ~inject_core[0];
    core_copy1 <= rst_core_n & ~inject_core[1];
    core_copy2 <= rst_core_n & ~inject_core[2];
  end

  // The vote is a sum of products of flop outputs, which is monotone and
  // carries its own consensus term, so one copy changing never glitches it.
  // Synthesis must keep this and-or form.
  assign core_vote = (core_copy0 & core_copy1) | (core_copy1 & core_copy2) | (core_copy0 & core_copy2);
  assign core_reset_n = core_vote | scan_en;

  // shadow injection, one edge later
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shadow_inject <= '0;
    end else begin
      shadow_inject <= inject_shadow;
    end
  end

  // The shadow copies sample the pin like any shadow copy shares its main
  // copy's input, so they release at the shadow edge that follows edge R and
  // their first capture pairs with the main copies' first capture. The path
  // from the pin is held by the shadow multicycle and padded for hold.
  always_ff @(posedge clk_shadow) begin
    shadow_copy0 <= rst_core_n & ~shadow_inject[0];
    shadow_copy1 <= rst_core_n & ~shadow_inject[1];
    shadow_copy2 <= rst_core_n & ~shadow_inject[2];
  end

  assign shadow_vote = (shadow_copy0 & shadow_copy1) | (shadow_copy1 & shadow_copy2) | (shadow_copy0 & shadow_copy2);
  assign shadow_reset_n = shadow_vote | scan_en;

endmodule
