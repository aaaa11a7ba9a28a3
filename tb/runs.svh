localparam int WORKLOAD_LENGTH = 520;
localparam int ROLLBACK_SPACING = 14;

// throughput of both cores over straight-line code that hits
task automatic run_workload();
  program_builder builders[NUM_CORES];
  real lowest;
  watchdog_cycles = 30000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_workload(builders[core], core, WORKLOAD_LENGTH);
  server_on = 1;
  start_run(builders);
  wait_done(20000);
  check_end();
  lowest = 1000.0;
  for (int core = 0; core < NUM_CORES; core++) begin
    logic [31:0] base;
    logic [31:0] instret_start;
    logic [31:0] cycle_start;
    logic [31:0] cycle_end;
    logic [31:0] instret_end;
    real ipc;
    base = result_base(core) + 16;
    instret_start = bench_memory_pkg::read_word(base);
    cycle_start = bench_memory_pkg::read_word(base + 4);
    cycle_end = bench_memory_pkg::read_word(base + 8);
    instret_end = bench_memory_pkg::read_word(base + 12);
    if (instret_end - instret_start != WORKLOAD_LENGTH + 3)
      error($sformatf("core %0d retires %0d instructions in the window, expected %0d", core,
                      instret_end - instret_start, WORKLOAD_LENGTH + 3));
    if (cycle_end <= cycle_start) begin
      error($sformatf("core %0d mcycle does not advance (%0d to %0d)", core, cycle_start, cycle_end));
      ipc = 0.0;
    end
    else begin
      ipc = real'(WORKLOAD_LENGTH + 1) / real'(cycle_end - cycle_start);
    end
    $display("core %0d: %0d instructions in %0d cycles, %0.4f per cycle", core, WORKLOAD_LENGTH + 1,
             cycle_end - cycle_start, ipc);
    if (ipc < lowest)
      lowest = ipc;
  end
  $display("FIGURE ipc_peak %0.4f", lowest);
  $display("FIGURE cycles %0d", now() - anchor[0]);
  if (lowest < 0.99)
    error($sformatf("peak throughput %0.4f is below the specification's 0.99", lowest));
endtask

task automatic run_isa();
  program_builder builders[NUM_CORES];
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_isa(builders[core], core, 32'h1357_9BDF + 32'h1111 * core);
  server_on = 1;
  start_run(builders);
  wait_done(30000);
  check_end();
  for (int core = 0; core < NUM_CORES; core++)
    $display("core %0d: %0d instructions, %0d traps", core, models[core].retired, models[core].traps);
endtask

task automatic run_caches();
  program_builder builders[NUM_CORES];
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_caches(builders[core], core);
  server_on = 1;
  start_run(builders);
  wait_done(30000);
  check_end();
  for (int core = 0; core < NUM_CORES; core++)
    config_check(core, REG_CACHE_ENABLE);
endtask

task automatic run_interrupts();
  program_builder builders[NUM_CORES];
  watchdog_cycles = 30000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_interrupts(builders[core], core);
  server_on = 1;
  start_run(builders);
  wait_done(20000);
  check_end();
  for (int core = 0; core < NUM_CORES; core++) begin
    $display("core %0d: %0d interrupts taken", core, models[core].interrupts);
    if (models[core].interrupts != 7)
      error($sformatf("core %0d model took %0d interrupts, the program expects 7", core, models[core].interrupts));
  end
  $display("longest time from a raised pin to the handler's first command: %0d cycles", irq_latency_most);
  if (irq_latency_most > 150)
    error("an interrupt took over 150 cycles to reach its handler");
endtask

