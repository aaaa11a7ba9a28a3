module dcache
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,
  input logic cache_enable,

  // read of the instruction that enters memory
  input logic read_request,
  input logic [31:0] read_address,
  input logic port_needed_next,
  output logic read_ready,

  // memory stage
  input logic memory_valid,
  input logic memory_advance,
  input logic [31:0] memory_address,
  output logic memory_hold,
  output array_read_t array,
  output logic snapshot_match,
  output logic snapshot_way,
  output logic [31:0] snapshot_word,

  // write-back stage
  input logic writeback_valid,
  input logic writeback_load,
  input logic writeback_store,
  input logic [2:0] writeback_funct3,
  input logic [31:0] writeback_address,
  input logic [31:0] writeback_store_data,
  input array_read_t writeback_array,
  input logic writeback_snapshot_match,
  input logic writeback_snapshot_way,
  input logic [31:0] writeback_snapshot_word,
  output logic writeback_done,
  output logic [31:0] writeback_word,
  output logic pending_empty,
  output logic correction,

  // link
  output logic store_request,
  output logic [31:0] store_address,
  output logic [31:0] store_data,
  output logic [3:0] store_strobes,
  input logic store_grant,
  output logic link_read_request,
  output logic link_read_line,
  output logic [31:0] link_read_address,
  input logic link_read_grant,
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
  writeback_override_t override;
  writeback_override_t override_next;
  pending_t pending;
  pending_t pending_next;
  logic [8:0] last_read;
  logic [8:0] last_read_history;
  logic [4:0] field_mismatch;
  logic [4:0] field_uncorrectable;

  // lookup in write-back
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
  logic [1:0] bad_ways;
  logic victim;

  assign set = writeback_address[10:5];
  assign word_address = writeback_address[10:2];
  assign tag = writeback_address[31:11];
  assign way_entry[0] = writeback_array.tag_way0;
  assign way_entry[1] = writeback_array.tag_way1;
  assign way_word[0] = writeback_array.words[31:0];
  assign way_word[1] = writeback_array.words[63:32];
  assign way_check[0] = writeback_array.checks[6:0];
  assign way_check[1] = writeback_array.checks[13:7];

  for (genvar way = 0; way < 2; way++) begin : lookup
    logic [40:0] flip;
    logic [40:0] corrected;
    logic code_uncorrectable;

    assign parity_ok[way] = tag_parity(way_entry[way][20:0], way_entry[way][21], set) == way_entry[way][22];
    assign way_hit[way] = way_entry[way][21] && way_entry[way][20:0] == tag && parity_ok[way];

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
  assign bad_ways[0] = !parity_ok[0] || (way_hit[0] && way_uncorrectable[0]);
  assign bad_ways[1] = !parity_ok[1] || (way_hit[1] && !way_hit[0] && way_uncorrectable[1]);

  always_comb
    if (bad_ways[0] || !way_entry[0][21])
      victim = 1'b0;
    else if (bad_ways[1] || !way_entry[1][21])
      victim = 1'b1;
    else
      victim = writeback_array.lru;

  // merge of older stores
  // A store that is older than the access and not yet in the macro is either
  // in the pending register now, or was there when the access left memory.
  logic cached;
  logic memory_op;
  logic current_match;
  logic word_known;
  logic [31:0] base_word;
  logic base_hit;
  logic base_way;
  logic clean_hit;

  assign cached = !writeback_address[31] && control.enabled;
  assign memory_op = writeback_valid && (writeback_load || writeback_store);
  assign current_match = pending.valid && pending.hit && pending.address == writeback_address[31:2];
  assign clean_hit = cached && hit && !way_error[hit_way];
  assign word_known = override.valid || (cached && (current_match || writeback_snapshot_match || clean_hit));

  always_comb
    if (override.valid) begin
      base_word = override.word;
      base_hit = override.hit;
      base_way = override.way;
    end else if (current_match) begin
      base_word = pending.word;
      base_hit = 1'b1;
      base_way = pending.way;
    end else if (writeback_snapshot_match) begin
      base_word = writeback_snapshot_word;
      base_hit = 1'b1;
      base_way = writeback_snapshot_way;
    end else begin
      base_word = way_word[hit_way];
      base_hit = clean_hit;
      base_way = hit_way;
    end

  assign writeback_word = base_word;

  // store word with the bytes of the store merged in
  logic [3:0] strobes;
  logic [31:0] aligned_data;
  logic [31:0] merged;
  logic [6:0] merged_check;

  always_comb
    case (writeback_funct3[1:0])
      2'b00: strobes = 4'b0001 << writeback_address[1:0];
      2'b01: strobes = 4'b0011 << writeback_address[1:0];
      default: strobes = 4'b1111;
    endcase

  assign aligned_data = writeback_store_data << {writeback_address[1:0], 3'b000};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : merge
    assign merged[8*byte_index+:8] = strobes[byte_index] ? aligned_data[8*byte_index+:8] : base_word[8*byte_index+:8];
  end

  secded_encode #(
    .WIDTH(FOLDED_WIDTH),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) merged_encoder (
    .data({word_address, merged}),
    .check(merged_check)
  );

  // what the access needs
  logic needs_correction;
  logic needs_invalidate;
  logic needs_line;
  logic needs_word;
  logic store_ready;
  logic pending_completing;
  logic pending_accept;

  assign needs_correction = memory_op && cached && !word_known && hit && way_error[hit_way] && !way_uncorrectable[hit_way];
  assign needs_invalidate = memory_op && cached && !word_known && !needs_correction && (|bad_ways);
  assign needs_line = writeback_valid && writeback_load && cached && !word_known && !needs_correction;
  assign needs_word = writeback_valid && writeback_load && !cached && !override.valid;
  assign store_ready = override.valid || !cached || word_known || (!hit && !(|bad_ways));

  assign pending_completing = pending.valid && !pending.cache_pending && (pending.link_issued || store_grant);
  assign pending_accept = !pending.valid || pending_completing;
  assign pending_empty = !pending.valid;

  always_comb
    if (!writeback_valid)
      writeback_done = 1'b1;
    else if (writeback_load)
      writeback_done = word_known;
    else if (writeback_store)
      writeback_done = store_ready && pending_accept;
    else
      writeback_done = 1'b1;

  // response word of a refill or an uncached load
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

  logic [6:0] corrected_check;

  secded_encode #(
    .WIDTH(FOLDED_WIDTH),
    .CHECK_WIDTH(WORD_CHECK_WIDTH)
  ) correction_encoder (
    .data({word_address, way_corrected[hit_way]}),
    .check(corrected_check)
  );

  // controller
  logic take_correction;
  logic take_invalidate;
  logic take_line;
  logic take_word;
  logic take_enable;
  logic issue_pending;
  logic urgent;
  logic write_now;
  logic reread_now;

  assign take_enable = control.state == CACHE_IDLE && control.enabled != cache_enable && !pending.valid && !memory_op;
  assign take_correction = control.state == CACHE_IDLE && !take_enable && needs_correction;
  assign take_invalidate = control.state == CACHE_IDLE && !take_enable && needs_invalidate && !pending.valid;
  assign take_line = control.state == CACHE_IDLE && !take_enable && needs_line && !needs_invalidate && !pending.valid;
  assign take_word = control.state == CACHE_IDLE && !take_enable && needs_word && !pending.valid;

  // The pending store takes the port in a cycle in which no load or store
  // can enter memory, unless something older waits for it.
  assign urgent = memory_op || control.enabled != cache_enable;
  assign issue_pending = control.state == CACHE_IDLE && pending.valid && pending.cache_pending && !take_correction && !take_invalidate && (urgent || !port_needed_next);

  always_comb begin
    control_next = control;
    write_next = '0;
    override_next = override;
    link_read_request = 1'b0;
    response_consume = 1'b0;
    correction = 1'b0;

    if (writeback_done && writeback_valid)
      override_next.valid = 1'b0;

    case (control.state)
      CACHE_IDLE:
        if (take_enable) begin
          control_next.enabled = cache_enable;
          if (cache_enable) begin
            control_next.state = CACHE_SWEEP;
            control_next.count = '0;
          end
        end else if (take_correction) begin
          write_next.valid = 1'b1;
          write_next.data_write = 1'b1;
          write_next.address = word_address;
          write_next.word = way_corrected[hit_way];
          write_next.check = corrected_check;
          write_next.way = hit_way ? 2'b10 : 2'b01;
          override_next.valid = 1'b1;
          override_next.hit = 1'b1;
          override_next.way = hit_way;
          override_next.word = way_corrected[hit_way];
          correction = 1'b1;
        end else if (take_invalidate) begin
          write_next.valid = 1'b1;
          write_next.tag_write = 1'b1;
          write_next.address = {set, 3'd0};
          write_next.way = bad_ways;
          write_next.tag_parity = tag_parity('0, 1'b0, set);
          correction = 1'b1;
          if (writeback_load) begin
            control_next.state = CACHE_REQUEST;
            control_next.address = writeback_address[31:2];
            control_next.way = victim;
            control_next.line = 1'b1;
          end else begin
            override_next.valid = 1'b1;
            override_next.hit = 1'b0;
            override_next.word = way_word[hit_way];
          end
        end else if (take_line) begin
          control_next.state = CACHE_REQUEST;
          control_next.address = writeback_address[31:2];
          control_next.way = victim;
          control_next.line = 1'b1;
        end else if (take_word) begin
          control_next.state = CACHE_REQUEST;
          control_next.address = writeback_address[31:2];
          control_next.line = 1'b0;
        end else if (issue_pending) begin
          write_next.valid = 1'b1;
          write_next.data_write = 1'b1;
          write_next.address = pending.address[10:2];
          write_next.word = pending.word;
          write_next.check = pending.check;
          write_next.way = pending.way ? 2'b10 : 2'b01;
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
        link_read_request = 1'b1;
        if (link_read_grant) begin
          control_next.state = control.line ? CACHE_FILL : CACHE_WORD;
          control_next.count = '0;
        end
      end
      CACHE_WORD:
        if (response_valid) begin
          response_consume = 1'b1;
          override_next.valid = 1'b1;
          override_next.hit = 1'b0;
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
          if (control.count[2:0] == control.address[4:2]) begin
            override_next.valid = 1'b1;
            override_next.hit = 1'b1;
            override_next.way = control.way;
            override_next.word = response_corrected;
          end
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

    // A write while memory holds an access it has already read makes that
    // access read again before it moves on.
    if (write.valid && memory_valid && !memory_advance)
      control_next.reread = 1'b1;
    else if (reread_now)
      control_next.reread = 1'b0;
  end

  assign link_read_line = control.line;
  assign link_read_address = control.line ? {control.address[31:5], 5'd0} : {control.address, 2'b00};

  // pending register
  always_comb begin
    pending_next = pending;
    if (issue_pending) begin
      pending_next.cache_pending = 1'b0;
      pending_next.cache_issued = 1'b1;
    end else if (pending.cache_issued) begin
      pending_next.cache_issued = 1'b0;
    end
    if (store_grant)
      pending_next.link_issued = 1'b1;
    if (pending_completing)
      pending_next.valid = 1'b0;
    if (writeback_valid && writeback_store && writeback_done) begin
      pending_next.valid = 1'b1;
      pending_next.address = writeback_address[31:2];
      pending_next.word = merged;
      pending_next.strobes = strobes;
      pending_next.way = base_way;
      pending_next.check = merged_check;
      pending_next.hit = cached && base_hit;
      pending_next.cache_pending = cached && base_hit;
      pending_next.cache_issued = 1'b0;
      pending_next.link_issued = 1'b0;
    end
  end

  assign store_request = pending.valid && !pending.link_issued;
  assign store_address = {pending.address, 2'b00};
  assign store_data = pending.word;
  assign store_strobes = pending.strobes;

  // snapshot of the pending register for the access in memory
  assign snapshot_match = pending.valid && pending.hit && pending.address == memory_address[31:2];
  assign snapshot_way = pending.way;
  assign snapshot_word = pending.word;

  // port
  // Reads wait while a line or a sweep is being written, and while the write
  // register holds a write for the coming edge.
  logic array_busy;
  logic port_free;
  logic drain_writing;

  assign array_busy = control.state == CACHE_SWEEP || control.state == CACHE_FILL || control.state == CACHE_TAG;
  assign port_free = !write.valid && !array_busy;
  assign read_ready = port_free && !control.reread;
  assign reread_now = control.reread && port_free;
  assign write_now = write.valid && protection.storage_write_enable;

  // An access in memory stays there while a line or a sweep is written, at
  // every other write edge but a drain, and at the edge where the cache is
  // enabled, and then reads again, because its read no longer shows the set.
  // At a drain edge it may leave, since the pending register that it takes
  // along still holds the drained store.
  assign drain_writing = pending.cache_issued;
  assign memory_hold = control.reread || array_busy || (write.valid && !drain_writing) || (take_enable && cache_enable);

  // protected state
  stage_register #(
    .WIDTH($bits(cache_control_t)),
    .RESET_VALUE({1'b1, CACHE_SWEEP, 6'd0, 30'd0, 4'b0000}),
    .FIELD(FIELD_DCACHE_CONTROL)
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
    .FIELD(FIELD_DCACHE_WRITE)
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
    .WIDTH($bits(writeback_override_t)),
    .FIELD(FIELD_WRITEBACK_OVERRIDE)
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

  stage_register #(
    .WIDTH($bits(pending_t)),
    .FIELD(FIELD_PENDING)
  ) pending_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(pending.valid || pending_next.valid),
    .d(pending_next),
    .q(pending),
    .history(),
    .mismatch(field_mismatch[3]),
    .uncorrectable(field_uncorrectable[3])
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
  logic [8:0] read_row;
  logic [8:0] macro_address;
  logic data_armed;
  logic tag_armed;
  logic [63:0] data_in;
  logic [63:0] data_mask;
  logic [63:0] tag_in;
  logic [63:0] tag_mask;
  logic [63:0] tag_out;
  logic [15:0] check_out;

  assign read_row = reread_now ? memory_address[10:2] : read_address[10:2];
  assign read_now = protection.restore || read_request || reread_now;
  assign data_write_now = write_now && write.data_write;
  assign tag_write_now = write_now && write.tag_write;
  assign macro_address = protection.restore ? last_read_history : (write.valid ? write.address : read_row);

  // MEN and WEN follow the write register alone, and only the bit mask waits
  // for the error sample, as in the instruction cache.
  assign data_write_request = write.valid && write.data_write;
  assign tag_write_request = write.valid && write.tag_write;
  assign write_allowed = protection.storage_write_enable;
  assign data_access = read_now || data_write_request;
  assign tag_access = read_now || tag_write_request;

  stage_register #(
    .WIDTH(9),
    .FIELD(FIELD_DCACHE_READ)
  ) last_read_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(read_request || reread_now),
    .d(read_row),
    .q(last_read),
    .history(last_read_history),
    .mismatch(field_mismatch[4]),
    .uncorrectable(field_uncorrectable[4])
  );

  tmr_register #(
    .WIDTH(1)
  ) data_armed_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable((protection.inject.valid && protection.inject.copy == COPY_DCACHE_DATA) || data_write_now),
    .d(protection.inject.valid && protection.inject.copy == COPY_DCACHE_DATA),
    .inject(triple_inject(protection.inject, TRIPLE_DCACHE_DATA_ARMED)),
    .q(data_armed)
  );

  tmr_register #(
    .WIDTH(1)
  ) tag_armed_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable((protection.inject.valid && protection.inject.copy == COPY_DCACHE_TAG) || tag_write_now),
    .d(protection.inject.valid && protection.inject.copy == COPY_DCACHE_TAG),
    .inject(triple_inject(protection.inject, TRIPLE_DCACHE_TAG_ARMED)),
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
