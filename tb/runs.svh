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

function automatic scheduled_injection_t make_fault(int core, int copy, int field, longint fire, int cost,
                                                    bit may_cost_nothing = 0);
  scheduled_injection_t fault;
  fault.core = core;
  fault.copy = copy;
  fault.field = field;
  fault.fire = fire;
  fault.cost = cost;
  fault.may_cost_nothing = may_cost_nothing;
  return fault;
endfunction

// the schedule of faults for one core, in its own time, starting after its first mark
function automatic void rollback_schedule(int core, longint base_first, longint base_last, longint run_anchor,
                                          int count, int first_index, ref scheduled_injection_t faults[$]);
  for (int index = 0; index < count; index++) begin
    scheduled_injection_t fault;
    longint base_at;
    base_at = base_first + 40 + index * ROLLBACK_SPACING;
    if (base_at > base_last - 40)
      error($sformatf("core %0d: fault %0d falls after the end of its loop", core, index));
    fault = make_fault(core, (first_index + index) % 2, (first_index + index) / 2, run_anchor + base_at + 3 * index,
                       3);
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

// one pass of fault pairs over the fields: the first fault of a pair at edge F, the second at F + gap
typedef struct {
  string name;
  int first_copy;
  int first_field_step;
  int first_cost;
  int second_copies[2];
  int second_gap;
  int second_cost;
  int rollbacks;
} pair_pass_t;

function automatic pair_pass_t pair_pass(string name, int first_copy, int first_field_step, int first_cost,
                                         int second_even, int second_odd, int second_gap, int second_cost,
                                         int rollbacks);
  pair_pass_t pass;
  pass.name = name;
  pass.first_copy = first_copy;
  pass.first_field_step = first_field_step;
  pass.first_cost = first_cost;
  pass.second_copies = '{second_even, second_odd};
  pass.second_gap = second_gap;
  pass.second_cost = second_cost;
  pass.rollbacks = rollbacks;
  return pass;
endfunction

// a fault in the main and in the shadow copy of every protected field, each exactly three cycles; then the
// passes of fault pairs, one pair a field
task automatic run_rollback();
  program_builder builders[NUM_CORES];
  scheduled_injection_t faults[$];
  longint first_mark[NUM_CORES];
  longint last_mark[NUM_CORES];
  pair_pass_t passes[$];
  int iterations;
  iterations = (2 * NUM_FIELDS * (ROLLBACK_SPACING + 3) + 300) / 45 + 2;
  watchdog_cycles = 150000;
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

  // every mcycle value that the loop stores after a rollback is three cycles later per rollback
  start_run(builders);
  sync_hold[1] = 1;
  rollback_schedule(0, first_mark[0], last_mark[0], anchor[0], 2 * NUM_FIELDS, 0, faults);
  release_core_one();
  rollback_schedule(1, first_mark[1], last_mark[1], anchor[1], 2 * NUM_FIELDS, 0, faults);
  wait_done(20000);
  check_end();
  check_schedule(faults, 4);
  for (int core = 0; core < NUM_CORES; core++) begin
    void'(compare_timing(core, faults, 0, 3 * 2 * NUM_FIELDS));
    shared.error_count[core] = 16'(2 * NUM_FIELDS);
    config_check(core, REG_ERROR_COUNT, "after one fault in each copy of each field");
    config_check(core, REG_STATUS);
  end

  // the history copy of every field, its data bit in one pass and its check bit in the next, inverted at
  // the freeze edge of a rollback that a fault in the next field's main copy starts; the restore corrects
  // the word
  passes.push_back(pair_pass("history data bits at the freeze edge", COPY_MAIN, 1, 3, COPY_HISTORY_DATA,
                             COPY_HISTORY_DATA, 1, 0, 1));
  passes.push_back(pair_pass("history check bits at the freeze edge", COPY_MAIN, 1, 3, COPY_HISTORY_CHECK,
                             COPY_HISTORY_CHECK, 1, 0, 1));

  // the check bits of the shadow bank, inverted after a write; the history takes them at the next edge,
  // where a fault in the main copy of the same field starts a rollback whose restore corrects the word
  passes.push_back(pair_pass("shadow check bits before a restore", COPY_SHADOW_CHECK, 0, 0, COPY_MAIN, COPY_MAIN,
                             1, 3, 1));

  // a second fault at the freeze edge j+1, the restore edge j+2 and the resume edge j+3 of a rollback that
  // a fault in the next field's main copy starts at edge j. At j+1 it meets a copy that the restore
  // overwrites and comparators that are masked, so it costs nothing. At j+2 the restored state mismatches
  // and the sequence restarts from the same history with a freeze at j+3 (five cycles in all). At j+3 it
  // starts a rollback of its own (six cycles in all).
  passes.push_back(pair_pass("a second fault at the freeze edge", COPY_MAIN, 1, 3, COPY_MAIN, COPY_SHADOW, 1, 0,
                             1));
  passes.push_back(pair_pass("a second fault at the restore edge", COPY_MAIN, 1, 3, COPY_SHADOW, COPY_MAIN, 2, 2,
                             2));
  passes.push_back(pair_pass("a second fault at the resume edge", COPY_MAIN, 1, 3, COPY_MAIN, COPY_SHADOW, 3, 3,
                             2));

  foreach (passes[pass_index]) begin
    scheduled_injection_t firsts[$];
    scheduled_injection_t seconds[$];
    scheduled_injection_t all[$];
    start_run(builders);
    sync_hold[1] = 1;
    pair_schedule(0, first_mark[0], last_mark[0], anchor[0], passes[pass_index], 0, firsts, seconds);
    release_core_one();
    pair_schedule(1, first_mark[1], last_mark[1], anchor[1], passes[pass_index], 1, firsts, seconds);
    wait_done(20000);
    check_end();
    check_schedule(firsts, 4);
    check_schedule(seconds, 0);
    all = firsts;
    foreach (seconds[index])
      all.push_back(seconds[index]);
    for (int core = 0; core < NUM_CORES; core++) begin
      void'(compare_timing(core, all, 0,
                           NUM_FIELDS * (passes[pass_index].first_cost + passes[pass_index].second_cost)));
      shared.error_count[core] = 16'(NUM_FIELDS * passes[pass_index].rollbacks);
      config_check(core, REG_ERROR_COUNT, $sformatf("after %s", passes[pass_index].name));
      config_check(core, REG_STATUS, $sformatf("after %s", passes[pass_index].name));
    end
  end
