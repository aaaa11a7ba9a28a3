module icache
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,
  input logic cache_enable,

  // fetch port
  input logic fetch_read,
  input logic [31:2] fetch_address,
  output logic read_ready,
  output array_read_t array,

  // lookup of the word held in decode
  input logic decode_valid,
  input logic [31:2] decode_pc,
  input array_read_t decode_array,
  input logic decode_allowed,
  input logic decode_release,
  output logic instruction_ready,
  output logic [31:0] instruction,
  output logic refetch,

  // whole-cache invalidation for FENCE.I
  input logic invalidate_all,
  output logic idle,
  output logic correction,

  // link
  output logic read_request,
  output logic read_line,
  output logic [31:0] read_address,
  input logic read_grant,
  input logic response_valid,
  input logic [63:0] response_data,
  input logic [13:0] response_check,
  output logic response_consume,

  output logic mismatch,
  output logic uncorrectable
);

  cache_control_t control;
  cache_control_t control_next;
  cache_write_t write;
  cache_write_t write_next;
  fetch_override_t override;
  fetch_override_t override_next;
  logic [8:0] last_read;
  logic [8:0] last_read_history;
  logic sweep_start;
  logic enable_start;
  logic [3:0] field_mismatch;
  logic [3:0] field_uncorrectable;

  // lookup
  logic [5:0] set;
  logic [8:0] word_address;
  logic [TAG_WIDTH-1:0] tag;
  logic [1:0] parity_ok;
  logic [1:0] way_hit;
  logic [1:0] way_error;
  logic [1:0] way_uncorrectable;
  logic [31:0] way_word [2];
  logic [6:0] way_check [2];
  logic [31:0] way_corrected [2];
  logic [22:0] way_entry [2];
  logic hit;
  logic hit_way;
  logic cached;
  logic override_hit;
  logic needs_uncached;
  logic needs_correction;
  logic needs_miss;
  logic [1:0] bad_ways;
  logic victim;

  assign set = decode_pc[10:5];
  assign word_address = decode_pc[10:2];
  assign tag = decode_pc[31:11];
  assign way_entry[0] = decode_array.tag_way0;
  assign way_entry[1] = decode_array.tag_way1;
  assign way_word[0] = decode_array.words[31:0];
  assign way_word[1] = decode_array.words[63:32];
  assign way_check[0] = decode_array.checks[6:0];
  assign way_check[1] = decode_array.checks[13:7];

  for (genvar way = 0; way < 2; way++) begin : lookup
    logic [40:0] flip;
    logic [40:0] corrected;
    logic code_uncorrectable;

    assign parity_ok[way] = tag_parity(way_entry[way][20:0], way_entry[way][21], set) == way_entry[way][22];
    assign way_hit[way] = way_entry[way][21] && way_entry[way][20:0] == tag && parity_ok[way];

    // the word address is folded into the code, so a word read from the wrong
    // row shows as an error in an address bit, which is not corrected
    secded_decode #(
      .WIDTH(FOLDED_WIDTH),
      .CHECK_WIDTH(WORD_CHECK_WIDTH)
    ) word_decoder (
      .data({word_address, way_word[way]}),
      .check(way_check[way]),
      .corrected(corrected),
      .flip(flip),
      .error(way_error[way]),
      .uncorrectable(code_uncorrectable)
    );

    assign way_corrected[way] = corrected[31:0];
    assign way_uncorrectable[way] = code_uncorrectable || (|flip[40:32]);
  end

  assign hit = |way_hit;
  assign hit_way = !way_hit[0];
  assign cached = !decode_pc[31] && control.enabled;
  assign override_hit = override.valid && override.pc == decode_pc;

  assign needs_uncached = decode_valid && !override_hit && !cached;
  assign needs_correction = decode_valid && !override_hit && cached && hit && way_error[hit_way] && !way_uncorrectable[hit_way];
  assign needs_miss = decode_valid && !override_hit && cached && !(hit && !way_uncorrectable[hit_way]);

  assign instruction_ready = decode_valid && !enable_start && (override_hit || (cached && hit && !way_error[hit_way]));
  assign instruction = override_hit ? override.word : way_word[hit_way];

  // a line whose tag fails parity, or whose word cannot be corrected, is dropped
  assign bad_ways[0] = !parity_ok[0] || (way_hit[0] && way_uncorrectable[0]);
  assign bad_ways[1] = !parity_ok[1] || (way_hit[1] && !way_hit[0] && way_uncorrectable[1]);

  // replacement: a bad or empty way first, else the way filled least recently
  always_comb
    if (bad_ways[0] || !way_entry[0][21])
      victim = 1'b0;
    else if (bad_ways[1] || !way_entry[1][21])
      victim = 1'b1;
    else
      victim = decode_array.lru;

  // response word of the refill or of an uncached fetch
  logic [31:0] response_word;
  logic [6:0] response_word_check;
  logic [31:0] response_corrected;
  logic [6:0] fold;
  logic [8:0] fill_address;

  assign response_word = control.count[0] ? response_data[63:32] : response_data[31:0];
  assign response_word_check = control.count[0] ? response_check[13:7] : response_check[6:0];
  assign fill_address = {control.address[10:5], control.count[2:0]};

  secded_decode #(
    .WIDTH(32),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) response_decoder (
    .data(response_word),
    .check(response_word_check),
    .corrected(response_corrected),
    .flip(),
    .error(),
    .uncorrectable()
  );

  secded_encode #(
    .WIDTH(FOLDED_WIDTH),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) address_fold (
    .data({fill_address, 32'd0}),
    .check(fold)
  );

  // check bits of the corrected word
  logic [6:0] corrected_check;

  secded_encode #(
    .WIDTH(FOLDED_WIDTH),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) correction_encoder (
    .data({word_address, way_corrected[hit_way]}),
    .check(corrected_check)
  );

  // controller
  logic take_action;
  logic take_miss;
  logic take_correction;
  logic take_uncached;

  // A sweep starts at the edge at which the controller leaves CACHE_IDLE for
  // CACHE_SWEEP, after FENCE.I or when the enable of a disabled cache takes
  // effect. No word or tag entry read at or before that edge is used after
  // it: the macros are not read at that edge, and the words in F and D are
  // dropped and fetched again once the sweep has ended. After FENCE.I the
  // redirect from execute drops them; at an enable the refetch does, and the
  // word in D does not issue at that edge.
  assign sweep_start = control.state == CACHE_IDLE && (control.enabled != cache_enable ? cache_enable : invalidate_all);
  assign enable_start = control.state == CACHE_IDLE && !control.enabled && cache_enable;
  assign take_action = control.state == CACHE_IDLE && control.enabled == cache_enable && !invalidate_all;
  assign take_correction = take_action && needs_correction;
  assign take_miss = take_action && needs_miss && decode_allowed;
  assign take_uncached = take_action && needs_uncached && decode_allowed;

  always_comb begin
    control_next = control;
    write_next = '0;
    override_next = override;
    read_request = 1'b0;
    response_consume = 1'b0;
    correction = 1'b0;

    if (decode_release)
      override_next.valid = 1'b0;

    case (control.state)
      CACHE_IDLE:
        if (control.enabled != cache_enable) begin
          control_next.enabled = cache_enable;
          if (cache_enable) begin
            control_next.state = CACHE_SWEEP;
            control_next.count = '0;
          end
        end else if (invalidate_all) begin
          control_next.state = CACHE_SWEEP;
          control_next.count = '0;
        end else if (take_correction) begin
          write_next.valid = 1'b1;
          write_next.data_write = 1'b1;
          write_next.address = word_address;
          write_next.word = way_corrected[hit_way];
          write_next.check = corrected_check;
          write_next.way = hit_way ? 2'b10 : 2'b01;
          override_next.valid = 1'b1;
          override_next.pc = decode_pc;
          override_next.word = way_corrected[hit_way];
          correction = 1'b1;
        end else if (take_miss) begin
          if (|bad_ways) begin
            write_next.valid = 1'b1;
            write_next.tag_write = 1'b1;
            write_next.address = {set, 3'd0};
            write_next.way = bad_ways;
            write_next.tag_parity = tag_parity('0, 1'b0, set);
            correction = 1'b1;
          end
          control_next.state = CACHE_REQUEST;
          control_next.address = {decode_pc[31:5], 3'd0};
          control_next.way = victim;
          control_next.line = 1'b1;
        end else if (take_uncached) begin
          control_next.state = CACHE_REQUEST;
          control_next.address = decode_pc;
          control_next.line = 1'b0;
        end
      CACHE_SWEEP: begin
        write_next.valid = 1'b1;
        write_next.tag_write = 1'b1;
        write_next.address = {control.count, 3'd0};
        write_next.way = 2'b11;
        write_next.tag_parity = tag_parity('0, 1'b0, control.count);
        write_next.lru_write = 1'b1;
        control_next.count = control.count + 6'd1;
        if (control.count == 6'd63)
          control_next.state = CACHE_IDLE;
      end
      CACHE_REQUEST: begin
        read_request = 1'b1;
        if (read_grant) begin
          control_next.state = control.line ? CACHE_FILL : CACHE_WORD;
          control_next.count = '0;
        end
      end
      CACHE_WORD:
        if (response_valid) begin
          response_consume = 1'b1;
          override_next.valid = 1'b1;
          override_next.pc = control.address;
          override_next.word = response_corrected;
          control_next.state = CACHE_IDLE;
        end
      CACHE_FILL:
        if (response_valid) begin
          write_next.valid = 1'b1;
          write_next.data_write = 1'b1;
          write_next.address = fill_address;
          write_next.word = response_word;
          write_next.check = response_word_check ^ fold;
          write_next.way = control.way ? 2'b10 : 2'b01;
          response_consume = control.count[0];
          control_next.count = control.count + 6'd1;
          if (control.count == 6'd7)
            control_next.state = CACHE_TAG;
        end
      default: begin
        write_next.valid = 1'b1;
        write_next.tag_write = 1'b1;
        write_next.address = {control.address[10:5], 3'd0};
        write_next.way = control.way ? 2'b10 : 2'b01;
        write_next.tag = control.address[31:11];
        write_next.tag_valid = 1'b1;
        write_next.tag_parity = tag_parity(control.address[31:11], 1'b1, control.address[10:5]);
        write_next.lru_write = 1'b1;
        write_next.lru = !control.way;
        control_next.state = CACHE_IDLE;
      end
    endcase
  end

  assign refetch = take_miss || enable_start;
  assign read_line = control.line;
  assign read_address = {control.address, 2'b00};
  assign idle = control.state == CACHE_IDLE;

  // Fetch reads wait while a line is on its way in, so the refetch of the
  // missed word cannot see the old line a second time, and at the edge at
  // which a sweep starts.
  assign read_ready = !write.valid && !sweep_start && (control.state == CACHE_IDLE || ((control.state == CACHE_REQUEST || control.state == CACHE_WORD) && !control.line));

  // protected state
  stage_register #(
    .WIDTH($bits(cache_control_t)),
    .RESET_VALUE({1'b1, CACHE_SWEEP, 6'd0, 30'd0, 4'b0000}),
    .FIELD(FIELD_ICACHE_CONTROL)
  ) control_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(1'b1),
    .d(control_next),
    .q(control),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  stage_register #(
    .WIDTH($bits(cache_write_t)),
    .FIELD(FIELD_ICACHE_WRITE)
  ) write_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(write.valid || write_next.valid),
    .d(write_next),
    .q(write),
    .history(),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  stage_register #(
    .WIDTH($bits(fetch_override_t)),
    .FIELD(FIELD_DECODE_OVERRIDE)
  ) override_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(override.valid || override_next.valid),
    .d(override_next),
    .q(override),
    .history(),
    .mismatch(field_mismatch[2]),
    .uncorrectable(field_uncorrectable[2])
  );

  // macro ports
  logic read_now;
  logic data_write_now;
  logic tag_write_now;
  logic data_write_request;
  logic tag_write_request;
  logic write_allowed;
  logic data_access;
  logic tag_access;
  logic [8:0] macro_address;
  logic data_armed;
  logic tag_armed;
  logic [63:0] data_in;
  logic [63:0] data_mask;
  logic [63:0] tag_in;
  logic [63:0] tag_mask;
  logic [63:0] tag_out;
  logic [15:0] check_out;

  // Writes come straight from the write register and stop at the freeze and
  // restore edges. Reads go on at the freeze edge, since at the restore edge
  // every macro reads its last-read address again, so that its output is
  // what it was before the error.
  assign read_now = protection.restore || fetch_read;
  assign data_write_now = write.valid && write.data_write && protection.storage_write_enable;
  assign tag_write_now = write.valid && write.tag_write && protection.storage_write_enable;
  assign macro_address = protection.restore ? last_read_history : (write.valid ? write.address : fetch_address[10:2]);

  // MEN and WEN follow the write register alone, and only the bit mask waits
  // for the error sample: the mask's setup at the macro is about 1.3 ns
  // shorter than WEN's at the slow corner. A blocked write leaves MEN and WEN
  // set with an empty mask, which changes no bit, and the output is then what
  // the same access gives without WEN: the word read where REN is set, and
  // the last word read where it is not.
  assign data_write_request = write.valid && write.data_write;
  assign tag_write_request = write.valid && write.tag_write;
  assign write_allowed = protection.storage_write_enable;
  assign data_access = read_now || data_write_request;
  assign tag_access = read_now || tag_write_request;

  stage_register #(
    .WIDTH(9),
    .FIELD(FIELD_ICACHE_READ)
  ) last_read_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(fetch_read),
    .d(fetch_address[10:2]),
    .q(last_read),
    .history(last_read_history),
    .mismatch(field_mismatch[3]),
    .uncorrectable(field_uncorrectable[3])
  );

  // injected faults of the next data word and the next tag entry written
  tmr_register #(
    .WIDTH(1)
  ) data_armed_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable((protection.inject.valid && protection.inject.copy == COPY_ICACHE_DATA) || data_write_now),
    .d(protection.inject.valid && protection.inject.copy == COPY_ICACHE_DATA),
    .inject(triple_inject(protection.inject, TRIPLE_ICACHE_DATA_ARMED)),
    .q(data_armed)
  );

  tmr_register #(
    .WIDTH(1)
  ) tag_armed_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable((protection.inject.valid && protection.inject.copy == COPY_ICACHE_TAG) || tag_write_now),
    .d(protection.inject.valid && protection.inject.copy == COPY_ICACHE_TAG),
    .inject(triple_inject(protection.inject, TRIPLE_ICACHE_TAG_ARMED)),
    .q(tag_armed)
  );

  assign data_in = {write.word[31:1], write.word[0] ^ data_armed, write.word[31:1], write.word[0] ^ data_armed};
  assign data_mask = {{32{write.way[1] && write_allowed}}, {32{write.way[0] && write_allowed}}};
  assign tag_in = {9'd0, write.tag_parity ^ tag_armed, write.tag_valid, write.tag, 8'd0, write.lru, write.tag_parity ^ tag_armed, write.tag_valid, write.tag};
  assign tag_mask = {9'd0, {23{write.way[1] && write_allowed}}, 8'd0, write.lru_write && write_allowed, {23{write.way[0] && write_allowed}}};

  sram_512x64 data_macro (
    .clk(clk_core),
    .enable(data_access),
    .write(data_write_request),
    .read(read_now),
    .address(macro_address),
    .write_data(data_in),
    .write_mask(data_mask),
    .read_data(array.words)
  );

  sram_512x16 check_macro (
    .clk(clk_core),
    .enable(data_access),
    .write(data_write_request),
    .read(read_now),
    .address(macro_address),
    .write_data({2'b00, write.check, write.check}),
    .write_mask({2'b00, {7{write.way[1] && write_allowed}}, {7{write.way[0] && write_allowed}}}),
    .read_data(check_out)
  );

  sram_64x64 tag_macro (
    .clk(clk_core),
    .enable(tag_access),
    .write(tag_write_request),
    .read(read_now),
    .address(macro_address[8:3]),
    .write_data(tag_in),
    .write_mask(tag_mask),
    .read_data(tag_out)
  );

  assign array.checks = check_out[13:0];
  assign array.tag_way1 = tag_out[54:32];
  assign array.lru = tag_out[23];
  assign array.tag_way0 = tag_out[22:0];

  assign mismatch = |field_mismatch;
  assign uncorrectable = |field_uncorrectable;

endmodule
