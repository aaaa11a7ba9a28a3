module cluster_link #(
  parameter int NUM_CORES = 2
) (
  input  logic clk,
  input  logic rst_n,

  output logic request_valid,
  output logic [63:0] request_data,
  input  logic request_ready,
  input  logic response_valid,
  input  logic [63:0] response_data,

  input  logic [NUM_CORES-1:0] core_req_valid,
  input  logic [NUM_CORES-1:0][63:0] core_req_data,
  input  logic [NUM_CORES-1:0] core_req_last,
  output logic [NUM_CORES-1:0] core_req_ready,
  output logic [NUM_CORES-1:0] core_rsp_valid,
  output logic [63:0] core_rsp_data,
  output logic [13:0] core_rsp_check,

  input  logic [NUM_CORES-1:0] error_event,
  input  logic [NUM_CORES-1:0] correction_event,
  input  logic [NUM_CORES-1:0] core_stopped,
  output logic [NUM_CORES-1:0][1:0] cache_enable,
  output logic [NUM_CORES-1:0] inject_valid,
  output logic [NUM_CORES-1:0][3:0] inject_copy,
  output logic [NUM_CORES-1:0][7:0] inject_field,

  output logic [8:0][2:0] port_inject,
  output logic [NUM_CORES-1:0][2:0] interrupt_inject,
  output logic [2:0] reset_core_inject,
  output logic [2:0] reset_shadow_inject
);

  localparam int SOURCES = NUM_CORES + 2;
  localparam int REPLY_SOURCE = NUM_CORES;
  localparam int ALARM_SOURCE = NUM_CORES + 1;
  localparam int SOURCE_WIDTH = $clog2(SOURCES);

  localparam logic [3:0] OPCODE_READ_DATA = 4'h4;
  localparam logic [3:0] OPCODE_CONFIG_REPLY = 4'h8;
  localparam logic [3:0] OPCODE_ALARM = 4'h9;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'hC;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'hD;

  localparam logic [7:0] REGISTER_CACHE_ENABLE = 8'h00;
  localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h01;
  localparam logic [7:0] REGISTER_ERROR_THRESHOLD = 8'h02;
  localparam logic [7:0] REGISTER_INJECT = 8'h03;
  localparam logic [7:0] REGISTER_STATUS = 8'h04;

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_DELIVER = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;
  localparam logic [1:0] MODE_DISCARD = 2'd3;

  localparam logic [3:0] COPY_SHARED = 4'd14;

  // injection indices of the triplicated registers, common part
  localparam int INDEX_CORE_RESET = 0;
  localparam int INDEX_SHADOW_RESET = 1;
  localparam int INDEX_PORT_FIRST = 2;
  localparam int PORT_COUNT = 9;
  localparam int INDEX_LOCKED = 11;
  localparam int INDEX_GRANT = 12;
  localparam int INDEX_ALARM_CURRENT = 13;
  localparam int INDEX_FRAME_MODE = 14;
  localparam int INDEX_FRAME_REMAINING = 15;
  localparam int INDEX_FRAME_CORE = 16;
  localparam int INDEX_FRAME_REGISTER = 17;
  localparam int INDEX_REPLY_VALID = 18;
  localparam int INDEX_REPLY_CORE = 19;
  localparam int INDEX_REPLY_REGISTER = 20;
  localparam int COMMON_COUNT = 21;

  // injection indices, per-core part
  localparam int CORE_INDEX_BASE = 32;
  localparam int INDEX_CACHE_ENABLE = 0;
  localparam int INDEX_ERROR_COUNT = 1;
  localparam int INDEX_ERROR_THRESHOLD = 2;
  localparam int INDEX_EVENT_SAMPLE = 3;
  localparam int INDEX_STOP_SAMPLE = 4;
  localparam int INDEX_STOPPED = 5;
  localparam int INDEX_ALARM_SENT = 6;
  localparam int INDEX_ALARM1_PENDING = 7;
  localparam int INDEX_ALARM1_BLOCKED = 8;
  localparam int INDEX_ALARM1_COUNT = 9;
  localparam int INDEX_ALARM2_PENDING = 10;
  localparam int INDEX_INJECT_ARMED = 11;
  localparam int INDEX_INJECT_COUNTER = 12;
  localparam int INDEX_INJECT_COPY = 13;
  localparam int INDEX_INJECT_FIELD = 14;
  localparam int INDEX_FIRE_CORE = 15;
  localparam int INDEX_FIRE_SHARED = 16;
  localparam int INDEX_INTERRUPT = 17;
  localparam int CORE_COUNT = 18;

  function automatic logic [2:0] copy_select(logic fire, logic [7:0] field, logic [5:0] index);
    logic [2:0] bits;
    for (int copy = 0; copy < 3; copy++) begin
      bits[copy] = fire && (field[7:2] == index) && (field[1:0] == 2'(copy));
    end
    return bits;
  endfunction

  logic [NUM_CORES-1:0] fire_shared;
  logic [7:0] field_q [NUM_CORES];
  logic [COMMON_COUNT-1:0][2:0] common_inject;
  logic [CORE_COUNT-1:0][2:0] core_inject [NUM_CORES];

  logic header_beat;
  logic [3:0] header_opcode;
  logic [1:0] header_core;
  logic [2:0] header_beats;
  logic [7:0] header_register;
  logic header_core_valid;
  logic [1:0] frame_mode;
  logic [1:0] frame_mode_next;
  logic [2:0] frame_remaining;
  logic [2:0] frame_remaining_next;
  logic [1:0] frame_core;
  logic [7:0] frame_register;
  logic write_beat;
  logic [30:0] write_value;

  logic reply_valid;
  logic reply_fill;
  logic reply_done;
  logic [1:0] reply_core;
  logic [7:0] reply_register;
  logic [31:0] reply_value;
  logic [31:0] read_value;

  logic locked;
  logic [SOURCE_WIDTH-1:0] grant;
  logic [SOURCE_WIDTH-1:0] pick;
  logic [SOURCE_WIDTH-1:0] select;
  logic request_last;
  logic request_fire;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_last;
  logic [63:0] source_data [SOURCES];

  logic alarm_any;
  logic [2:0] alarm_pick;
  logic [2:0] alarm_current;
  logic alarm_done;
  logic [15:0] alarm_count;

  logic [1:0] cache_enable_q [NUM_CORES];
  logic [15:0] error_count [NUM_CORES];
  logic [15:0] error_threshold [NUM_CORES];
  logic [15:0] alarm1_count [NUM_CORES];
  logic [NUM_CORES-1:0] stopped;
  logic [NUM_CORES-1:0] alarm_sent;
  logic [NUM_CORES-1:0] alarm1_pending;
  logic [NUM_CORES-1:0] alarm2_pending;
  logic [NUM_CORES-1:0] inject_busy;
  logic [3:0] copy_q [NUM_CORES];

  // injection decode, common registers through core 0
  always_comb begin
    for (int index = 0; index < COMMON_COUNT; index++) begin
      common_inject[index] = copy_select(fire_shared[0], field_q[0], 6'(index));
    end
  end

  assign reset_core_inject = common_inject[INDEX_CORE_RESET];
  assign reset_shadow_inject = common_inject[INDEX_SHADOW_RESET];
  assign port_inject = common_inject[INDEX_PORT_FIRST+PORT_COUNT-1:INDEX_PORT_FIRST];

  // response framing
  assign header_beat = response_valid && (frame_mode == MODE_HEADER);
  assign header_opcode = response_data[63:60];
  assign header_core = response_data[59:58];
  assign header_beats = response_data[57:55];
  assign header_register = response_data[47:40];
  assign header_core_valid = 32'(header_core) < NUM_CORES;
  assign write_beat = response_valid && (frame_mode == MODE_WRITE);
  assign write_value = response_data[30:0];

  always_comb begin
    frame_mode_next = frame_mode;
    frame_remaining_next = frame_remaining - 3'd1;
    if (header_beat) begin
      frame_remaining_next = header_beats;
      if (header_beats == 3'd0) begin
        frame_mode_next = MODE_HEADER;
      end else if (header_opcode == OPCODE_READ_DATA && header_core_valid) begin
        frame_mode_next = MODE_DELIVER;
      end else if (header_opcode == OPCODE_CONFIG_WRITE && header_core_valid) begin
        frame_mode_next = MODE_WRITE;
      end else begin
        frame_mode_next = MODE_DISCARD;
      end
    end else if (frame_remaining <= 3'd1) begin
      frame_mode_next = MODE_HEADER;
    end else if (frame_mode == MODE_WRITE) begin
      frame_mode_next = MODE_DISCARD;
    end
  end

  tmr_register #(.WIDTH(2)) u_frame_mode (
    .clk(clk),
    .rst_n(rst_n),
    .enable(response_valid),
    .d(frame_mode_next),
    .inject(common_inject[INDEX_FRAME_MODE]),
    .q(frame_mode)
  );

  tmr_register #(.WIDTH(3)) u_frame_remaining (
    .clk(clk),
    .rst_n(rst_n),
    .enable(response_valid),
    .d(frame_remaining_next),
    .inject(common_inject[INDEX_FRAME_REMAINING]),
    .q(frame_remaining)
  );

  tmr_register #(.WIDTH(2)) u_frame_core (
    .clk(clk),
    .rst_n(rst_n),
    .enable(header_beat),
    .d(header_core),
    .inject(common_inject[INDEX_FRAME_CORE]),
    .q(frame_core)
  );

  tmr_register #(.WIDTH(8)) u_frame_register (
    .clk(clk),
    .rst_n(rst_n),
    .enable(header_beat),
    .d(header_register),
    .inject(common_inject[INDEX_FRAME_REGISTER]),
    .q(frame_register)
  );

  // read data toward the cores
  always_comb begin
    for (int core_number = 0; core_number < NUM_CORES; core_number++) begin
      core_rsp_valid[core_number] = response_valid && (frame_mode == MODE_DELIVER) && (frame_core == 2'(core_number));
    end
  end

  assign core_rsp_data = response_data;

  secded_encode #(.WIDTH(32), .CHECK_WIDTH(7)) u_check_low (
    .data(response_data[31:0]),
    .check(core_rsp_check[6:0])
  );

  secded_encode #(.WIDTH(32), .CHECK_WIDTH(7)) u_check_high (
    .data(response_data[63:32]),
    .check(core_rsp_check[13:7])
  );

  // configuration read and reply slot
  always_comb begin
    read_value = '0;
    for (int core_number = 0; core_number < NUM_CORES; core_number++) begin
      if (header_core == 2'(core_number)) begin
        case (header_register)
          REGISTER_CACHE_ENABLE: read_value = {30'd0, cache_enable_q[core_number]};
          REGISTER_ERROR_COUNT: read_value = {16'd0, error_count[core_number]};
          REGISTER_ERROR_THRESHOLD: read_value = {16'd0, error_threshold[core_number]};
          REGISTER_INJECT: read_value = {inject_busy[core_number], 15'd0, field_q[core_number], 4'd0, copy_q[core_number]};
          REGISTER_STATUS: read_value = {30'd0, alarm_sent[core_number], stopped[core_number]};
          default: read_value = '0;
        endcase
      end
    end
  end

  assign reply_fill = header_beat && (header_opcode == OPCODE_CONFIG_READ) && header_core_valid && !reply_valid;
  assign reply_done = request_fire && locked && (32'(grant) == REPLY_SOURCE);

  tmr_register #(.WIDTH(1)) u_reply_valid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(reply_fill | (reply_valid & ~reply_done)),
    .inject(common_inject[INDEX_REPLY_VALID]),
    .q(reply_valid)
  );

  tmr_register #(.WIDTH(2)) u_reply_core (
    .clk(clk),
    .rst_n(rst_n),
    .enable(reply_fill),
    .d(header_core),
    .inject(common_inject[INDEX_REPLY_CORE]),
    .q(reply_core)
  );

  tmr_register #(.WIDTH(8)) u_reply_register (
    .clk(clk),
    .rst_n(rst_n),
    .enable(reply_fill),
    .d(header_register),
    .inject(common_inject[INDEX_REPLY_REGISTER]),
    .q(reply_register)
  );

  always_ff @(posedge clk) begin
    if (reply_fill) begin
      reply_value <= read_value;
    end
  end

  // alarm selection, lowest core first and cause 2 ahead of cause 1
  always_comb begin
    alarm_any = 1'b0;
    alarm_pick = '0;
    for (int core_number = NUM_CORES - 1; core_number >= 0; core_number--) begin
      if (alarm1_pending[core_number]) begin
        alarm_any = 1'b1;
        alarm_pick = {2'(core_number), 1'b0};
      end
      if (alarm2_pending[core_number]) begin
        alarm_any = 1'b1;
        alarm_pick = {2'(core_number), 1'b1};
      end
    end
  end

  always_comb begin
    alarm_count = '0;
    for (int core_number = 0; core_number < NUM_CORES; core_number++) begin
      if (alarm_current[2:1] == 2'(core_number)) begin
        alarm_count = alarm_current[0] ? error_count[core_number] : alarm1_count[core_number];
      end
    end
  end

  tmr_register #(.WIDTH(3)) u_alarm_current (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_fire && !locked && (32'(select) == ALARM_SOURCE)),
    .d(alarm_pick),
    .inject(common_inject[INDEX_ALARM_CURRENT]),
    .q(alarm_current)
  );

  assign alarm_done = request_fire && locked && (32'(grant) == ALARM_SOURCE);

  // request sources
  always_comb begin
    for (int core_number = 0; core_number < NUM_CORES; core_number++) begin
      source_valid[core_number] = core_req_valid[core_number];
      source_last[core_number] = core_req_last[core_number];
      source_data[core_number] = core_req_data[core_number];
    end

    source_valid[REPLY_SOURCE] = reply_valid;
    source_last[REPLY_SOURCE] = locked;
    if (locked) begin
      source_data[REPLY_SOURCE] = {32'd0, reply_value};
    end else begin
      source_data[REPLY_SOURCE] = {OPCODE_CONFIG_REPLY, reply_core, 3'd1, 7'd0, reply_register, 8'd0, 32'd0};
    end

    source_valid[ALARM_SOURCE] = alarm_any;
    source_last[ALARM_SOURCE] = locked;
    if (locked) begin
      source_data[ALARM_SOURCE] = {44'd0, 2'd0, alarm_current[0], ~alarm_current[0], alarm_count};
    end else begin
      source_data[ALARM_SOURCE] = {OPCODE_ALARM, alarm_pick[2:1], 3'd1, 7'd0, 8'd0, 8'd0, 32'd0};
    end
  end

  // round-robin arbiter over whole packets
  // grant is the source granted last, which owns the channel while locked.
  always_comb begin
    int candidate;
    pick = grant;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      candidate = int'(grant) + offset;
      if (candidate >= SOURCES) begin
        candidate = candidate - SOURCES;
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (candidate == source && source_valid[source]) begin
          pick = SOURCE_WIDTH'(source);
        end
      end
    end
  end

  assign select = locked ? grant : pick;

  always_comb begin
    request_valid = 1'b0;
    request_last = 1'b0;
    request_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (32'(select) == source) begin
        request_valid = source_valid[source];
        request_last = source_last[source];
        request_data = source_data[source];
      end
    end
  end

  assign request_fire = request_valid && request_ready;

  always_comb begin
    for (int core_number = 0; core_number < NUM_CORES; core_number++) begin
      core_req_ready[core_number] = request_ready && (32'(select) == core_number);
    end
  end

  tmr_register #(.WIDTH(1)) u_locked (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_fire),
    .d(~request_last),
    .inject(common_inject[INDEX_LOCKED]),
    .q(locked)
  );

  tmr_register #(.WIDTH(SOURCE_WIDTH), .RESET_VALUE(SOURCE_WIDTH'(SOURCES - 1))) u_grant (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_fire && !locked),
    .d(select),
    .inject(common_inject[INDEX_GRANT]),
    .q(grant)
  );

  // per-core registers
  for (genvar core_number = 0; core_number < NUM_CORES; core_number++) begin : g_core_state
    logic write_core;
    logic write_cache_enable;
    logic write_error_count;
    logic write_error_threshold;
    logic write_inject;
    logic [1:0] event_sample;
    logic [1:0] increment;
    logic [15:0] count_base;
    logic [16:0] count_sum;
    logic [15:0] count_next;
    logic [15:0] threshold_next;
    logic alarm1_blocked;
    logic blocked_base;
    logic alarm1_raise;
    logic alarm1_sent;
    logic alarm2_sent;
    logic stop_sample;
    logic inject_armed;
    logic [14:0] inject_counter;
    logic [14:0] inject_delay;
    logic fire_now;
    logic fire_immediate;
    logic [3:0] fire_copy;
    logic fire_core;
    logic fire_shared_q;

    always_comb begin
      for (int index = 0; index < CORE_COUNT; index++) begin
        core_inject[core_number][index] = copy_select(fire_shared[core_number], field_q[core_number], 6'(CORE_INDEX_BASE + index));
      end
    end

    // configuration writes
    assign write_core = write_beat && (frame_core == 2'(core_number));
    assign write_cache_enable = write_core && (frame_register == REGISTER_CACHE_ENABLE);
    assign write_error_count = write_core && (frame_register == REGISTER_ERROR_COUNT);
    assign write_error_threshold = write_core && (frame_register == REGISTER_ERROR_THRESHOLD);
    assign write_inject = write_core && (frame_register == REGISTER_INJECT);

    tmr_register #(.WIDTH(2), .RESET_VALUE(2'b11)) u_cache_enable (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_cache_enable),
      .d(write_value[1:0]),
      .inject(core_inject[core_number][INDEX_CACHE_ENABLE]),
      .q(cache_enable_q[core_number])
    );

    assign cache_enable[core_number] = cache_enable_q[core_number];

    // error counter
    // A configuration write is applied ahead of the errors counted at the
    // same edge, so the count and the threshold test start from the written value.
    tmr_register #(.WIDTH(2)) u_event_sample (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d({correction_event[core_number], error_event[core_number]}),
      .inject(core_inject[core_number][INDEX_EVENT_SAMPLE]),
      .q(event_sample)
    );

    assign increment = {1'b0, event_sample[0]} + {1'b0, event_sample[1]};
    assign count_base = write_error_count ? write_value[15:0] : error_count[core_number];
    assign count_sum = {1'b0, count_base} + {15'd0, increment};
    assign count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
    assign threshold_next = write_error_threshold ? write_value[15:0] : error_threshold[core_number];

    tmr_register #(.WIDTH(16)) u_error_count (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(count_next),
      .inject(core_inject[core_number][INDEX_ERROR_COUNT]),
      .q(error_count[core_number])
    );

    tmr_register #(.WIDTH(16)) u_error_threshold (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_error_threshold),
      .d(write_value[15:0]),
      .inject(core_inject[core_number][INDEX_ERROR_THRESHOLD]),
      .q(error_threshold[core_number])
    );

    // alarm of cause 1
    // The count can step by two, so the alarm is raised when an increment
    // carries the count from below the threshold to the threshold or above.
    assign blocked_base = alarm1_blocked && !write_error_count && !write_error_threshold;
    assign alarm1_raise = (increment != 2'd0) && (threshold_next != 16'd0) && (count_base < threshold_next) && (count_next >= threshold_next) && !blocked_base;
    assign alarm1_sent = alarm_done && (alarm_current == {2'(core_number), 1'b0});
    assign alarm2_sent = alarm_done && (alarm_current == {2'(core_number), 1'b1});

    tmr_register #(.WIDTH(1)) u_alarm1_blocked (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(blocked_base | alarm1_raise),
      .inject(core_inject[core_number][INDEX_ALARM1_BLOCKED]),
      .q(alarm1_blocked)
    );

    tmr_register #(.WIDTH(1)) u_alarm1_pending (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(alarm1_raise | (alarm1_pending[core_number] & ~alarm1_sent)),
      .inject(core_inject[core_number][INDEX_ALARM1_PENDING]),
      .q(alarm1_pending[core_number])
    );

    tmr_register #(.WIDTH(16)) u_alarm1_count (
      .clk(clk),
      .rst_n(rst_n),
      .enable(alarm1_raise),
      .d(count_next),
      .inject(core_inject[core_number][INDEX_ALARM1_COUNT]),
      .q(alarm1_count[core_number])
    );

    // core stop and alarm of cause 2
    tmr_register #(.WIDTH(1)) u_stop_sample (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(core_stopped[core_number]),
      .inject(core_inject[core_number][INDEX_STOP_SAMPLE]),
      .q(stop_sample)
    );

    tmr_register #(.WIDTH(1)) u_stopped (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(stopped[core_number] | stop_sample),
      .inject(core_inject[core_number][INDEX_STOPPED]),
      .q(stopped[core_number])
    );

    tmr_register #(.WIDTH(1)) u_alarm2_pending (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d((stop_sample & ~stopped[core_number]) | (alarm2_pending[core_number] & ~alarm2_sent)),
      .inject(core_inject[core_number][INDEX_ALARM2_PENDING]),
      .q(alarm2_pending[core_number])
    );

    tmr_register #(.WIDTH(1)) u_alarm_sent (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d((alarm_sent[core_number] & ~write_error_count & ~write_error_threshold) | alarm1_sent | alarm2_sent),
      .inject(core_inject[core_number][INDEX_ALARM_SENT]),
      .q(alarm_sent[core_number])
    );

    // injection
    // A fault written with delay d fires at the edge d + 2 edges after the
    // edge that took the data beat at the pins. The write takes effect one
    // edge after the pins, the counter then runs d - 1 edges, and the fire
    // register holds the pulse for the cycle that ends at the firing edge.
    assign inject_delay = write_value[30:16];
    assign fire_now = inject_armed && (inject_counter == 15'd0) && !write_inject;
    assign fire_immediate = write_inject && (inject_delay == 15'd0);
    assign fire_copy = write_inject ? write_value[3:0] : copy_q[core_number];

    tmr_register #(.WIDTH(1)) u_inject_armed (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d(write_inject ? (inject_delay != 15'd0) : (inject_armed & ~fire_now)),
      .inject(core_inject[core_number][INDEX_INJECT_ARMED]),
      .q(inject_armed)
    );

    tmr_register #(.WIDTH(15)) u_inject_counter (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_inject | inject_armed),
      .d(write_inject ? (inject_delay - 15'd1) : (inject_counter - 15'd1)),
      .inject(core_inject[core_number][INDEX_INJECT_COUNTER]),
      .q(inject_counter)
    );

    tmr_register #(.WIDTH(4)) u_inject_copy (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_inject),
      .d(write_value[3:0]),
      .inject(core_inject[core_number][INDEX_INJECT_COPY]),
      .q(copy_q[core_number])
    );

    tmr_register #(.WIDTH(8)) u_inject_field (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write_inject),
      .d(write_value[15:8]),
      .inject(core_inject[core_number][INDEX_INJECT_FIELD]),
      .q(field_q[core_number])
    );

    tmr_register #(.WIDTH(1)) u_fire_core (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d((fire_now | fire_immediate) && (fire_copy < COPY_SHARED)),
      .inject(core_inject[core_number][INDEX_FIRE_CORE]),
      .q(fire_core)
    );

    tmr_register #(.WIDTH(1)) u_fire_shared (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .d((fire_now | fire_immediate) && (fire_copy == COPY_SHARED)),
      .inject(core_inject[core_number][INDEX_FIRE_SHARED]),
      .q(fire_shared_q)
    );

    assign fire_shared[core_number] = fire_shared_q;
    assign interrupt_inject[core_number] = core_inject[core_number][INDEX_INTERRUPT];
    assign inject_busy[core_number] = inject_armed | fire_core | fire_shared_q;
    assign inject_valid[core_number] = fire_core;
    assign inject_copy[core_number] = copy_q[core_number];
    assign inject_field[core_number] = field_q[core_number];
  end

  // link rules
  property one_core_per_beat;
    @(posedge clk) disable iff (!rst_n)
      $onehot0(core_rsp_valid);
  endproperty

  property reply_slot_kept;
    @(posedge clk) disable iff (!rst_n)
      reply_valid && !reply_done |=> reply_valid && $stable(reply_core) && $stable(reply_register) && $stable(reply_value);
  endproperty

  property packet_not_interleaved;
    @(posedge clk) disable iff (!rst_n)
      locked |=> $stable(grant);
  endproperty

  property alarm_held_while_sent;
    @(posedge clk) disable iff (!rst_n)
      locked && (32'(grant) == ALARM_SOURCE) |-> alarm_any;
  endproperty

  assert property (one_core_per_beat);
  assert property (reply_slot_kept);
  assert property (packet_not_interleaved);
  assert property (alarm_held_while_sent);

endmodule