endtask

// one pair of faults a field: the first in field index + first_field_step at edge F, the second in field
// index at F + gap. The first INJECT has a delay of 4 and the second none; the second data beat moves at
// the edge before F at the earliest, so that it cannot replace the first before that fires.
function automatic void pair_schedule(int core, longint base_first, longint base_last, longint run_anchor,
                                      pair_pass_t pass, int copy_phase, ref scheduled_injection_t firsts[$],
                                      ref scheduled_injection_t seconds[$]);
  longint spent;
  spent = 0;
  for (int index = 0; index < NUM_FIELDS; index++) begin
    scheduled_injection_t first;
    scheduled_injection_t second;
    longint base_at;
    base_at = base_first + 40 + index * ROLLBACK_SPACING;
    if (base_at > base_last - 40)
      error($sformatf("core %0d: fault pair %0d falls after the end of its loop", core, index));
    first = make_fault(core, pass.first_copy, (index + pass.first_field_step) % NUM_FIELDS,
                       run_anchor + base_at + spent, pass.first_cost);
    second = make_fault(core, pass.second_copies[(index + copy_phase) % 2], index, first.fire + pass.second_gap,
                        pass.second_cost);
    spent += pass.first_cost + pass.second_cost;
    firsts.push_back(first);
    seconds.push_back(second);
    controller.config_write(core, REG_INJECT, inject_value(first.copy, first.field, 4), first.fire - 7);
    controller.config_write(core, REG_INJECT, inject_value(second.copy, second.field, 0), second.fire - 3);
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
      fault = make_fault(0, copy, field, anchor[0] + events[event_index], 3);
      faults.push_back(fault);
      controller.config_write(0, REG_INJECT, inject_value(copy, field, delay), anchor[0] + slot);
      release_core_one();
      wait_done(5000);
      check_end();
      check_schedule(faults, delay);
      void'(compare_timing(0, faults, waiting[event_index], 3));
      void'(compare_timing(1, no_faults, 0, 0));
      shared.error_count[0] = 1;
      config_check(0, REG_ERROR_COUNT, $sformatf("after a fault in field %0d copy %0d during %s", field, copy,
                                                 names[event_index]));
    end
  end
endtask

// one fault at each edge around an instruction line refill of core 0, into way 0 and then into way 1 of one
// set, in the fields of the refill: the last read address, the write register, the controller and the
// response read pointer. The restore edge reads the last fetch address again, which is the first word of the
// line, while the write register may hold a later word of the refill. A write that the freeze flag lets
// through overwrites that word, and the refetch after the refill reads it.
// Edges count from the first response beat at the controller. The cache takes that beat three edges later,
// so a rollback before then overlaps the wait for the line and may cost less than three cycles.
localparam int REFILL_FIRST_OFFSET = -2;
localparam int REFILL_FILL_OFFSET = 3;
localparam int REFILL_LAST_OFFSET = 14;

