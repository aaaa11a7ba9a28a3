module stage_register
  import monywa_pkg::*;
#(
  parameter int WIDTH = 1,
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
  logic [CHECK_WIDTH-1:0] history_check;
  logic [CHECK_WIDTH-1:0] check_next;
  logic [WIDTH-1:0] selected;
  logic main_enable;
  logic history_capture;
  logic [1:0] enable_previous;
  logic clk_history_gated;

  // injection decode
  logic field_selected;
  logic inject_main;
  logic inject_shadow;
  logic inject_history;
  logic inject_check;

  assign field_selected = protection.inject.valid && protection.inject.field == 8'(FIELD);
  assign inject_main = field_selected && protection.inject.copy == COPY_MAIN;
  assign inject_shadow = field_selected && protection.inject.copy == COPY_SHADOW;
  assign inject_history = field_selected && protection.inject.copy == COPY_HISTORY;
  assign inject_check = field_selected && protection.inject.copy == COPY_HISTORY_CHECK;

  // restore input
  assign selected = protection.restore ? history : d;
  assign main_enable = (enable && !protection.hold) || protection.restore;

  // A spurious history update is harmless, a lost one is not, so the delayed
  // enable is held twice and the two copies are ORed.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      enable_previous <= 2'b00;
    else
      enable_previous <= {2{main_enable}};

  assign history_capture = (enable_previous[0] || enable_previous[1]) && protection.history_enable;

  // history clock gate
  clock_gate history_gate (
    .clk(clk_core),
    .enable(history_capture),
    .scan_en(protection.scan_en),
    .gated_clk(clk_history_gated)
  );

  // Bit 0 of every copy runs on the free clock with a hold input, so that an
  // injected upset lands whether or not the bank is enabled at that edge.
  logic main_low;
  logic shadow_low;
  logic history_low;
  logic check_low;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      main_low <= RESET_VALUE[0];
    else
      main_low <= (main_enable ? selected[0] : main_low) ^ inject_main;

  always_ff @(posedge clk_shadow or negedge rst_shadow_n)
    if (!rst_shadow_n)
      shadow_low <= RESET_VALUE[0];
    else
      shadow_low <= (main_enable ? selected[0] : shadow_low) ^ inject_shadow;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      history_low <= RESET_VALUE[0];
      check_low <= RESET_CHECK[0];
    end else begin
      history_low <= (history_capture ? main_copy[0] : history_low) ^ inject_history;
      check_low <= (history_capture ? check_next[0] : check_low) ^ inject_check;
    end

  if (WIDTH > 1) begin : upper_bits
    logic [WIDTH-1:1] main_high;
    logic [WIDTH-1:1] shadow_high;
    logic [WIDTH-1:1] history_high;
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


    always_ff @(posedge clk_main_gated or negedge rst_core_n)
      if (!rst_core_n)
        main_high <= RESET_VALUE[WIDTH-1:1];
      else
        main_high <= selected[WIDTH-1:1];

    always_ff @(posedge clk_shadow_gated or negedge rst_shadow_n)
      if (!rst_shadow_n)
        shadow_high <= RESET_VALUE[WIDTH-1:1];
      else
        shadow_high <= selected[WIDTH-1:1];

    always_ff @(posedge clk_history_gated or negedge rst_core_n)
      if (!rst_core_n)
        history_high <= RESET_VALUE[WIDTH-1:1];
      else
        history_high <= main_copy[WIDTH-1:1];

    assign main_copy = {main_high, main_low};
    assign shadow_copy = {shadow_high, shadow_low};
    assign history_data = {history_high, history_low};
  end else begin : single_bit
    assign main_copy = main_low;
    assign shadow_copy = shadow_low;
    assign history_data = history_low;
  end

  logic [CHECK_WIDTH-1:1] check_high;

  always_ff @(posedge clk_history_gated or negedge rst_core_n)
    if (!rst_core_n)
      check_high <= RESET_CHECK[CHECK_WIDTH-1:1];
    else
      check_high <= check_next[CHECK_WIDTH-1:1];

  assign history_check = {check_high, check_low};

  // history code
  logic [CHUNKS-1:0] chunk_uncorrectable;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : code
    localparam int DATA_LOW = 32 * chunk;
    localparam int DATA_WIDTH = chunk < CHUNKS - 1 ? 32 : LAST_WIDTH;
    localparam int CODE_WIDTH = chunk < CHUNKS - 1 ? 7 : LAST_CHECK_WIDTH;
    localparam int CHECK_LOW = 7 * chunk;
    logic [DATA_WIDTH-1:0] unused_flip;
    logic unused_error;

    secded_encode #(
      .WIDTH(DATA_WIDTH),
      .CHECK_WIDTH(CODE_WIDTH)
    ) encoder (
      .data(main_copy[DATA_LOW+:DATA_WIDTH]),
      .check(check_next[CHECK_LOW+:CODE_WIDTH])
    );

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
  assign mismatch = |(main_copy ^ shadow_copy);

  // The restore path from the history copy is false for hold into the shadow
  // copy, which rests on the history never changing while it is selected.
  history_stable_while_selected: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !$past(protection.restore && !inject_history && !inject_check)
      || (history_data == $past(history_data) && history_check == $past(history_check))
  );

endmodule
