module stage_register
  import monywa_pkg::*;
#(
  parameter int WIDTH = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int FIELD = 0
) (
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,
  input logic enable,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [WIDTH-1:0] history,
  output logic mismatch,
  output logic uncorrectable
);

  // the history code is a (39,32) Hsiao code per 32 bits, and a shorter one
  // for the last part of a field whose width is not a multiple of 32
  localparam int CHUNKS = (WIDTH + 31) / 32;
  localparam int LAST_WIDTH = WIDTH - 32 * (CHUNKS - 1);
  localparam int LAST_CHECK_WIDTH = hsiao_check_width(LAST_WIDTH);
  localparam int CHECK_WIDTH = 7 * (CHUNKS - 1) + LAST_CHECK_WIDTH;

  function automatic logic [CHECK_WIDTH-1:0] reset_check();
    logic [32*CHUNKS-1:0] padded;
    logic [7*CHUNKS-1:0] check;
    logic [HSIAO_MAX_CHECK-1:0] chunk_check;
    padded = (32 * CHUNKS)'(RESET_VALUE);
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_check = hsiao_encode(HSIAO_MAX_DATA'(padded[32*chunk+:32]), chunk < CHUNKS - 1 ? 32 : LAST_WIDTH, chunk < CHUNKS - 1 ? 7 : LAST_CHECK_WIDTH);
      check[7*chunk+:7] = chunk_check[6:0];
    end
    return check[CHECK_WIDTH-1:0];
  endfunction

  localparam logic [CHECK_WIDTH-1:0] RESET_CHECK = reset_check();

  logic [WIDTH-1:0] main_copy;
  logic [WIDTH-1:0] shadow_copy;
  logic [WIDTH-1:0] history_data;
  logic [CHECK_WIDTH-1:0] check_next;
  logic [CHECK_WIDTH-1:0] shadow_check;
  logic [CHECK_WIDTH-1:0] history_check;
  logic [WIDTH-1:0] selected;
  logic main_enable;
  logic history_capture;

  // injection decode
  logic field_selected;
  logic inject_main;
  logic inject_shadow;
  logic inject_shadow_late;
  logic inject_shadow_check;
  logic inject_history;
  logic inject_history_check;
  logic inject_enable0;
  logic inject_enable1;

  assign field_selected = protection.inject.valid && protection.inject.field == 8'(FIELD);
  assign inject_main = field_selected && protection.inject.copy == COPY_MAIN;
  assign inject_shadow = field_selected && protection.inject.copy == COPY_SHADOW;
  assign inject_shadow_late = field_selected && protection.inject.copy == COPY_SHADOW_LATE;
  assign inject_shadow_check = field_selected && protection.inject.copy == COPY_SHADOW_CHECK;
  assign inject_history = field_selected && protection.inject.copy == COPY_HISTORY;
  assign inject_history_check = field_selected && protection.inject.copy == COPY_HISTORY_CHECK;
  assign inject_enable0 = field_selected && protection.inject.copy == COPY_HISTORY_ENABLE_0;
  assign inject_enable1 = field_selected && protection.inject.copy == COPY_HISTORY_ENABLE_1;

  // restore input
  // Both bank enables come from clk_core registers alone. The error sample
  // never stops these banks: what they take at the freeze edge is replaced at
  // the restore edge.
  assign selected = protection.restore ? history : d;
  assign main_enable = (enable && !protection.stopped) || protection.restore;

  // check bits of the shared D input, kept in the shadow bank
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : encode
    localparam int DATA_LOW = 32 * chunk;
    localparam int DATA_WIDTH = chunk < CHUNKS - 1 ? 32 : LAST_WIDTH;
    localparam int CODE_WIDTH = chunk < CHUNKS - 1 ? 7 : LAST_CHECK_WIDTH;
    localparam int CHECK_LOW = 7 * chunk;

    secded_encode #(
      .WIDTH(DATA_WIDTH),
      .CHECK_WIDTH(CODE_WIDTH)
    ) encoder (
      .data(selected[DATA_LOW+:DATA_WIDTH]),
      .check(check_next[CHECK_LOW+:CODE_WIDTH])
    );
  end

  // bank clock gates
  logic clk_main_gated;
  logic clk_shadow_gated;

  clock_gate main_gate (
    .clk(clk_core),
    .enable(main_enable),
    .scan_en(protection.scan_en),
    .gated_clk(clk_main_gated)
  );

  clock_gate shadow_gate (
    .clk(clk_shadow),
    .enable(main_enable),
    .scan_en(protection.scan_en),
    .gated_clk(clk_shadow_gated)
  );

  // Bit 0 of every copy runs on the free clock with a hold input, so that an
  // injected upset lands whether or not the bank is enabled at that edge.
  logic main_low;
  logic shadow_low;
  logic shadow_check_low;
  logic history_low;
  logic history_check_low;
  logic [WIDTH-1:1] main_high;
  logic [WIDTH-1:1] shadow_high;
  logic [CHECK_WIDTH-1:1] shadow_check_high;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      main_low <= RESET_VALUE[0];
    else
      main_low <= (main_enable ? selected[0] : main_low) ^ inject_main;

  always_ff @(posedge clk_main_gated or negedge rst_core_n)
    if (!rst_core_n)
      main_high <= RESET_VALUE[WIDTH-1:1];
    else
      main_high <= selected[WIDTH-1:1];

  // shadow bank
  always_ff @(posedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n) begin
      shadow_low <= RESET_VALUE[0];
      shadow_check_low <= RESET_CHECK[0];
    end else begin
      shadow_low <= (main_enable ? selected[0] : shadow_low) ^ inject_shadow ^ inject_shadow_late;
      shadow_check_low <= (main_enable ? check_next[0] : shadow_check_low) ^ inject_shadow_check;
    end

  always_ff @(posedge clk_shadow_gated or negedge rst_shadow_n)
    if (!rst_shadow_n) begin
      shadow_high <= RESET_VALUE[WIDTH-1:1];
      shadow_check_high <= RESET_CHECK[CHECK_WIDTH-1:1];
    end else begin
      shadow_high <= selected[WIDTH-1:1];
      shadow_check_high <= check_next[CHECK_WIDTH-1:1];
    end

  assign main_copy = {main_high, main_low};
  assign shadow_copy = {shadow_high, shadow_low};
  assign shadow_check = {shadow_check_high, shadow_check_low};

  // A late injection hides its flip from the comparator until the next
  // shadow edge, as an upset after the sample point would.
  logic shadow_late_hidden;

  always_ff @(posedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n)
      shadow_late_hidden <= 1'b0;
    else
      shadow_late_hidden <= inject_shadow_late;

  // delayed history enable
  // A spurious history update takes again the value that the history holds,
  // but a lost one leaves the history a value behind, so the enable of the
  // previous shadow edge is held twice and the two copies are ORed.
  (* keep *) logic delayed_enable0;
  (* keep *) logic delayed_enable1;

  always_ff @(posedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n) begin
      delayed_enable0 <= 1'b0;
      delayed_enable1 <= 1'b0;
    end else begin
      delayed_enable0 <= main_enable ^ inject_enable0;
      delayed_enable1 <= main_enable ^ inject_enable1;
    end

  assign history_capture = (delayed_enable0 || delayed_enable1) && protection.history_enable;

  // history bank, one clock gate a chunk
  always_ff @(posedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n) begin
      history_low <= RESET_VALUE[0];
      history_check_low <= RESET_CHECK[0];
    end else begin
      history_low <= (history_capture ? shadow_low : history_low) ^ inject_history;
      history_check_low <= (history_capture ? shadow_check_low : history_check_low) ^ inject_history_check;
    end

  assign history_data[0] = history_low;
  assign history_check[0] = history_check_low;

  logic [CHUNKS-1:0] chunk_uncorrectable;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : history_chunk
    localparam int DATA_LOW = 32 * chunk;
    localparam int DATA_WIDTH = chunk < CHUNKS - 1 ? 32 : LAST_WIDTH;
    localparam int CODE_WIDTH = chunk < CHUNKS - 1 ? 7 : LAST_CHECK_WIDTH;
    localparam int CHECK_LOW = 7 * chunk;
    localparam int FIRST = chunk == 0 ? 1 : 0;
    logic clk_history_gated;
    logic [DATA_WIDTH-1:FIRST] history_high;
    logic [CODE_WIDTH-1:FIRST] history_check_high;
    logic [DATA_WIDTH-1:0] unused_flip;
    logic unused_error;

    clock_gate history_gate (
      .clk(clk_shadow),
      .enable(history_capture),
      .scan_en(protection.scan_en),
      .gated_clk(clk_history_gated)
    );

    always_ff @(posedge clk_history_gated or negedge rst_shadow_n)
      if (!rst_shadow_n) begin
        history_high <= RESET_VALUE[DATA_LOW+FIRST+:DATA_WIDTH-FIRST];
        history_check_high <= RESET_CHECK[CHECK_LOW+FIRST+:CODE_WIDTH-FIRST];
      end else begin
        history_high <= shadow_copy[DATA_LOW+FIRST+:DATA_WIDTH-FIRST];
        history_check_high <= shadow_check[CHECK_LOW+FIRST+:CODE_WIDTH-FIRST];
      end

    assign history_data[DATA_LOW+FIRST+:DATA_WIDTH-FIRST] = history_high;
    assign history_check[CHECK_LOW+FIRST+:CODE_WIDTH-FIRST] = history_check_high;

    secded_decode #(
      .WIDTH(DATA_WIDTH),
      .CHECK_WIDTH(CODE_WIDTH)
    ) decoder (
      .data(history_data[DATA_LOW+:DATA_WIDTH]),
      .check(history_check[CHECK_LOW+:CODE_WIDTH]),
      .corrected(history[DATA_LOW+:DATA_WIDTH]),
      .flip(unused_flip),
      .error(unused_error),
      .uncorrectable(chunk_uncorrectable[chunk])
    );
  end

  assign uncorrectable = |chunk_uncorrectable;

  assign q = main_copy;
  assign mismatch = |(main_copy ^ shadow_copy ^ WIDTH'(shadow_late_hidden));

endmodule