task automatic run_refill_upsets();
  program_builder builders[NUM_CORES];
  scheduled_injection_t no_faults[$];
  int fields[4];
  longint first_beats[$];
  string way_names[$];
  watchdog_cycles = 80000;
  fields = '{FIELD_ICACHE_READ, FIELD_ICACHE_WRITE, FIELD_ICACHE_CONTROL, FIELD_LINK_READ_POINTER};
  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_refills(builders[core], core);
  server_on = 1;
  start_run(builders);
  sync_hold[1] = 1;
  release_core_one();
  wait_done(5000);
  check_end();
  save_baseline();
  for (int index = 0; index < baseline_responses.size(); index++)
    baseline_responses[index] -= baseline_anchor[0];

  // the first response beat of each refill in the run without faults
  for (int way = 0; way < 2; way++) begin
    logic [31:0] line;
    longint request;
    line = code_base(0) + (way == 0 ? REFILL_WAY0_OFFSET : REFILL_WAY1_OFFSET);
    request = -1;
    foreach (baseline_requests[0][index])
      if (baseline_requests[0][index].opcode == OP_READ_LINE && baseline_requests[0][index].address == line
          && request < 0)
        request = baseline_requests[0][index].header_cycle;
    foreach (controller.response_log[index]) begin
      beat_record_t record;
      record = controller.response_log[index];
      if (request >= 0 && record.core == 0 && record.opcode == OP_READ_DATA && record.cycle > request) begin
        first_beats.push_back(record.cycle - baseline_anchor[0]);
        way_names.push_back($sformatf("the refill of way %0d", way));
        break;
      end
    end
  end
  if (first_beats.size() != 2) begin
    error($sformatf("%0d of the 2 instruction refills found in the run without faults", first_beats.size()));
    return;
  end

  foreach (first_beats[way])
    for (int offset = REFILL_FIRST_OFFSET; offset <= REFILL_LAST_OFFSET; offset++) begin
      scheduled_injection_t faults[$];
      scheduled_injection_t fault;
      longint event_at;
      longint slot;
      int step;
      int copy;
      int field;
      int delay;
      step = offset - REFILL_FIRST_OFFSET;
      copy = (step / 4 + way) % 2;
      field = fields[step % 4];
      event_at = first_beats[way] + offset;
      slot = quiet_slot_before(event_at - 3);
      if (slot < 0) begin
        error($sformatf("no quiet cycle before edge %0d of %s", offset, way_names[way]));
        continue;
      end
      delay = int'(event_at - slot - 3);
      start_run(builders);
      sync_hold[1] = 1;
      fault = make_fault(0, copy, field, anchor[0] + event_at, 3);
      faults.push_back(fault);
      controller.config_write(0, REG_INJECT, inject_value(copy, field, delay), anchor[0] + slot);
      release_core_one();
      wait_done(5000);
      check_end();
      check_schedule(faults, delay);
      $display("%s, edge %0d: field %0d copy %0d, the last request %0d cycles late", way_names[way], offset, field,
               copy, compare_timing(0, faults, offset < REFILL_FILL_OFFSET, 3));
      void'(compare_timing(1, no_faults, 0, 0));
      shared.error_count[0] = 1;
      config_check(0, REG_ERROR_COUNT, $sformatf("after a fault in field %0d copy %0d at edge %0d of %s", field,
                                                 copy, offset, way_names[way]));
      if (errors > 0)
        return;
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
        order.push_back(make_fault(core, COPY_CORE_TRIPLE, triple_field(register_index, copy_index), 0, 0));
      end
    for (int register_index = 0; register_index <= SHARED_CORE_LAST; register_index++) begin
      if (register_index > SHARED_COMMON_LAST && register_index < SHARED_CORE_FIRST)
        continue;
      if (register_index <= SHARED_COMMON_LAST && core != 0)
        continue;
      for (int copy_index = 0; copy_index < 3; copy_index++) begin
        order.push_back(make_fault(core, COPY_SHARED_TRIPLE, triple_field(register_index, copy_index), 0, 0));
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
    void'(compare_timing(core, no_faults, 0, 0));
    config_check(core, REG_ERROR_COUNT, "after faults in triplicated registers");
    config_check(core, REG_STATUS, "after faults in triplicated registers");
    config_check(core, REG_CACHE_ENABLE, "after faults in triplicated registers");
  end
endtask

// one sweep of late_upsets: a fault at each edge from first_offset to last_offset, counted from a mark of the
// run without faults, optionally a fault of middle_copy in the same field middle_gap edges later, and
// optionally a fault in its main copy restore_gap edges later, whose rollback restores the field from its
// history
typedef struct {
  string name;
  int mark;
  int first_offset;
  int last_offset;
  int copy;
  int field;
  bit rotate_triple_copy;
  int cost;
  bit may_cost_nothing;
  int restore_gap;
  int middle_copy;
  int middle_gap;
  bit during_wait;
  int misses_allowed;
} sweep_t;

typedef struct {
  int sweep;
  int offset;
} sweep_point_t;