function automatic void send_beats(string name, logic [63:0] header, logic [63:0] first = 0,
                                   logic [63:0] second = 0, logic [63:0] third = 0, logic [63:0] fourth = 0);
  logic [63:0] beats[$];
  logic [63:0] data[4];
  data = '{first, second, third, fourth};
  beats.push_back(header);
  for (int beat = 0; beat < int'(header[57:55]) && beat < 4; beat++)
    beats.push_back(data[beat]);
  controller.send_packet(beats, 0, name);
endfunction

// link: back-pressure, arbitration, configuration access, packets that are discarded, alarms
task automatic run_link();
  program_builder builders[NUM_CORES];
  logic [63:0] fake_write;
  longint reopened;
  longint fire;
  int replies_before;
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_traffic(builders[core], core, 1);
  controller.ready_percent = 60;
  controller.gap_percent = 30;
  controller.read_latency = 5;
  server_on = 1;
  start_run(builders);
  tick(300);

  // registers
  for (int core = 0; core < NUM_CORES; core++) begin
    config_check(core, REG_CACHE_ENABLE);
    config_check(core, REG_ERROR_COUNT);
    config_check(core, REG_ERROR_THRESHOLD);
    config_check(core, REG_INJECT);
    config_check(core, REG_STATUS);
    config_check(core, 8'h07);
    config_check(core, 8'hFF);
    config_write(core, REG_ERROR_THRESHOLD, 32'h0000_0055 + core);
    config_write(core, 8'h07, 32'hFFFF_FFFF);
    config_write(core, 8'h80, 32'h1);
    config_write(core, REG_STATUS, 32'hFFFF_FFFF);
    config_check(core, REG_ERROR_THRESHOLD);
    config_check(core, 8'h07);
    config_check(core, 8'h80);
    config_check(core, REG_STATUS);
  end

  // each core's count and threshold with values of their own, read back from every register of both cores
  for (int core = 0; core < NUM_CORES; core++) begin
    config_write(core, REG_ERROR_COUNT, 32'h0000_0111 * (core + 1));
    config_write(core, REG_ERROR_THRESHOLD, 32'h0000_7000 + 32'h0000_0101 * (core + 1));
  end
  for (int core = 0; core < NUM_CORES; core++)
    for (int register_index = 0; register_index <= REG_STATUS; register_index++)
      config_check(core, 8'(register_index), "after writes of the counts and thresholds of every core");
  for (int core = 0; core < NUM_CORES; core++) begin
    config_write(core, REG_ERROR_COUNT, 0);
    config_write(core, REG_ERROR_THRESHOLD, 32'h0000_0055 + core);
  end

  // a second CONFIG_READ while the reply to the first cannot move is discarded
  controller.ready_hold_low = 1;
  tick(5);
  replies_before = controller.config_replies.size();
  controller.config_read(0, REG_ERROR_THRESHOLD);
  tick(12);
  controller.allow_second_config_read = 1;
  controller.config_read(1, REG_CACHE_ENABLE);
  while (!controller.idle())
    tick();
  controller.allow_second_config_read = 0;
  tick(40);
  controller.ready_hold_low = 0;
  reopened = now();
  tick(150);
  if (controller.config_replies.size() != replies_before + 1) begin
    error($sformatf("%0d CONFIG_REPLY packets for two CONFIG_READs sent while a reply waited",
                    controller.config_replies.size() - replies_before));
  end
  else begin
    packet_t reply;
    int before_reply[NUM_CORES];
    int first_cores[$];
    reply = controller.config_replies[replies_before];
    if (reply.core != 0 || reply.register_index != REG_ERROR_THRESHOLD || reply.data[0][31:0] != 32'h55)
      error($sformatf("the waiting CONFIG_REPLY is %h %h", reply.header, reply.data[0]));
    for (int core = 0; core < NUM_CORES; core++) begin
      before_reply[core] = 0;
      for (int index = 0; index < controller.request_log[core].size(); index++) begin
        longint at;
        at = controller.request_log[core][index].header_cycle;
        if (at >= reopened && at < reply.header_cycle)
          before_reply[core]++;
      end
      if (before_reply[core] > 2)
        error($sformatf("%0d packets of core %0d go ahead of a waiting CONFIG_REPLY", before_reply[core], core));
    end
    for (longint at = reopened; at < reopened + 150 && first_cores.size() < 4; at++)
      for (int core = 0; core < NUM_CORES; core++)
        for (int index = 0; index < controller.request_log[core].size(); index++)
          if (controller.request_log[core][index].header_cycle == at)
            first_cores.push_back(core);
    if (!listed(first_cores, 0) || !listed(first_cores, 1))
      error("after a long stop of the request channel one core gets four packets before the other gets one");
  end

  // configuration reads while the controller takes few requests
  controller.ready_percent = 20;
  for (int index = 0; index < 12; index++)
    config_check(index % 2, (index % 3 == 0) ? REG_ERROR_THRESHOLD : (index % 3 == 1) ? REG_CACHE_ENABLE : REG_STATUS);
  controller.ready_percent = 60;

  // unknown opcodes and cores out of range are dropped with their data beats; the data beats here would
  // otherwise read as configuration writes
  fake_write = make_header(OP_CONFIG_WRITE, 0, 1, REG_ERROR_THRESHOLD, 0);
  send_beats("opcode 0", make_header(4'h0, 0, 2, 0, 0), fake_write, 64'h77);
  send_beats("opcode F", make_header(4'hF, 1, 4, 0, 0), fake_write, 64'h77, fake_write, 64'h78);
  send_beats("READ_LINE", make_header(OP_READ_LINE, 0, 1, 0, 0), fake_write);
  send_beats("CONFIG_REPLY", make_header(OP_CONFIG_REPLY, 0, 1, REG_ERROR_THRESHOLD, 0), 64'h79);
  send_beats("CONFIG_WRITE of core 2", make_header(OP_CONFIG_WRITE, 2, 1, REG_ERROR_THRESHOLD, 0), 64'h7A);
  send_beats("CONFIG_WRITE of core 3", make_header(OP_CONFIG_WRITE, 3, 1, REG_INJECT, 0),
             {32'b0, inject_value(COPY_MAIN, 0, 0)});
  send_beats("READ_DATA of core 3", make_header(OP_READ_DATA, 3, 4, 0, 0), fake_write, 64'h7B, fake_write, 64'h7C);
  send_beats("READ_DATA of core 2", make_header(OP_READ_DATA, 2, 1, 0, 0), fake_write);
  send_beats("CONFIG_READ of core 2", make_header(OP_CONFIG_READ, 2, 0, REG_ERROR_THRESHOLD, 0));
  send_beats("opcode 5", make_header(4'h5, 0, 0, 0, 0));
  send_beats("opcode 7", make_header(4'h7, 1, 3, 0, 0), fake_write, 64'h7D, fake_write);
  while (!controller.idle())
    tick();
  tick(20);
  for (int core = 0; core < NUM_CORES; core++) begin
    config_check(core, REG_ERROR_THRESHOLD, "after discarded packets");
    config_check(core, REG_CACHE_ENABLE, "after discarded packets");
    config_check(core, REG_INJECT, "after discarded packets");
    config_check(core, REG_ERROR_COUNT, "after discarded packets");
  end

  // alarms at the threshold, once, then again after a write of the count; the count saturates
  config_write(0, REG_ERROR_THRESHOLD, 3);
  for (int index = 0; index < 4; index++) begin
    inject_now(0, COPY_MAIN, 0, 0, fire);
    shared.count_errors(0, 1);
    tick(30);
    if (index == 2) begin
      config_check(0, REG_STATUS, "after the alarm");
      if (controller.alarms.size() != 1)
        error($sformatf("%0d alarms after the count reached the threshold", controller.alarms.size()));
    end
  end
  config_check(0, REG_ERROR_COUNT);
  config_write(0, REG_ERROR_COUNT, 0);
  config_check(0, REG_STATUS, "after a write of ERROR_COUNT");
  config_write(0, REG_ERROR_THRESHOLD, 2);
  for (int index = 0; index < 2; index++) begin
    inject_now(0, COPY_SHADOW, 1, 0, fire);
    shared.count_errors(0, 1);
    tick(30);
  end
  config_check(0, REG_STATUS);
  config_write(0, REG_ERROR_THRESHOLD, 0);
  config_write(0, REG_ERROR_COUNT, 32'hFFFE);
  for (int index = 0; index < 3; index++) begin
    inject_now(0, COPY_MAIN, 2, 0, fire);
    shared.count_errors(0, 1);
    tick(30);
  end
  config_check(0, REG_ERROR_COUNT, "after saturation");
  config_write(1, REG_ERROR_THRESHOLD, 1);
  inject_now(1, COPY_MAIN, 3, 5, fire);
  shared.count_errors(1, 1);
  tick(40);
  config_check(1, REG_ERROR_COUNT);
  config_check(1, REG_STATUS);

  // round-robin order: the request channel stops while the cores that run fill their request slots and a
  // configuration reply waits; both cores run the first time, core 0 alone the second
  for (int core = 0; core < NUM_CORES; core++)
    sync_value[core] = 1;
  controller.ready_percent = 100;
  controller.gap_percent = 0;
  for (int round = 0; round < 2; round++) begin
    bit running[NUM_CORES];
    while (!(controller.sync_waiting(0) && sync_hold[0] && controller.sync_waiting(1) && sync_hold[1]))
      tick();
    controller.ready_hold_low = 1;
    tick(4);
    for (int core = 0; core < NUM_CORES; core++) begin
      running[core] = (round == 0 || core == 0);
      if (running[core])
        sync_hold[core] = 0;
    end
    tick(60);
    claim_config();
    replies_before = controller.config_replies.size();
    controller.config_read(1, REG_ERROR_THRESHOLD);
    tick(90);
    reopened = now();
    controller.ready_hold_low = 0;
    while (controller.config_replies.size() == replies_before && now() < reopened + 200)
      tick();
    config_busy = 0;
    tick(60);
    check_rotation(reopened, 8, running);
    sync_hold[1] = 0;
  end
  wait_done(20000);
  check_end();
endtask

// the sources of the first packets after the request channel reopens; the first may have been granted
// while the channel was stopped, and every later one must be the next source in round-robin order (core 0,
// core 1, configuration reply, alarm) that has a packet, where the running cores keep packets waiting
function automatic void check_rotation(longint reopened, int count, bit running[NUM_CORES]);
  int sources[$];
  bit reply_waiting;
  for (longint at = reopened; at < reopened + 400 && sources.size() < count; at++) begin
    for (int core = 0; core < NUM_CORES; core++)
      foreach (controller.request_log[core][index])
        if (controller.request_log[core][index].header_cycle == at)
          sources.push_back(core);
    foreach (controller.config_replies[index])
      if (controller.config_replies[index].header_cycle == at)
        sources.push_back(NUM_CORES);
    foreach (controller.alarms[index])
      if (controller.alarms[index].header_cycle == at)
        sources.push_back(NUM_CORES + 1);
  end
  if (sources.size() < count) begin
    error($sformatf("only %0d packets after the request channel reopened", sources.size()));
    return;
  end
  reply_waiting = (sources[0] != NUM_CORES);
  for (int index = 1; index < count; index++) begin
    int expected;
    expected = sources[index - 1];
    do
      expected = (expected + 1) % (NUM_CORES + 2);
    while (expected == NUM_CORES + 1 || (expected == NUM_CORES && !reply_waiting)
           || (expected < NUM_CORES && !running[expected]));
    if (sources[index] != expected)
      error($sformatf("packet %0d after the request channel reopened comes from source %0d, not %0d (sources %p)",
                      index, sources[index], expected, sources));
    if (sources[index] == NUM_CORES)
      reply_waiting = 0;
  end
endfunction

// the cluster's reset alone in mid-traffic, between the beats of a packet in each direction, with an access
// presented in the first cycle after the reset ends
task automatic reset_and_access(int low_edges, int present_at, bit write_access);
  longint reopened;
  int seen;
  pulse_reset(low_edges);
  reopened = controller.release_edge;
  controller.ready_hold_low = 0;
  controller.write_header_held_cycle = -1;
  controller.gap_header_cycle = -1;
  seen = controller.response_log.size();
  if (write_access) begin
    controller.config_write(0, REG_ERROR_THRESHOLD, 32'h0000_0077, reopened + present_at);
    shared.config_write(0, REG_ERROR_THRESHOLD, 32'h0000_0077);
  end
  else begin
    controller.config_read(1, REG_ERROR_THRESHOLD, reopened + present_at);
  end
  while (controller.response_log.size() == seen && now() < reopened + 20)
    tick();
  if (controller.response_log.size() == seen)
    error("the first response beat after reset never moved");
  else if (controller.response_log[seen].cycle != reopened + ((present_at < 3) ? 3 : present_at))
    error($sformatf("the first response beat after reset, presented for edge R+%0d, moved at edge R+%0d", present_at,
                    controller.response_log[seen].cycle - reopened));
  tick(20);
  if (write_access)
    config_check(0, REG_ERROR_THRESHOLD, "after reset");
  else
    config_check(1, REG_ERROR_THRESHOLD, "after reset");
endtask

task automatic run_reset();
  program_builder builders[NUM_CORES];
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_traffic(builders[core], core);
  controller.ready_percent = 80;
  controller.gap_percent = 20;
  controller.read_latency = 5;
  server_on = 1;
  start_run(builders);
  tick(400);

  // a request packet between its header and its data beat, reset low at one edge only
  controller.hold_after_write_header = 1;
  while (controller.write_header_held_cycle < 0)
    tick();
  tick(3);
  reset_and_access(1, 1, 1);
  tick(400);

  // a line response between its header and its first data beat
  controller.gap_after_header_opcode = OP_READ_DATA;
  controller.gap_after_header_cycles = 12;
  while (controller.gap_header_cycle < 0)
    tick();
  tick(4);
  reset_and_access(3, 3, 0);
  tick(400);

  // a configuration write between its header and its data beat
  controller.gap_after_header_opcode = OP_CONFIG_WRITE;
  controller.gap_after_header_cycles = 10;
  controller.config_write(1, REG_ERROR_THRESHOLD, 32'h33);
  while (controller.gap_header_cycle < 0)
    tick();
  tick(3);
  reset_and_access(2, 2, 0);
  tick(300);

  // a long reset
  reset_and_access(20, 6, 1);
  tick(600);
  for (int core = 0; core < NUM_CORES; core++)
    sync_value[core] = 1;
  wait_done(20000);
  check_end();
  for (int core = 0; core < NUM_CORES; core++) begin
    config_check(core, REG_ERROR_COUNT, "after reset");
    config_check(core, REG_STATUS, "after reset");
  end
endtask

// the schedule of faults for one core, in its own time, starting after its first mark
function automatic void rollback_schedule(int core, longint base_first, longint base_last, longint run_anchor,
                                          int count, int first_index, ref scheduled_injection_t faults[$]);
  for (int index = 0; index < count; index++) begin
    scheduled_injection_t fault;
    longint base_at;
    base_at = base_first + 40 + index * ROLLBACK_SPACING;
    if (base_at > base_last - 40)
      error($sformatf("core %0d: fault %0d falls after the end of its loop", core, index));
    fault.core = core;
    fault.fire = run_anchor + base_at + 3 * index;
    fault.field = (first_index + index) / 2;
    fault.copy = (first_index + index) % 2;
    faults.push_back(fault);
    controller.config_write(core, REG_INJECT, inject_value(fault.copy, fault.field, 4), fault.fire - 7);
  end
endfunction

// check that each INJECT data beat moved where the schedule put it
function automatic void check_schedule(scheduled_injection_t faults[$], int delay);
  longint moved[$];
  foreach (controller.response_log[index])
    if (controller.response_log[index].opcode == OP_CONFIG_WRITE && controller.response_log[index].beat == 1)
      moved.push_back(controller.response_log[index].cycle);
  foreach (faults[index]) begin
    bit found;
    found = 0;
    foreach (moved[beat])
      if (moved[beat] == faults[index].fire - delay - 2)
        found = 1;
    if (!found)
      error($sformatf("the INJECT for the fault at %0d did not move at its edge", faults[index].fire));
  end
endfunction

task automatic release_core_one();
  while (!model_halted[0])
    tick();
  tick(20);
  while (!controller.sync_waiting(1))
    tick();
  anchor[1] = now();
  controller.release_sync(1, 0, sync_release_delay);
endtask

// a fault in the main and in the shadow copy of every protected field, each exactly three cycles
task automatic run_rollback();
  program_builder builders[NUM_CORES];
  scheduled_injection_t faults[$];
  longint first_mark[NUM_CORES];
  longint last_mark[NUM_CORES];
  int iterations;
  iterations = (2 * NUM_FIELDS * (ROLLBACK_SPACING + 3) + 300) / 45 + 2;
  watchdog_cycles = 60000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_rollback(builders[core], core, iterations);
  server_on = 1;
  sync_hold[1] = 1;
  start_run(builders);
  sync_hold[1] = 1;
  release_core_one();
  wait_done(20000);
  check_end();
  save_baseline();
  for (int core = 0; core < NUM_CORES; core++) begin
    if (!marks[core].exists(1) || !marks[core].exists(2)) begin
      error($sformatf("core %0d did not mark its loop", core));
      return;
    end
    first_mark[core] = marks[core][1] - anchor[core];
    last_mark[core] = marks[core][2] - anchor[core];
    if (core == 0)
      for (int index = 0; index < baseline_requests[1].size(); index++)
        if (baseline_requests[1][index].address == sync_address(1, SYNC_WAIT)
            && baseline_requests[1][index].header_cycle - anchor[0] + 20 > first_mark[0])
          first_mark[0] = baseline_requests[1][index].header_cycle - anchor[0] + 20;
    $display("core %0d: loop from cycle %0d to %0d without faults", core, first_mark[core], last_mark[core]);
  end

  start_run(builders);
  sync_hold[1] = 1;
  rollback_schedule(0, first_mark[0], last_mark[0], anchor[0], 2 * NUM_FIELDS, 0, faults);
  release_core_one();
  rollback_schedule(1, first_mark[1], last_mark[1], anchor[1], 2 * NUM_FIELDS, 0, faults);
  wait_done(20000);
  check_end();
  check_schedule(faults, 4);
  for (int core = 0; core < NUM_CORES; core++) begin
    compare_timing(core, faults, 0, 0, 2 * NUM_FIELDS);
    shared.error_count[core] = 16'(2 * NUM_FIELDS);
    config_check(core, REG_ERROR_COUNT, "after one fault in each copy of each field");
    config_check(core, REG_STATUS);
  end

  // the history copy of every field, its data bit in one run and its check bit in the next, inverted at the
  // freeze edge of a rollback that a fault in the next field's main copy starts; the restore corrects the word
  for (int copy = COPY_HISTORY_DATA; copy <= COPY_HISTORY_CHECK; copy++) begin
    scheduled_injection_t history_faults[$];
    faults.delete();
    start_run(builders);
    sync_hold[1] = 1;
    history_schedule(0, first_mark[0], last_mark[0], anchor[0], copy, faults, history_faults);
    release_core_one();
    history_schedule(1, first_mark[1], last_mark[1], anchor[1], copy, faults, history_faults);
    wait_done(20000);
    check_end();
    check_schedule(faults, 4);
    check_schedule(history_faults, 0);
    for (int core = 0; core < NUM_CORES; core++) begin
      compare_timing(core, faults, 0, 0, NUM_FIELDS);
      shared.error_count[core] = 16'(NUM_FIELDS);
      config_check(core, REG_ERROR_COUNT, $sformatf("after history faults of copy %0d at freeze edges", copy));
      config_check(core, REG_STATUS, $sformatf("after history faults of copy %0d at freeze edges", copy));
    end
  end
endtask

// for each field, a fault in the main copy of the next field and, one edge later at the freeze edge, a fault
// in the history copy of the field; the second INJECT moves the edge before the first fault fires
function automatic void history_schedule(int core, longint base_first, longint base_last, longint run_anchor,
                                         int copy, ref scheduled_injection_t faults[$],
                                         ref scheduled_injection_t history_faults[$]);
  for (int index = 0; index < NUM_FIELDS; index++) begin
    scheduled_injection_t fault;
    scheduled_injection_t history_fault;
    longint base_at;
    base_at = base_first + 40 + index * ROLLBACK_SPACING;
    if (base_at > base_last - 40)
      error($sformatf("core %0d: fault pair %0d falls after the end of its loop", core, index));
    fault.core = core;
    fault.fire = run_anchor + base_at + 3 * index;
    fault.field = (index + 1) % NUM_FIELDS;
    fault.copy = COPY_MAIN;
    history_fault = fault;
    history_fault.fire = fault.fire + 1;
    history_fault.field = index;
    history_fault.copy = copy;
    faults.push_back(fault);
    history_faults.push_back(history_fault);
    controller.config_write(core, REG_INJECT, inject_value(fault.copy, fault.field, 4), fault.fire - 7);
    controller.config_write(core, REG_INJECT, inject_value(copy, index, 0), fault.fire - 2);
  end
endfunction

// the latest cycle, relative to the run's start, at which a CONFIG_WRITE header meets no response of the
// run without faults
function automatic longint quiet_slot_before(longint latest);
  longint taken[$];
  for (longint slot = latest; slot > 8; slot--)
    if (quiet_slot(slot, taken) == slot)
      return slot;
  return -1;
endfunction

function automatic void add_event(ref longint events[$], ref bit waiting[$], ref string names[$], input longint at,
                                  input bit waits, input string name);
  events.push_back(at);
  waiting.push_back(waits);
  names.push_back(name);
endfunction

// the beats of the response to the read that core 0 sent at the given cycle
function automatic void add_response_events(ref longint events[$], ref bit waiting[$], ref string names[$],
                                            input longint request, input int count, input string name);
  int found;
  found = 0;
  if (request < 0)
    return;
  for (int index = 0; index < controller.response_log.size() && found < count; index++) begin
    beat_record_t record;
    record = controller.response_log[index];
    if (record.core == 0 && record.opcode == OP_READ_DATA && record.cycle > request) begin
      add_event(events, waiting, names, record.cycle - baseline_anchor[0], 1,
                $sformatf("beat %0d of a %s response", record.beat, name));
      found++;
    end
  end
endfunction

// one fault during each kind of event, in the main and the shadow copy
task automatic run_rollback_events();
  program_builder builders[NUM_CORES];
  scheduled_injection_t no_faults[$];
  longint events[$];
  bit waiting[$];
  string names[$];
  longint miss;
  longint uncached;
  watchdog_cycles = 80000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_events(builders[core], core);
  server_on = 1;
  sync_release_delay = 40;
  start_run(builders);
  sync_hold[1] = 1;
  release_core_one();
  wait_done(5000);
  check_end();
  save_baseline();
  for (int index = 0; index < baseline_responses.size(); index++)
    baseline_responses[index] -= baseline_anchor[0];

  // the events of the run without faults, in cycles from its start
  miss = -1;
  uncached = -1;
  for (int index = 0; index < baseline_requests[0].size(); index++) begin
    packet_t packet;
    longint at;
    packet = baseline_requests[0][index];
    at = packet.header_cycle - baseline_anchor[0];
    if (packet.opcode == OP_READ_LINE && packet.address == data_base(0) && miss < 0) begin
      miss = packet.header_cycle;
      add_event(events, waiting, names, at, 1, "a line read request");
      add_event(events, waiting, names, at + 3, 1, "the wait for a line");
    end
    else if (packet.opcode == OP_WRITE_WORD && packet.data[0][31:0] == 32'd1000) begin
      add_event(events, waiting, names, at + 12, 0, "a divide");
    end
    else if (packet.opcode == OP_WRITE_WORD && miss >= 0 && names.size() == 2) begin
      add_event(events, waiting, names, at, 0, "a write header");
      add_event(events, waiting, names, packet.last_cycle - baseline_anchor[0], 0, "a write data beat");
    end
    else if (packet.opcode == OP_READ_WORD && packet.address == sync_address(0, SYNC_WAIT)) begin
      add_event(events, waiting, names, at + 20, 1, "a long wait for a response");
    end
    else if (packet.opcode == OP_READ_WORD && packet.address == result_base(0) + 32'h100) begin
      uncached = packet.header_cycle;
    end
  end
  add_response_events(events, waiting, names, miss, 5, "line");
  add_response_events(events, waiting, names, uncached, 2, "word");
  if (events.size() < 10)
    error($sformatf("only %0d events found in the run without faults", events.size()));

  foreach (events[event_index]) begin
    for (int copy = 0; copy < 2; copy++) begin
      scheduled_injection_t faults[$];
      scheduled_injection_t fault;
      longint slot;
      int delay;
      int field;
      field = (event_index * 2 + copy) * 5 % NUM_FIELDS;
      slot = quiet_slot_before(events[event_index] - 3);
      if (slot < 0) begin
        error($sformatf("no quiet cycle before %s", names[event_index]));
        continue;
      end
      delay = int'(events[event_index] - slot - 3);
      start_run(builders);
      sync_hold[1] = 1;
      fault.core = 0;
      fault.copy = copy;
      fault.field = field;
      fault.fire = anchor[0] + events[event_index];
      faults.push_back(fault);
      controller.config_write(0, REG_INJECT, inject_value(copy, field, delay), anchor[0] + slot);
      release_core_one();
      wait_done(5000);
      check_end();
      check_schedule(faults, delay);
      compare_timing(0, faults, waiting[event_index], 0, 1);
      compare_timing(1, no_faults, 0, 0, 0);
      shared.error_count[0] = 1;
      config_check(0, REG_ERROR_COUNT, $sformatf("after a fault in field %0d copy %0d during %s", field, copy,
                                                 names[event_index]));
    end
  end
endtask

function automatic void new_plan(ref injection_plan_t plan, input int expected_count, input int copy,
                                 input int field);
  plan.expected_count = expected_count;
  plan.injections.delete();
  add_injection(plan, copy, field);
endfunction

function automatic void add_injection(ref injection_plan_t plan, input int copy, input int field);
  injection_t injection;
  injection.copy = copy;
  injection.field = field;
  injection.delay = 0;
  plan.injections.push_back(injection);
endfunction

task automatic run_secded();
  program_builder builders[NUM_CORES];
  int final_count[NUM_CORES];
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++) begin
    program_secded(builders[core], core);
    plans[core].delete();
  end
  server_on = 1;
  load_programs(builders);
  expected_memory.delete();
  controller.clear_records();
  for (int core = 0; core < NUM_CORES; core++) begin
    injection_plan_t plan;
    int counted;
    marks[core].delete();
    sync_hold[core] = 0;
    sync_value[core] = 0;
    model_may_stop[core] = 0;
    stop_cycle[core] = -1;
    plan.stops_core = 0;
    plan.arms_dcache_tag = 0;
    counted = 0;
    new_plan(plan, counted, COPY_REGFILE, 5);
    add_injection(plan, COPY_REGFILE, 7);
    add_injection(plan, COPY_REGFILE, 0);
    plans[core].push_back(plan);
    counted++;
    for (int batch = 0; batch < 4; batch++) begin
      plan.expected_count = counted;
      plan.injections.delete();
      for (int register = 8 * batch + 1; register <= 8 * batch + 8 && register < 32; register++) begin
        add_injection(plan, COPY_REGFILE, register);
        if (register != T6)
          counted++;
      end
      plans[core].push_back(plan);
    end
    new_plan(plan, counted, COPY_DCACHE_DATA, 0);
    plans[core].push_back(plan);
    counted++;
    new_plan(plan, counted, COPY_DCACHE_TAG, 0);
    plan.arms_dcache_tag = 1;
    plans[core].push_back(plan);
    plan.arms_dcache_tag = 0;
    counted++;
    new_plan(plan, counted, COPY_ICACHE_DATA, 0);
    plans[core].push_back(plan);
    counted++;
    new_plan(plan, counted, COPY_ICACHE_TAG, 0);
    plans[core].push_back(plan);
    counted++;
    plan.expected_count = counted;
    plan.injections.delete();
    plans[core].push_back(plan);
    new_plan(plan, counted, COPY_ICACHE_TAG, 0);
    plans[core].push_back(plan);
    counted++;
    new_plan(plan, counted, COPY_HISTORY_DATA, HOLDING_FIELD);
    plans[core].push_back(plan);
    new_plan(plan, counted, COPY_HISTORY_DATA, HOLDING_FIELD);
    add_injection(plan, COPY_MAIN, HOLDING_FIELD);
    plans[core].push_back(plan);
    counted++;
    new_plan(plan, counted, COPY_HISTORY_CHECK, HOLDING_FIELD);
    add_injection(plan, COPY_MAIN, HOLDING_FIELD);
    plans[core].push_back(plan);
    counted++;
    if (core == 0) begin
      new_plan(plan, counted, COPY_HISTORY_DATA, HOLDING_FIELD);
      add_injection(plan, COPY_HISTORY_CHECK, HOLDING_FIELD);
      add_injection(plan, COPY_MAIN, HOLDING_FIELD);
      plan.stops_core = 1;
    end
    else begin
      plan.expected_count = counted;
      plan.injections.delete();
    end
    plans[core].push_back(plan);
    final_count[core] = counted;
  end
  pulse_reset(4);
  wait_done(30000);
  tick(200);
  check_end();
  for (int index = 0; index < controller.request_log[0].size(); index++)
    if (stop_cycle[0] >= 0 && controller.request_log[0][index].header_cycle > stop_cycle[0] + 8)
      error($sformatf("core 0 sends %s %h after it stopped", opcode_name(controller.request_log[0][index].opcode),
                      controller.request_log[0][index].address));
  if (stop_cycle[0] < 0)
    error("the double error was never injected");
  config_check(0, REG_STATUS, "after the double history error");
  config_check(0, REG_ERROR_COUNT, "after the double history error");
  shared.error_count[1] = 16'(final_count[1]);
  config_check(1, REG_ERROR_COUNT);
  config_check(1, REG_STATUS);
endtask

// copies of triplicated registers, each alone, change nothing that can be seen, not even the timing
task automatic run_triplicated();
  program_builder builders[NUM_CORES];
  scheduled_injection_t no_faults[$];
  scheduled_injection_t faults[$];
  longint taken[$];
  longint next_free[NUM_CORES];
  scheduled_injection_t order[$];
  watchdog_cycles = 40000;
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_steady(builders[core], core, 40);
  server_on = 1;
  start_run(builders);
  wait_done(20000);
  check_end();
  save_baseline();
  for (int index = 0; index < baseline_responses.size(); index++)
    baseline_responses[index] -= baseline_anchor[0];

  for (int core = 0; core < NUM_CORES; core++) begin
    for (int register_index = 0; register_index < NUM_CORE_TRIPLES; register_index++)
      for (int copy_index = 0; copy_index < 3; copy_index++) begin
        scheduled_injection_t fault;
        fault.core = core;
        fault.copy = COPY_CORE_TRIPLE;
        fault.field = triple_field(register_index, copy_index);
        order.push_back(fault);
      end
    for (int register_index = 0; register_index <= SHARED_CORE_LAST; register_index++) begin
      if (register_index > SHARED_COMMON_LAST && register_index < SHARED_CORE_FIRST)
        continue;
      if (register_index <= SHARED_COMMON_LAST && core != 0)
        continue;
      for (int copy_index = 0; copy_index < 3; copy_index++) begin
        scheduled_injection_t fault;
        fault.core = core;
        fault.copy = COPY_SHARED_TRIPLE;
        fault.field = triple_field(register_index, copy_index);
        order.push_back(fault);
      end
    end
    next_free[core] = 150;
  end

  start_run(builders);
  while (order.size() > 0) begin
    scheduled_injection_t fault;
    longint slot;
    int pick;
    pick = 0;
    for (int index = 1; index < order.size(); index++)
      if (next_free[order[index].core] < next_free[order[pick].core])
        pick = index;
    fault = order[pick];
    order.delete(pick);
    slot = quiet_slot(next_free[fault.core], taken);
    taken.push_back(slot);
    fault.fire = anchor[0] + slot + 1 + 1 + 2;
    next_free[fault.core] = slot + 6;
    faults.push_back(fault);
  end
  for (int first = 0; first < faults.size(); first++)
    for (int second = first + 1; second < faults.size(); second++)
      if (faults[second].fire < faults[first].fire) begin
        scheduled_injection_t swap;
        swap = faults[first];
        faults[first] = faults[second];
        faults[second] = swap;
      end
  foreach (faults[index])
    controller.config_write(faults[index].core, REG_INJECT, inject_value(faults[index].copy, faults[index].field, 1),
                            faults[index].fire - 4);
  wait_done(20000);
  check_end();
  check_schedule(faults, 1);
  if (faults[faults.size() - 1].fire > controller.request_log[0][controller.request_log[0].size() - 1].header_cycle)
    error("the faults outlast the program; make the program longer");
  for (int core = 0; core < NUM_CORES; core++) begin
    compare_timing(core, no_faults, 0, 0, 0);
    config_check(core, REG_ERROR_COUNT, "after faults in triplicated registers");
    config_check(core, REG_STATUS, "after faults in triplicated registers");
    config_check(core, REG_CACHE_ENABLE, "after faults in triplicated registers");
  end
endtask
