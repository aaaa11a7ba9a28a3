module monywa_tb;

  import link_pkg::*;
  import rv32_encode_pkg::*;
  import program_builder_pkg::*;
  import core_model_pkg::*;
  import shared_unit_model_pkg::*;
  import injection_pkg::*;
  import test_programs_pkg::*;

  typedef struct {
    int copy;
    int field;
    int delay;
  } injection_t;

  typedef struct {
    int expected_count;
    injection_t injections[$];
    bit stops_core;
    bit arms_dcache_tag;
  } injection_plan_t;

  // cost: the cycles by which the fault delays every later request of its core; a fault that may find
  // nothing to upset costs its cost or nothing
  typedef struct {
    longint fire;
    int core;
    int copy;
    int field;
    int cost;
    bit may_cost_nothing;
  } scheduled_injection_t;

  // ports
  real period_ns;
  string test_name;
  logic clk_core = 0;
  logic clk_shadow = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [63:0] mem_req_data;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [63:0] mem_rsp_data;
  logic [NUM_CORES-1:0] irq_external = '0;
  logic [NUM_CORES-1:0] irq_timer = '0;
  logic [NUM_CORES-1:0] irq_software = '0;
  logic [143:0] fabric_in = '0;
  logic [143:0] fabric_out;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  monywa_cluster dut (
    .clk_core(clk_core),
    .clk_shadow(clk_shadow),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .irq_external(irq_external),
    .irq_timer(irq_timer),
    .irq_software(irq_software),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  memory_controller controller (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data)
  );

  // bench state
  int errors = 0;
  longint watchdog_cycles = 100000;
  core_model models[NUM_CORES];
  shared_unit_model shared;
  int epoch = 0;
  bit model_active[NUM_CORES];
  bit model_halted[NUM_CORES];
  bit model_may_stop[NUM_CORES];
  longint model_steps[NUM_CORES];
  int pending_dcache_enable[NUM_CORES];
  bit pending_tag_fault[NUM_CORES];
  logic [31:0] expected_memory[logic [29:0]];
  logic [2:0] irq_level[NUM_CORES];
  longint irq_stable_from[NUM_CORES];
  longint irq_raised_cycle[NUM_CORES];
  longint irq_latency_most = 0;

  // sync server
  bit server_on = 0;
  bit sync_hold[NUM_CORES];
  logic [31:0] sync_value[NUM_CORES];
  int sync_release_delay = 12;
  int irq_set_delay = 30;
  bit plan_busy[NUM_CORES];
  injection_plan_t plans[int][$];
  longint marks[int][int];
  longint stop_cycle[NUM_CORES];

  // stores of a value read from mcycle, by the cycle of their header
  bit cycle_stores[NUM_CORES][longint];

  // records of a baseline run
  packet_t baseline_requests[int][$];
  longint baseline_responses[$];
  longint baseline_anchor[NUM_CORES];
  longint anchor[NUM_CORES];

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("error: cycle %0d: %s", controller.cycle, text);
  endfunction

  function automatic longint now();
    return controller.cycle;
  endfunction

  task automatic tick(int edges = 1);
    repeat (edges) @(posedge clk_core);
    #1;
  endtask

  // clocks; clk_fabric is asynchronous at a phase of its own. The RTL has no delays, so its shadow copies
  // would take the next cycle's value 1.2 ns after the core edge: a zero-delay run keeps clk_shadow in phase
  // with clk_core, and +shadow_lag_ns sets the lag where the models carry delays
  real shadow_lag_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("shadow_lag_ns=%f", shadow_lag_ns))
      shadow_lag_ns = 0.0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
        if (shadow_lag_ns == 0.0)
          clk_shadow = clk_core;
      end
      begin
        if (shadow_lag_ns > 0.0) begin
          #(shadow_lag_ns);
          forever begin
            #(period_ns / 2.0);
            clk_shadow = ~clk_shadow;
          end
        end
      end
      begin
        #3.7;
        forever begin
          #5.0;
          clk_fabric = ~clk_fabric;
        end
      end
    join_none
  end

  // interrupt pins, driven away from the core edge
  always @(negedge clk_core) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      irq_software[core] <= irq_level[core][0];
      irq_timer[core] <= irq_level[core][1];
      irq_external[core] <= irq_level[core][2];
    end
  end

  // pass-through: new data at every falling edge, checked against the word taken two rising edges before
  logic [143:0] fabric_taken[$];
  longint fabric_edges = 0;
  longint fabric_checked = 0;
  int unsigned fabric_state = 32'h2468_ACE1;

  initial begin
    forever begin
      @(posedge clk_fabric);
      fabric_taken.push_back(fabric_in);
      if (fabric_taken.size() > 3)
        void'(fabric_taken.pop_front());
      fabric_edges++;
      @(negedge clk_fabric);
      if (fabric_edges >= 3) begin
        fabric_checked++;
        if (fabric_out !== fabric_taken[fabric_taken.size() - 2])
          error($sformatf("fabric_out %h is not fabric_in of two clk_fabric edges before (%h)",
                          fabric_out, fabric_taken[fabric_taken.size() - 2]));
      end
      for (int part = 0; part < 5; part++) begin
        fabric_state ^= fabric_state << 13;
        fabric_state ^= fabric_state >> 17;
        fabric_state ^= fabric_state << 5;
        fabric_in[part * 32 +: 32] = fabric_state;
      end
    end
  end

  // reset behaviour at the link: nothing moves in reset, mem_rsp_ready rises after edge R+2 and stays high
  int reset_phase = -2;

  always @(posedge clk_core) begin
    if (reset_phase == -1) begin
      if (mem_req_valid !== 1'b0)
        error("mem_req_valid is not low in the cycle after an edge that sampled rst_core_n low");
      if (mem_rsp_ready !== 1'b0)
        error("mem_rsp_ready is not low in the cycle after an edge that sampled rst_core_n low");
    end
    else if (reset_phase == 0 || reset_phase == 1) begin
      if (mem_rsp_ready !== 1'b0)
        error($sformatf("mem_rsp_ready is high at edge R+%0d", reset_phase + 1));
    end
    else if (reset_phase >= 2) begin
      if (mem_rsp_ready !== 1'b1)
        error($sformatf("mem_rsp_ready is low at edge R+%0d", reset_phase + 1));
    end
    if (!rst_core_n)
      reset_phase = -1;
    else if (reset_phase >= -1)
      reset_phase++;
  end

  // watchdog
  initial begin
    tick();
    while (now() < watchdog_cycles)
      tick(100);
    error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish();
  end

  function automatic void finish();
    $display("pass-through words checked: %0d", fabric_checked);
    $display("controller errors: %0d, bench errors: %0d", controller.errors, errors);
    if (errors == 0 && controller.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // request comparison
  function automatic bit same_request(request_t expected, packet_t observed, output string why);
    logic [63:0] data;
    why = "";
    if (observed.opcode != expected.opcode) begin
      why = $sformatf("%s %h where the model sends %s %h", opcode_name(observed.opcode), observed.address,
                      opcode_name(expected.opcode), expected.address);
      return 0;
    end
    if (expected.opcode == OP_WRITE_WORD) begin
      data = observed.data[0];
      if (observed.address[31:2] != expected.address[31:2] || data[35:32] != expected.strobes) begin
        why = $sformatf("WRITE_WORD %h strobes %b where the model writes %h strobes %b", observed.address,
                        data[35:32], expected.address, expected.strobes);
        return 0;
      end
      for (int lane = 0; lane < 4; lane++)
        if (expected.known_bytes[lane] && data[lane*8 +: 8] != expected.data[lane*8 +: 8]) begin
          why = $sformatf("WRITE_WORD %h data %h where the model writes %h (strobes %b, store at %h)",
                          observed.address, data[31:0], expected.data, expected.strobes, expected.pc);
          return 0;
        end
      return 1;
    end
    if (observed.address != expected.address) begin
      why = $sformatf("%s %h where the model reads %h (load at %h)", opcode_name(observed.opcode),
                      observed.address, expected.address, expected.pc);
      return 0;
    end
    return 1;
  endfunction

  // instruction reads depend on fetch timing, so only their place is checked
  function automatic void check_instruction_read(int core, packet_t packet);
    logic [31:0] address;
    address = packet.address;
    if (address[31]) begin
      if (address[31:16] != uncached_code_base(core) >> 16)
        error($sformatf("core %0d fetch read %h outside its uncached code", core, address));
      if (packet.opcode != OP_READ_WORD)
        error($sformatf("core %0d fetch of uncached %h by %s", core, address, opcode_name(packet.opcode)));
    end
    else if (address >= 32'h20 && address[31:16] != code_base(core) >> 16) begin
      error($sformatf("core %0d fetch read %h outside its code", core, address));
    end
  endfunction

  function automatic void expect_write(request_t expected, packet_t observed);
    logic [31:0] value;
    logic [63:0] data;
    data = observed.data[0];
    if (expected_memory.exists(expected.address[31:2]))
      value = expected_memory[expected.address[31:2]];
    else
      value = bench_memory_pkg::read_word(expected.address);
    for (int lane = 0; lane < 4; lane++)
      if (expected.strobes[lane])
        value[lane*8 +: 8] = expected.known_bytes[lane] ? expected.data[lane*8 +: 8] : data[lane*8 +: 8];
    expected_memory[expected.address[31:2]] = value;
  endfunction

  // the model of one core, driven by the requests that its core sends
  task automatic model_runner(int core);
    forever begin
      int own_epoch;
      own_epoch = epoch;
      while (!model_active[core] && epoch == own_epoch)
        tick();
      while (epoch == own_epoch && model_active[core]) begin
        step_t status;
        status = models[core].step();
        model_steps[core]++;
        if (status == STEP_RETIRED || status == STEP_TRAP) begin
          if (model_steps[core] % 4096 == 0)
            tick();
          continue;
        end
        if (status == STEP_ERROR) begin
          error($sformatf("core %0d model: %s", core, models[core].message));
          model_active[core] = 0;
          break;
        end
        if (status == STEP_HALT) begin
          model_halted[core] = 1;
          while (epoch == own_epoch)
            tick();
          break;
        end
        if (status == STEP_IDLE) begin
          longint start;
          start = now();
          while (epoch == own_epoch && ((irq_pins(core) & models[core].mie[11:0] & 12'h888) == 0)) begin
            if (now() - start > 2000) begin
              error($sformatf("core %0d model waits at %h for an interrupt that never comes", core, models[core].pc));
              model_active[core] = 0;
              break;
            end
            tick();
          end
          if (epoch != own_epoch || !model_active[core])
            break;
          set_model_irq(core);
          continue;
        end
        begin
          packet_t observed;
          bit found;
          string why;
          request_t expected;
          expected = models[core].request;
          found = 0;
          while (!found && epoch == own_epoch) begin
            while (controller.core_requests[core].size() > 0 && !found) begin
              observed = controller.core_requests[core].pop_front();
              if (observed.opcode != OP_WRITE_WORD && is_instruction_side(observed.address))
                check_instruction_read(core, observed);
              else
                found = 1;
            end
            if (!found)
              tick();
          end
          if (!found)
            break;
          if (controller.trace)
            $display("cycle %0d: core %0d model %s %h data %h at pc %h", now(), core, opcode_name(expected.opcode),
                     expected.address, expected.data, expected.pc);
          if (!same_request(expected, observed, why)) begin
            error($sformatf("core %0d request: %s", core, why));
            model_active[core] = 0;
            break;
          end
          if (expected.opcode == OP_WRITE_WORD) begin
            expect_write(expected, observed);
            if (expected.cycle_value)
              cycle_stores[core][observed.header_cycle] = 1;
            continue;
          end
          found = 0;
          while (!found && epoch == own_epoch) begin
            while (controller.read_done[core].size() > 0 && !found) begin
              read_result_t result;
              result = controller.read_done[core].pop_front();
              if (is_instruction_side(result.request.address))
                continue;
              found = 1;
              models[core].complete_read(result.words);
              if (is_sync(result.request.address))
                sync_read_completed(core);
            end
            if (!found)
              tick();
          end
        end
      end
    end
  endtask

  function automatic logic [11:0] irq_pins(int core);
    return (12'(irq_software[core]) << 3) | (12'(irq_timer[core]) << 7) | (12'(irq_external[core]) << 11);
  endfunction

  function automatic void set_model_irq(int core);
    models[core].irq_software = irq_software[core];
    models[core].irq_timer = irq_timer[core];
    models[core].irq_external = irq_external[core];
  endfunction

  // what the bench changed while a core waited on its sync word becomes visible to the model at the response
  function automatic void sync_read_completed(int core);
    set_model_irq(core);
    if (pending_dcache_enable[core] >= 0) begin
      models[core].set_dcache_enable(pending_dcache_enable[core][1]);
      pending_dcache_enable[core] = -1;
    end
    if (pending_tag_fault[core]) begin
      models[core].tag_fault_armed = 1;
      pending_tag_fault[core] = 0;
    end
  endfunction

  // configuration access from the bench, checked against the shared unit's model; one at a time, since the
  // controller keeps one CONFIG_READ outstanding
  bit config_busy = 0;

  task automatic claim_config();
    while (config_busy)
      tick();
    config_busy = 1;
  endtask

  task automatic config_read_value(int core, logic [7:0] register_index, output logic [31:0] value,
                                   output bit replied);
    longint start;
    int earlier;
    claim_config();
    earlier = controller.config_replies.size();
    controller.config_read(core, register_index);
    start = now();
    replied = 0;
    value = 0;
    while (now() - start < 400) begin
      tick();
      if (controller.config_replies.size() > earlier) begin
        packet_t reply;
        reply = controller.config_replies[earlier];
        value = reply.data[0][31:0];
        replied = 1;
        if (reply.core != core || reply.register_index != register_index)
          error($sformatf("CONFIG_REPLY for core %0d register %h answers a read of core %0d register %h",
                          reply.core, reply.register_index, core, register_index));
        config_busy = 0;
        return;
      end
    end
    error($sformatf("no CONFIG_REPLY to a read of core %0d register %h", core, register_index));
    config_busy = 0;
  endtask

  task automatic config_check(int core, logic [7:0] register_index, string what = "");
    logic [31:0] value;
    logic [31:0] mask;
    bit replied;
    config_read_value(core, register_index, value, replied);
    mask = shared.config_mask(register_index);
    if (replied && ((value ^ shared.config_value(core, register_index)) & mask) != 0)
      error($sformatf("core %0d register %h reads %h, expected %h %s", core, register_index, value,
                      shared.config_value(core, register_index), what));
  endtask

  task automatic config_write(int core, logic [7:0] register_index, logic [31:0] value);
    claim_config();
    controller.config_write(core, register_index, value);
    shared.config_write(core, register_index, value);
    while (!controller.idle())
      tick();
    tick(2);
    config_busy = 0;
  endtask

  // the edge at which an INJECT written now fires, once its data beat has moved
  task automatic inject_now(int core, int copy, int field, int delay, output longint fire);
    int seen;
    claim_config();
    seen = controller.response_log.size();
    controller.config_write(core, REG_INJECT, inject_value(copy, field, delay));
    shared.config_write(core, REG_INJECT, inject_value(copy, field, delay));
    fire = -1;
    while (fire < 0) begin
      tick();
      for (int index = seen; index < controller.response_log.size(); index++)
        if (controller.response_log[index].opcode == OP_CONFIG_WRITE && controller.response_log[index].beat == 1)
          fire = controller.response_log[index].cycle + delay + 2;
    end
    config_busy = 0;
    while (now() < fire)
      tick();
    shared.injection_fired(core);
  endtask

  // programs
  task automatic load_programs(program_builder builders[NUM_CORES]);
    bench_memory_pkg::clear();
    for (int core = 0; core < NUM_CORES; core++) begin
      if (builders[core].finish() != 0)
        error($sformatf("program of core %0d does not assemble", core));
      bench_memory_pkg::load_image(builders[core].image);
    end
  endtask

  function automatic void new_builders(ref program_builder builders[NUM_CORES]);
    for (int core = 0; core < NUM_CORES; core++) begin
      builders[core] = new();
      if (core == 0)
        boot(builders[core]);
    end
  endfunction

  function automatic void restart_models();
    epoch++;
    for (int core = 0; core < NUM_CORES; core++) begin
      models[core].reset();
      model_halted[core] = 0;
      model_active[core] = 0;
      model_steps[core] = 0;
      pending_dcache_enable[core] = -1;
      pending_tag_fault[core] = 0;
      irq_level[core] = 0;
      irq_stable_from[core] = 0;
      plan_busy[core] = 0;
      controller.core_requests[core].delete();
      controller.read_done[core].delete();
      controller.sync_writes[core].delete();
    end
    shared.reset();
  endfunction

  // reset with rst_core_n low for the given number of edges, then the models start with the cores
  task automatic pulse_reset(int low_edges);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (low_edges) @(negedge clk_core);
    rst_core_n = 1;
    restart_models();
    tick();
    for (int core = 0; core < NUM_CORES; core++) begin
      model_active[core] = 1;
      anchor[core] = controller.release_edge;
    end
  endtask

  task automatic start_run(program_builder builders[NUM_CORES]);
    load_programs(builders);
    expected_memory.delete();
    controller.clear_records();
    for (int core = 0; core < NUM_CORES; core++) begin
      marks[core].delete();
      plans[core].delete();
      sync_hold[core] = 0;
      sync_value[core] = 0;
      model_may_stop[core] = 0;
      stop_cycle[core] = -1;
      cycle_stores[core].delete();
    end
    pulse_reset(4);
  endtask

  task automatic wait_done(longint most_cycles);
    longint start;
    bit done;
    start = now();
    done = 0;
    while (!done) begin
      done = 1;
      for (int core = 0; core < NUM_CORES; core++)
        if (!model_halted[core] && !model_may_stop[core] && model_active[core])
          done = 0;
      if (now() - start > most_cycles) begin
        for (int core = 0; core < NUM_CORES; core++)
          if (!model_halted[core] && !model_may_stop[core])
            error($sformatf("core %0d has not finished after %0d cycles; the model is at %h after %0d instructions",
                            core, most_cycles, models[core].pc, models[core].retired));
        return;
      end
      tick();
    end
  endtask

  // after the programs end: nothing left over, memory as the model wrote it
  task automatic check_end();
    tick(60);
    for (int core = 0; core < NUM_CORES; core++) begin
      while (controller.core_requests[core].size() > 0) begin
        packet_t packet;
        packet = controller.core_requests[core].pop_front();
        if (packet.opcode != OP_WRITE_WORD && is_instruction_side(packet.address))
          check_instruction_read(core, packet);
        else if (!model_may_stop[core])
          error($sformatf("core %0d sent %s %h that its model does not send", core, opcode_name(packet.opcode),
                          packet.address));
      end
    end
    foreach (expected_memory[word])
      if (bench_memory_pkg::read_word({word, 2'b00}) != expected_memory[word])
        error($sformatf("memory word %h is %h, expected %h", {word, 2'b00},
                        bench_memory_pkg::read_word({word, 2'b00}), expected_memory[word]));
    check_alarms();
  endtask

  function automatic bit listed(int list[$], int value);
    foreach (list[index])
      if (list[index] == value)
        return 1;
    return 0;
  endfunction

  task automatic check_alarms();
    alarm_t expected;
    packet_t observed;
    int matched[$];
    foreach (shared.expected_alarms[index]) begin
      bit found;
      expected = shared.expected_alarms[index];
      found = 0;
      foreach (controller.alarms[seen]) begin
        observed = controller.alarms[seen];
        if (found || observed.core != expected.core || int'(observed.data[0][19:16]) != expected.cause)
          continue;
        if (expected.count >= 0 && int'(observed.data[0][15:0]) != expected.count)
          continue;
        if (listed(matched, seen))
          continue;
        matched.push_back(seen);
        found = 1;
      end
      if (!found)
        error($sformatf("no ALARM of core %0d with cause %0d and count %0d", expected.core, expected.cause,
                        expected.count));
    end
    foreach (controller.alarms[seen])
      if (!listed(matched, seen))
        error($sformatf("unexpected ALARM %h", controller.alarms[seen].data[0]));
  endtask

  // sync words: commands, marks and the release of waiting reads
  task automatic run_plan(int core, injection_plan_t plan);
    logic [31:0] value;
    bit replied;
    longint fire;
    plan_busy[core] = 1;
    if (plan.expected_count >= 0) begin
      config_read_value(core, REG_ERROR_COUNT, value, replied);
      if (replied && value[15:0] != plan.expected_count[15:0])
        error($sformatf("core %0d ERROR_COUNT is %0d, expected %0d", core, value[15:0], plan.expected_count));
      shared.error_count[core] = 16'(plan.expected_count);
    end
    foreach (plan.injections[index]) begin
      inject_now(core, plan.injections[index].copy, plan.injections[index].field, plan.injections[index].delay,
                 fire);
      tick(2);
    end
    if (plan.stops_core) begin
      stop_cycle[core] = fire;
      model_may_stop[core] = 1;
      shared.count_errors(core, 1);
      shared.core_stops(core);
    end
    if (plan.arms_dcache_tag)
      pending_tag_fault[core] = 1;
    tick(4);
    plan_busy[core] = 0;
  endtask

  task automatic sync_server();
    forever begin
      tick();
      if (!server_on)
        continue;
      for (int core = 0; core < NUM_CORES; core++) begin
        while (controller.sync_writes[core].size() > 0) begin
          packet_t packet;
          logic [31:0] data;
          int code;
          int argument;
          packet = controller.sync_writes[core].pop_front();
          if (packet.address[7:0] != SYNC_COMMAND[7:0])
            continue;
          data = packet.data[0][31:0];
          code = int'(data[31:16]);
          argument = int'(data[15:0]);
          case (code)
            COMMAND_IRQ_SET: begin
              irq_stable_from[core] = now() + irq_set_delay + 10;
              fork
                automatic int own_core = core;
                automatic int bits = argument;
                begin
                  tick(irq_set_delay);
                  irq_level[own_core] |= 3'(bits);
                  irq_raised_cycle[own_core] = now();
                end
              join_none
            end
            COMMAND_IRQ_CLEAR: begin
              irq_level[core] &= ~3'(argument);
              irq_stable_from[core] = now() + 10;
              if (irq_raised_cycle[core] >= 0 && now() - irq_raised_cycle[core] > irq_latency_most)
                irq_latency_most = now() - irq_raised_cycle[core];
              irq_raised_cycle[core] = -1;
            end
            COMMAND_CACHE_ENABLE: begin
              controller.config_write(core, REG_CACHE_ENABLE, 32'(argument));
              shared.config_write(core, REG_CACHE_ENABLE, 32'(argument));
              pending_dcache_enable[core] = argument;
            end
            COMMAND_INJECT: begin
              if (argument >= plans[core].size()) begin
                error($sformatf("core %0d asks for injection plan %0d", core, argument));
              end
              else fork
                automatic int own_core = core;
                automatic injection_plan_t plan = plans[core][argument];
                run_plan(own_core, plan);
              join_none
              plan_busy[core] = 1;
            end
            COMMAND_MARK:
              marks[core][argument] = packet.header_cycle;
            COMMAND_HOLD:
              sync_hold[core] = 1;
            default:
              error($sformatf("core %0d writes unknown command %h", core, data));
          endcase
        end
        if (controller.sync_waiting(core) && !sync_hold[core] && !plan_busy[core] && now() >= irq_stable_from[core])
          controller.release_sync(core, sync_value[core], sync_release_delay);
      end
    end
  endtask

  // the delays that a list of faults can add, each its cost, or its cost or nothing
  function automatic void add_cost(ref bit sums[int], input int cost, input bit may_add_nothing);
    bit next[int];
    foreach (sums[sum]) begin
      if (may_add_nothing)
        next[sum] = 1;
      next[sum + cost] = 1;
    end
    sums = next;
  endfunction

  function automatic int largest(bit sums[int]);
    int most;
    most = 0;
    foreach (sums[sum])
      if (sum > most)
        most = sum;
    return most;
  endfunction

  function automatic string sum_list(bit sums[int]);
    string text;
    text = "";
    foreach (sums[sum])
      text = {text, (text == "") ? "" : " ", $sformatf("%0d", sum)};
    return text;
  endfunction

  // timed comparison with a run without faults: the delay of every request, in order, against the costs of
  // the faults that fired before it; a fault within the last 20 cycles may or may not have reached it yet.
  // A store of a value read from mcycle carries the delay of the read, which counts every cycle, those of
  // a rollback too. Returns the delay of the last request.
  function automatic longint compare_timing(int core, scheduled_injection_t faults[$], bit may_overlap_wait,
                                            longint expected_total);
    scheduled_injection_t own[$];
    bit settled[int];
    int next_fault;
    int count;
    longint delay;
    longint last_delay;
    longint start_shift;
    foreach (faults[index])
      if (faults[index].core == core)
        own.push_back(faults[index]);
    own.sort(fault) with (fault.fire);
    settled[0] = 1;
    next_fault = 0;
    start_shift = (anchor[core] - anchor[0]) - (baseline_anchor[core] - baseline_anchor[0]);
    count = controller.request_log[core].size();
    if (count != baseline_requests[core].size())
      error($sformatf("core %0d sends %0d requests, %0d without the faults", core, count,
                      baseline_requests[core].size()));
    last_delay = 0;
    for (int index = 0; index < count && index < baseline_requests[core].size(); index++) begin
      packet_t seen;
      packet_t base;
      longint seen_at;
      longint base_at;
      bit possible[int];
      seen = controller.request_log[core][index];
      base = baseline_requests[core][index];
      if (seen.opcode != base.opcode || seen.address != base.address) begin
        error($sformatf("core %0d request %0d is %s %h, without the faults %s %h", core, index,
                        opcode_name(seen.opcode), seen.address, opcode_name(base.opcode), base.address));
        return last_delay;
      end
      while (next_fault < own.size() && own[next_fault].fire <= seen.header_cycle - 20) begin
        add_cost(settled, own[next_fault].cost, own[next_fault].may_cost_nothing);
        next_fault++;
      end
      possible = settled;
      for (int later = next_fault; later < own.size() && own[later].fire <= seen.header_cycle; later++)
        add_cost(possible, own[later].cost, 1);
      seen_at = seen.header_cycle - ((seen.header_cycle >= anchor[core]) ? anchor[core] : anchor[0]);
      base_at = base.header_cycle - ((base.header_cycle >= baseline_anchor[core]) ? baseline_anchor[core]
                                                                                 : baseline_anchor[0]);
      delay = seen_at - base_at;
      if (may_overlap_wait ? (delay < 0 || delay > largest(possible)) : !possible.exists(int'(delay)))
        error($sformatf("core %0d request %0d (%s %h) comes %0d cycles late, where the faults before it allow %s%s",
                        core, index, opcode_name(seen.opcode), seen.address, delay,
                        may_overlap_wait ? "0 to " : "", may_overlap_wait ? $sformatf("%0d", largest(possible))
                                                                           : sum_list(possible)));
      if (seen.data.size() > 0 && cycle_stores[core].exists(seen.header_cycle)) begin
        longint shift;
        shift = longint'($signed(seen.data[0][31:0] - base.data[0][31:0])) - start_shift;
        if (shift < 0 || shift > delay || (!may_overlap_wait && !possible.exists(int'(shift))))
          error($sformatf("core %0d request %0d stores mcycle %0d cycles after the run without the faults, where the request comes %0d cycles late",
                          core, index, shift, delay));
      end
      else if (seen.data.size() > 0 && seen.data[0] != base.data[0]) begin
        error($sformatf("core %0d request %0d is %s %h with data %h, without the faults %h", core, index,
                        opcode_name(seen.opcode), seen.address, seen.data[0], base.data[0]));
      end
      if (delay < last_delay)
        error($sformatf("core %0d request %0d comes %0d cycles late, the one earlier %0d", core, index, delay,
                        last_delay));
      last_delay = delay;
    end
    if (expected_total >= 0 && last_delay != expected_total && !may_overlap_wait)
      error($sformatf("core %0d ends %0d cycles late, expected %0d", core, last_delay, expected_total));
    return last_delay;
  endfunction

  task automatic save_baseline();
    for (int core = 0; core < NUM_CORES; core++) begin
      baseline_requests[core] = controller.request_log[core];
      baseline_anchor[core] = anchor[core];
    end
    baseline_responses.delete();
    foreach (controller.response_log[index])
      baseline_responses.push_back(controller.response_log[index].cycle);
  endtask

  // a cycle at which a CONFIG_WRITE header can go out without touching any response of the run without faults
  function automatic longint quiet_slot(longint from, longint taken[$]);
    longint slot;
    bit busy;
    slot = from;
    forever begin
      busy = 0;
      foreach (baseline_responses[index])
        if (baseline_responses[index] >= slot - 2 && baseline_responses[index] <= slot + 3)
          busy = 1;
      foreach (taken[index])
        if (taken[index] >= slot - 2 && taken[index] <= slot + 3)
          busy = 1;
      if (!busy)
        return slot;
      slot++;
    end
  endfunction

  `include "runs.svh"

  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      models[core] = new(core);
      pending_dcache_enable[core] = -1;
      irq_level[core] = 0;
      irq_stable_from[core] = 0;
      irq_raised_cycle[core] = -1;
    end
    shared = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("trace"))
      controller.trace = 1;
    fork
      model_runner(0);
      model_runner(1);
      sync_server();
    join_none
    $display("test %s, clk_core period %0.3f ns, clk_shadow %0.3f ns behind", test_name, period_ns, shadow_lag_ns);
    case (test_name)
      "workload": run_workload();
      "isa": run_isa();
      "caches": run_caches();
      "interrupts": run_interrupts();
      "link": run_link();
      "reset": run_reset();
      "rollback": run_rollback();
      "rollback_events": run_rollback_events();
      "refill_upsets": run_refill_upsets();
      "secded": run_secded();
      "triplicated": run_triplicated();
      "late_upsets": run_late_upsets();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s ends at cycle %0d", test_name, now());
    finish();
  end

endmodule