function automatic sweep_t new_sweep(string name, int mark, int first_offset, int last_offset, int copy, int field,
                                     int cost, bit may_cost_nothing, int restore_gap, bit during_wait,
                                     int misses_allowed);
  sweep_t sweep;
  sweep.name = name;
  sweep.mark = mark;
  sweep.first_offset = first_offset;
  sweep.last_offset = last_offset;
  sweep.copy = copy;
  sweep.field = field;
  sweep.rotate_triple_copy = 0;
  sweep.cost = cost;
  sweep.may_cost_nothing = may_cost_nothing;
  sweep.restore_gap = restore_gap;
  sweep.middle_copy = COPY_MAIN;
  sweep.middle_gap = 0;
  sweep.during_wait = during_wait;
  sweep.misses_allowed = misses_allowed;
  return sweep;
endfunction

localparam int UPSET_RELEASE_DELAY = 8;
localparam int UPSET_MOST_PASSES = 64;

// each pass of a core starts when the bench releases its sync read; the run without faults (run 1) gives the
// marks and the response beats of every pass from that release
longint pass_start[2][NUM_CORES][UPSET_MOST_PASSES];
longint pass_marks[NUM_CORES][UPSET_MOST_PASSES][int];
longint pass_beats[NUM_CORES][UPSET_MOST_PASSES][$];
longint pass_taken[$];
longint pass_expected_beats[$];
scheduled_injection_t pass_faults[NUM_CORES][UPSET_MOST_PASSES][$];
sweep_point_t pass_points[NUM_CORES][UPSET_MOST_PASSES];
bit pass_has_point[NUM_CORES][UPSET_MOST_PASSES];
int pass_counts[NUM_CORES][UPSET_MOST_PASSES + 1];
sweep_t upset_sweeps[$];

// a cycle at which an INJECT header meets no response beat of the run without faults; a beat after a fault
// may come up to three cycles later
function automatic bit pass_quiet(int core, int pass, longint start, longint slot, longint fire);
  foreach (pass_beats[core][pass][index]) begin
    longint at;
    at = start + pass_beats[core][pass][index];
    if (slot >= at - 2 && slot <= at + 1 + ((at > fire) ? 3 : 0))
      return 0;
  end
  foreach (pass_taken[index])
    if (slot >= pass_taken[index] - 1 && slot <= pass_taken[index] + 1)
      return 0;
  return 1;
endfunction

function automatic void pass_inject(int core, int pass, longint start, int copy, int field, longint fire,
                                   longint earliest, longint latest, longint after);
  for (longint slot = latest; slot >= earliest; slot--)
    if (pass_quiet(core, pass, start, slot, after)) begin
      controller.config_write(core, REG_INJECT, inject_value(copy, field, int'(fire - slot - 3)), slot);
      pass_taken.push_back(slot);
      pass_expected_beats.push_back(slot + 1);
      return;
    end
  error($sformatf("no quiet cycle for the INJECT of copy %0d field %0d of core %0d firing at %0d", copy, field,
                  core, fire));
endfunction

// the faults of one point, timed from the release of the pass's sync read at edge start. The first INJECT
// moves before the read's response; the second takes effect at the first's firing edge at the earliest, so
// that it cannot replace the first.
function automatic void pass_schedule(int core, int pass, longint start);
  sweep_t sweep;
  sweep_point_t point;
  longint fire;
  int field;
  point = pass_points[core][pass];
  sweep = upset_sweeps[point.sweep];
  field = sweep.rotate_triple_copy ? triple_field(sweep.field, (point.offset - sweep.first_offset) % 3) : sweep.field;
  fire = start + pass_marks[core][pass][sweep.mark] + point.offset;
  if (!pass_marks[core][pass].exists(sweep.mark))
    error($sformatf("core %0d has no mark %0d in pass %0d", core, sweep.mark, pass));
  pass_faults[core][pass].push_back(make_fault(core, sweep.copy, field, fire, sweep.cost, sweep.may_cost_nothing));
  controller.config_write(core, REG_INJECT, inject_value(sweep.copy, field, int'(fire - start - 4)), start + 1);
  pass_taken.push_back(start + 1);
  pass_expected_beats.push_back(start + 2);
  if (sweep.middle_gap > 0) begin
    longint middle;
    middle = fire + sweep.middle_gap;
    pass_faults[core][pass].push_back(make_fault(core, sweep.middle_copy, sweep.field, middle, 0));
    pass_inject(core, pass, start, sweep.middle_copy, sweep.field, middle, fire - 2, middle - 3, fire);
  end
  if (sweep.restore_gap > 0) begin
    longint restore;
    restore = fire + sweep.restore_gap;
    pass_faults[core][pass].push_back(make_fault(core, COPY_MAIN, sweep.field, restore, 3));
    pass_inject(core, pass, start, COPY_MAIN, sweep.field, restore, fire + sweep.middle_gap - 2, restore - 3, fire);
  end
endfunction

function automatic void check_inject_beats();
  foreach (pass_expected_beats[index]) begin
    bit found;
    found = 0;
    foreach (controller.response_log[beat])
      if (controller.response_log[beat].opcode == OP_CONFIG_WRITE && controller.response_log[beat].beat == 1
          && controller.response_log[beat].cycle == pass_expected_beats[index])
        found = 1;
    if (!found)
      error($sformatf("an INJECT data beat did not move at cycle %0d", pass_expected_beats[index]));
  end
endfunction

// the passes of one core: at each sync read the bench reads ERROR_COUNT, writes the INJECT of the pass's
// point, and releases the read
task automatic run_passes(int core, int passes, int run);
  for (int pass = 0; pass < passes; pass++) begin
    logic [31:0] value;
    bit replied;
    longint start;
    while (!controller.sync_waiting(core))
      tick();
    config_read_value(core, REG_ERROR_COUNT, value, replied);
    pass_counts[core][pass] = replied ? int'(value[15:0]) : -1;
    start = now();
    pass_start[run][core][pass] = start;
    if (run == 0 && pass_has_point[core][pass])
      pass_schedule(core, pass, start);
    controller.release_sync(core, 0, UPSET_RELEASE_DELAY);
  end
  while (!model_halted[core])
    tick();
  tick(20);
  begin
    logic [31:0] value;
    bit replied;
    config_read_value(core, REG_ERROR_COUNT, value, replied);
    pass_counts[core][passes] = replied ? int'(value[15:0]) : -1;
  end
endtask

// requests of a pass, from its release to the next
function automatic void pass_requests(packet_t log[$], longint start, longint finish, ref packet_t requests[$]);
  requests.delete();
  foreach (log[index])
    if (log[index].header_cycle > start && log[index].header_cycle <= finish)
      requests.push_back(log[index]);
endfunction

// one pass against the run without faults, in time from each run's release of the pass; returns the delay
// of its last request
function automatic longint compare_pass(int core, int pass, int passes, bit may_overlap_wait);
  packet_t seen_requests[$];
  packet_t base_requests[$];
  scheduled_injection_t own[$];
  longint start;
  longint base_start;
  longint delay;
  longint last_delay;
  start = pass_start[0][core][pass];
  base_start = pass_start[1][core][pass];
  pass_requests(controller.request_log[core], start,
                (pass + 1 < passes) ? pass_start[0][core][pass + 1] : now(), seen_requests);
  pass_requests(baseline_requests[core], base_start,
                (pass + 1 < passes) ? pass_start[1][core][pass + 1] : 64'h7FFF_FFFF_FFFF_FFFF, base_requests);
  if (seen_requests.size() != base_requests.size())
    error($sformatf("core %0d sends %0d requests in pass %0d, %0d without the faults", core, seen_requests.size(),
                    pass, base_requests.size()));
  own = pass_faults[core][pass];
  last_delay = 0;
  for (int index = 0; index < seen_requests.size() && index < base_requests.size(); index++) begin
    packet_t seen;
    packet_t base;
    bit possible[int];
    seen = seen_requests[index];
    base = base_requests[index];
    if (seen.opcode != base.opcode || seen.address != base.address) begin
      error($sformatf("core %0d pass %0d request %0d is %s %h, without the faults %s %h", core, pass, index,
                      opcode_name(seen.opcode), seen.address, opcode_name(base.opcode), base.address));
      return last_delay;
    end
    possible[0] = 1;
    foreach (own[fault])
      if (own[fault].fire <= seen.header_cycle)
        add_cost(possible, own[fault].cost, own[fault].may_cost_nothing || own[fault].fire > seen.header_cycle - 20);
    delay = (seen.header_cycle - start) - (base.header_cycle - base_start);
    if (may_overlap_wait ? (delay < 0 || delay > largest(possible)) : !possible.exists(int'(delay)))
      error($sformatf("core %0d pass %0d request %0d (%s %h) comes %0d cycles late, where its faults allow %s", core,
                      pass, index, opcode_name(seen.opcode), seen.address, delay, sum_list(possible)));
    if (seen.data.size() > 0 && cycle_stores[core].exists(seen.header_cycle)) begin
      longint shift;
      shift = longint'($signed(seen.data[0][31:0] - base.data[0][31:0]));
      if (seen.data[0][31:0] - UPSET_CYCLE_BASE > 32'd1000)
        error($sformatf("core %0d pass %0d request %0d stores mcycle %h, which the pass set to %h before", core, pass,
                        index, seen.data[0][31:0], UPSET_CYCLE_BASE));
      if (shift < 0 || shift > delay || (!may_overlap_wait && !possible.exists(int'(shift))))
        error($sformatf("core %0d pass %0d request %0d stores mcycle %0d cycles after the run without the faults, where the request comes %0d cycles late",
                        core, pass, index, shift, delay));
    end
    else if (seen.data.size() > 0 && seen.data[0] != base.data[0]) begin
      error($sformatf("core %0d pass %0d request %0d is %s %h with data %h, without the faults %h", core, pass, index,
                      opcode_name(seen.opcode), seen.address, seen.data[0], base.data[0]));
    end
    if (delay < last_delay)
      error($sformatf("core %0d pass %0d request %0d comes %0d cycles late, the one earlier %0d", core, pass, index,
                      delay, last_delay));
    last_delay = delay;
  end
  return last_delay;
endfunction

// the fields that stay put after a write, upset where the upset is seen one cycle late or where the history
// copy would miss the write; a pass of each core holds one point, the points taken by the cores in turn
task automatic run_late_upsets();
  program_builder builders[NUM_CORES];
  sweep_point_t points[$];
  int rolled[$];
  int counted[$];
  int passes;
  watchdog_cycles = 100000;

  // a late upset of a held field's shadow copy is seen at the next edge and rolls back once, exactly three
  // cycles, or up to three while the core waits for a line; the restore corrects the history word, whose check
  // bits came from before the upset. The only edges at which it rolls nothing back are those before a write,
  // whose next edge overwrites the upset. Edges are counted from the mark of the part, which moves on the link
  // four edges after the edge that writes mtvec or mscratch, and three and one edges after the two pointer
  // moves before it; the sweeps were placed from the rollbacks that each edge caused.
  upset_sweeps.delete();
  upset_sweeps.push_back(new_sweep("mtvec around its write, before the trap", MARK_TRAP, -7, 0, COPY_SHADOW_LATE,
                                   FIELD_MTVEC, 3, 1, 0, 0, 1));
  upset_sweeps.push_back(new_sweep("F/D register during a division", MARK_DIVIDE, 10, 13, COPY_SHADOW_LATE,
                                   FIELD_FETCH_DECODE, 3, 1, 0, 0, 0));
  upset_sweeps.push_back(new_sweep("M/W register during a load miss", MARK_MISS, 8, 12, COPY_SHADOW_LATE,
                                   FIELD_MEMORY_WRITEBACK, 3, 1, 0, 1, 0));
  upset_sweeps.push_back(new_sweep("X/M register during a load miss", MARK_MISS, 11, 14, COPY_SHADOW_LATE,
                                   FIELD_EXECUTE_MEMORY, 3, 1, 0, 1, 0));
  upset_sweeps.push_back(new_sweep("link request write pointer around two moves", MARK_STORE, -4, 1,
                                   COPY_SHADOW_LATE, FIELD_LINK_WRITE_POINTER, 3, 1, 0, 0, 2));

  // one copy of the delayed history enable upset around a write, then a fault in the main copy whose rollback
  // restores the field from its history: the other copy keeps the history up to date, so the restored mscratch
  // is the value just written and the restored pointer neither repeats nor loses a request. Alone, the upset
  // costs nothing and never keeps the shared unit from a request.
  for (int copy = COPY_HISTORY_ENABLE_0; copy <= COPY_HISTORY_ENABLE_1; copy++) begin
    upset_sweeps.push_back(new_sweep($sformatf("history enable copy %0d of mscratch around its write, then a restore",
                                               copy - COPY_HISTORY_ENABLE_0),
                                     MARK_SCRATCH, -6, -1, copy, FIELD_MSCRATCH, 0, 0, 2, 0, 0));
    upset_sweeps.push_back(new_sweep($sformatf("history enable copy %0d of the request write pointer, then a restore",
                                               copy - COPY_HISTORY_ENABLE_0),
                                     MARK_STORE, -4, 1, copy, FIELD_LINK_WRITE_POINTER, 0, 0, 2, 0, 0));
    upset_sweeps.push_back(new_sweep($sformatf("history enable copy %0d of the request write pointer alone",
                                               copy - COPY_HISTORY_ENABLE_0),
                                     MARK_STORE, -4, -1, copy, FIELD_LINK_WRITE_POINTER, 0, 0, 0, 0, 0));
  end

  // the shadow bank's check bits upset around a write reach the history; the restore corrects the word
  upset_sweeps.push_back(new_sweep("shadow check bits of mscratch around its write, then a restore", MARK_SCRATCH,
                                   -6, -1, COPY_SHADOW_CHECK, FIELD_MSCRATCH, 0, 0, 3, 0, 0));

  // a fault of the main or the shadow copy of a held field leaves its history word alone: a history bit of
  // the other kind inverted after it is still corrected by the restore that a third fault starts. Each core
  // takes both kinds in each field; every field here is written again in every pass, so an inverted history
  // bit does not outlast its pass.
  foreach (HELD_FIELDS[index])
    for (int order = 0; order < 4; order++) begin
      bit shadow_first;
      shadow_first = (order == 0 || order == 3);
      upset_sweeps.push_back(new_sweep($sformatf("%s copy of field %0d, then a history %s bit",
                                                 shadow_first ? "shadow" : "main", HELD_FIELDS[index],
                                                 shadow_first ? "data" : "check"),
                                       MARK_DIVIDE, 10, 10, shadow_first ? COPY_SHADOW : COPY_MAIN, HELD_FIELDS[index],
                                       3, 0, 10, 0, 0));
      upset_sweeps[upset_sweeps.size() - 1].middle_copy = shadow_first ? COPY_HISTORY_DATA : COPY_HISTORY_CHECK;
      upset_sweeps[upset_sweeps.size() - 1].middle_gap = 8;
    end

  // one copy of the triplicated mcycle upset at the edges around its two reads changes no value read
  upset_sweeps.push_back(new_sweep("one copy of mcycle around its first read", MARK_STORE, -7, -5, COPY_CORE_TRIPLE,
                                   TRIPLE_MCYCLE, 0, 0, 0, 0, 0));
  upset_sweeps[upset_sweeps.size() - 1].rotate_triple_copy = 1;
  upset_sweeps.push_back(new_sweep("one copy of mcycle around its second read", MARK_STORE, 4, 6, COPY_CORE_TRIPLE,
                                   TRIPLE_MCYCLE, 0, 0, 0, 0, 0));
  upset_sweeps[upset_sweeps.size() - 1].rotate_triple_copy = 1;

  foreach (upset_sweeps[sweep]) begin
    rolled.push_back(0);
    counted.push_back(0);
    for (int offset = upset_sweeps[sweep].first_offset; offset <= upset_sweeps[sweep].last_offset; offset++) begin
      sweep_point_t point;
      point.sweep = sweep;
      point.offset = offset;
      points.push_back(point);
    end
  end
  passes = (points.size() + NUM_CORES - 1) / NUM_CORES + 1;
  if (passes > UPSET_MOST_PASSES)
    error($sformatf("%0d passes, at most %0d", passes, UPSET_MOST_PASSES));
  for (int core = 0; core < NUM_CORES; core++)
    for (int pass = 0; pass < passes; pass++) begin
      int index;
      pass_faults[core][pass].delete();
      index = (pass - 1) * NUM_CORES + core;
      pass_has_point[core][pass] = pass > 0 && index < points.size();
      if (pass_has_point[core][pass])
        pass_points[core][pass] = points[index];
    end

  new_builders(builders);
  for (int core = 0; core < NUM_CORES; core++)
    program_upsets(builders[core], core, passes);
  server_on = 1;

  // the run without faults: marks and response beats of each pass from its release
  for (int run = 1; run >= 0; run--) begin
    pass_taken.delete();
    pass_expected_beats.delete();
    start_run(builders);
    for (int core = 0; core < NUM_CORES; core++)
      sync_hold[core] = 1;
    for (int core = 0; core < NUM_CORES; core++)
      run_passes(core, passes, run);
    wait_done(5000);
    check_end();
    if (run == 1) begin
      save_baseline();
      for (int core = 0; core < NUM_CORES; core++) begin
        for (int pass = 0; pass < passes; pass++) begin
          pass_beats[core][pass].delete();
          foreach (controller.response_log[index]) begin
            beat_record_t record;
            record = controller.response_log[index];
            if (record.core == core && record.opcode == OP_READ_DATA && record.cycle > pass_start[1][core][pass]
                && (pass + 1 == passes || record.cycle <= pass_start[1][core][pass + 1]))
              pass_beats[core][pass].push_back(record.cycle - pass_start[1][core][pass]);
          end
        end
        foreach (controller.request_log[core][index]) begin
          packet_t packet;
          packet = controller.request_log[core][index];
          if (packet.opcode == OP_WRITE_WORD && packet.address == sync_address(core, SYNC_COMMAND)
              && int'(packet.data[0][31:16]) == COMMAND_MARK)
            for (int pass = 0; pass < passes; pass++)
              if (packet.header_cycle > pass_start[1][core][pass]
                  && (pass + 1 == passes || packet.header_cycle <= pass_start[1][core][pass + 1]))
                pass_marks[core][pass][int'(packet.data[0][15:0])] = packet.header_cycle - pass_start[1][core][pass];
        end
        for (int mark = MARK_TRAP; mark <= MARK_STORE; mark++)
          $display("core %0d: mark %0d %0d cycles after the release of pass 1", core, mark, pass_marks[core][1][mark]);
      end
    end
  end

  check_inject_beats();

  for (int core = 0; core < NUM_CORES; core++)
    for (int pass = 0; pass < passes; pass++) begin
      sweep_t sweep;
      longint delay;
      int rollbacks;
      int fixed;
      bit wait_overlap;
      wait_overlap = pass_has_point[core][pass] && upset_sweeps[pass_points[core][pass].sweep].during_wait;
      delay = compare_pass(core, pass, passes, wait_overlap);
      rollbacks = pass_counts[core][pass + 1] - pass_counts[core][pass];
      if (!pass_has_point[core][pass]) begin
        if (rollbacks != 0)
          error($sformatf("core %0d counts %0d errors in pass %0d, which has no fault", core, rollbacks, pass));
        continue;
      end
      sweep = upset_sweeps[pass_points[core][pass].sweep];
      fixed = ((sweep.restore_gap > 0) ? 1 : 0) + ((sweep.cost > 0 && !sweep.may_cost_nothing) ? 1 : 0);
      if (sweep.may_cost_nothing ? (rollbacks < fixed || rollbacks > fixed + 1) : rollbacks != fixed)
        error($sformatf("core %0d counts %0d errors after %s at edge %0d", core, rollbacks, sweep.name,
                        pass_points[core][pass].offset));
      else if (!sweep.during_wait && delay != 3 * rollbacks)
        error($sformatf("core %0d pass %0d ends %0d cycles late after %0d rollbacks, %s at edge %0d", core, pass,
                        delay, rollbacks, sweep.name, pass_points[core][pass].offset));
      $display("%s, edge %0d: %0d rollbacks, %0d cycles", sweep.name, pass_points[core][pass].offset, rollbacks, delay);
      if (rollbacks > fixed)
        rolled[pass_points[core][pass].sweep]++;
      counted[pass_points[core][pass].sweep]++;
    end

  foreach (upset_sweeps[sweep]) begin
    int misses;
    if (upset_sweeps[sweep].may_cost_nothing)
      $display("%s: %0d points, %0d of them with a rollback", upset_sweeps[sweep].name, counted[sweep], rolled[sweep]);
    else
      $display("%s: %0d points", upset_sweeps[sweep].name, counted[sweep]);
    misses = counted[sweep] - rolled[sweep];
    if (upset_sweeps[sweep].may_cost_nothing && misses > upset_sweeps[sweep].misses_allowed)
      error($sformatf("%s: %0d points roll nothing back, at most %0d may", upset_sweeps[sweep].name, misses,
                      upset_sweeps[sweep].misses_allowed));
  end
  for (int core = 0; core < NUM_CORES; core++)
    shared.error_count[core] = 16'(pass_counts[core][passes]);

  // two inverted bits in the history word of a field that holds stop the core when a rollback restores it,
  // and the shared unit reports it; one core stops in each run, then the other
  for (int first = 0; first < $size(STOP_FIELDS) + 1; first += NUM_CORES) begin
    pass_expected_beats.delete();
    start_run(builders);
    for (int core = 0; core < NUM_CORES; core++)
      sync_hold[core] = 1;
    for (int core = 0; core < NUM_CORES; core++)
      stop_in_pass(core, first + core, builders);
    wait_done(5000);
    check_end();
    check_inject_beats();
    for (int core = 0; core < NUM_CORES; core++) begin
      foreach (controller.request_log[core][index])
        if (stop_cycle[core] >= 0 && controller.request_log[core][index].header_cycle > stop_cycle[core] + 8)
          error($sformatf("core %0d sends %s %h after it stopped", core,
                          opcode_name(controller.request_log[core][index].opcode),
                          controller.request_log[core][index].address));
      config_check(core, REG_STATUS, "after two inverted bits in a history word");
      config_check(core, REG_ERROR_COUNT, "after two inverted bits in a history word");
    end
  end
endtask

// the second pass of a stop run: a history data bit and then a history check bit of a held field inverted
// during the division, and a fault in its main copy; the last point inverts the shadow bank's check bit of
// mscratch at its write, which the history takes, and then the history data bit
task automatic stop_in_pass(int core, int point, program_builder builders[NUM_CORES]);
  logic [31:0] value;
  bit replied;
  longint start;
  longint fire;
  int field;
  int mark;
  int offset;
  int copies[3];
  if (point > $size(STOP_FIELDS)) begin
    model_may_stop[core] = 1;
    return;
  end
  while (!controller.sync_waiting(core))
    tick();
  controller.release_sync(core, 0, UPSET_RELEASE_DELAY);
  while (!controller.sync_waiting(core))
    tick();
  config_read_value(core, REG_ERROR_COUNT, value, replied);
  start = now();
  pass_taken.delete();
  if (point < $size(STOP_FIELDS)) begin
    field = STOP_FIELDS[point];
    mark = MARK_DIVIDE;
    offset = 12;
    copies = '{COPY_HISTORY_DATA, COPY_HISTORY_CHECK, COPY_MAIN};
  end
  else begin
    field = FIELD_MSCRATCH;
    mark = MARK_SCRATCH;
    offset = -4;
    copies = '{COPY_SHADOW_CHECK, COPY_HISTORY_DATA, COPY_MAIN};
  end
  fire = start + pass_marks[core][1][mark] + offset;
  controller.config_write(core, REG_INJECT, inject_value(copies[0], field, int'(fire - start - 4)), start + 1);
  pass_taken.push_back(start + 1);
  pass_expected_beats.push_back(start + 2);
  pass_inject(core, 1, start, copies[1], field, fire + 2, fire - 1, fire - 1, fire);
  pass_inject(core, 1, start, copies[2], field, fire + 4, fire + 1, fire + 1, fire);
  model_may_stop[core] = 1;
  stop_cycle[core] = fire + 4;
  shared.error_count[core] = value[15:0];
  shared.count_errors(core, 1);
  shared.core_stops(core);
  controller.release_sync(core, 0, UPSET_RELEASE_DELAY);
  while (now() < fire + 80)
    tick();
endtask
