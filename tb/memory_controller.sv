module memory_controller
  import link_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mem_req_valid,
  output logic mem_req_ready,
  input  logic [63:0] mem_req_data,
  output logic mem_rsp_valid,
  input  logic mem_rsp_ready,
  output logic [63:0] mem_rsp_data
);

  typedef struct {
    logic [63:0] beats[$];
    int gaps[$];
    int core;
    bit is_read;
    bit is_config_read;
    longint ready_cycle;
    string name;
  } response_t;


  // settings, written by the bench between runs
  int read_latency = 6;
  int ready_percent = 100;
  int gap_percent = 0;
  int gap_most = 3;
  int unsigned seed = 1;
  bit ready_hold_low = 0;
  bit allow_second_config_read = 0;
  bit quiet = 0;
  bit trace = 0;

  // hooks that stop a packet between its beats
  bit hold_after_write_header = 0;
  longint write_header_held_cycle = -1;
  logic [3:0] gap_after_header_opcode = 4'h0;
  int gap_after_header_cycles = 0;
  longint gap_header_cycle = -1;

  // state
  longint cycle = 0;
  longint release_edge = 0;
  bit in_reset = 1;
  int errors = 0;
  int unsigned random_state = 1;

  // request framing
  bit framing = 0;
  packet_t request;
  int request_beats_left = 0;
  bit previous_valid_waiting = 0;
  logic [63:0] previous_data = '0;
  bit previous_sampled = 0;

  // reads in progress, one per core
  bit read_open[NUM_CORES];
  bit read_held[NUM_CORES];
  longint read_due[NUM_CORES];
  packet_t read_request[NUM_CORES];
  logic [31:0] read_words[int][$];
  logic [31:0] sync_value[NUM_CORES];

  // response channel
  response_t config_queue[$];
  response_t ready_queue[$];
  bit sending = 0;
  response_t current;
  int current_beat = 0;
  int gap_left = 0;
  bit config_read_open = 0;

  // what the bench reads
  packet_t core_requests[int][$];
  packet_t request_log[int][$];
  packet_t config_replies[$];
  packet_t alarms[$];
  packet_t sync_writes[int][$];
  read_result_t read_done[int][$];
  beat_record_t response_log[$];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1;
    if (percent <= 0)
      return 0;
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("error: controller cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    if (!quiet)
      $display("controller cycle %0d: %s", cycle, text);
  endfunction

  // reset of the link port, also between runs
  function automatic void reset_state();
    framing = 0;
    request_beats_left = 0;
    previous_valid_waiting = 0;
    previous_sampled = 0;
    for (int core = 0; core < NUM_CORES; core++) begin
      read_open[core] = 0;
      read_held[core] = 0;
      read_words[core].delete();
    end
    config_queue.delete();
    ready_queue.delete();
    sending = 0;
    current_beat = 0;
    gap_left = 0;
    config_read_open = 0;
    random_state = seed | 1;
  endfunction

  function automatic void clear_records();
    for (int core = 0; core < NUM_CORES; core++) begin
      core_requests[core].delete();
      request_log[core].delete();
      sync_writes[core].delete();
      read_done[core].delete();
    end
    config_replies.delete();
    alarms.delete();
    response_log.delete();
  endfunction

  function automatic response_t make_response(string name);
    response_t response;
    response.beats.delete();
    response.gaps.delete();
    response.core = 0;
    response.is_read = 0;
    response.is_config_read = 0;
    response.ready_cycle = 0;
    response.name = name;
    return response;
  endfunction

  // bench side: configuration packets on the response channel
  function automatic void send_packet(logic [63:0] beats[$], longint not_before, string name);
    response_t response;
    response = make_response(name);
    response.beats = beats;
    response.core = int'(beats[0][59:58]);
    response.is_config_read = (beats[0][63:60] == OP_CONFIG_READ) && (response.core < NUM_CORES);
    response.ready_cycle = not_before;
    config_queue.push_back(response);
  endfunction

  function automatic void config_write(int core, logic [7:0] register_index, logic [31:0] value,
                                       longint not_before = 0);
    logic [63:0] beats[$];
    beats.push_back(make_header(OP_CONFIG_WRITE, core, 1, register_index, 0));
    beats.push_back({32'b0, value});
    send_packet(beats, not_before, "CONFIG_WRITE");
  endfunction

  function automatic void config_read(int core, logic [7:0] register_index, longint not_before = 0);
    logic [63:0] beats[$];
    beats.push_back(make_header(OP_CONFIG_READ, core, 0, register_index, 0));
    send_packet(beats, not_before, "CONFIG_READ");
  endfunction

  function automatic void release_sync(int core, logic [31:0] value, int delay = -1);
    if (!read_open[core] || !read_held[core]) begin
      fail($sformatf("core %0d has no waiting read to release", core));
      return;
    end
    read_held[core] = 0;
    read_words[core].delete();
    read_words[core].push_back(value);
    read_due[core] = cycle + ((delay < 0) ? read_latency : delay);
  endfunction

  function automatic bit sync_waiting(int core);
    return read_open[core] && read_held[core];
  endfunction

  function automatic bit idle();
    return !sending && config_queue.size() == 0 && ready_queue.size() == 0;
  endfunction

  // requests
  function automatic void check_header(packet_t packet);
    logic [63:0] header;
    header = packet.header;
    if (header[54:48] != 0 || header[39:32] != 0)
      fail($sformatf("reserved header bits not zero: %h", header));
    case (packet.opcode)
      OP_READ_LINE, OP_READ_WORD, OP_WRITE_WORD, OP_CONFIG_REPLY, OP_ALARM: ;
      default: fail($sformatf("request opcode %h is not a request", packet.opcode));
    endcase
    if (packet.beats != data_beats_of(packet.opcode))
      fail($sformatf("%s with beats field %0d", opcode_name(packet.opcode), packet.beats));
    if (packet.core >= NUM_CORES)
      fail($sformatf("request for core %0d", packet.core));
    if (packet.opcode == OP_READ_LINE && packet.address[4:0] != 0)
      fail($sformatf("READ_LINE address %h not line aligned", packet.address));
    if (packet.opcode == OP_READ_WORD && packet.address[1:0] != 0)
      fail($sformatf("READ_WORD address %h not word aligned", packet.address));
  endfunction

  function automatic void complete_request(packet_t packet);
    int core;
    core = packet.core;
    if (trace)
      $display("cycle %0d: request %s core %0d address %h data %h", cycle, opcode_name(packet.opcode), packet.core,
               packet.address, (packet.data.size() > 0) ? packet.data[0] : 64'b0);
    if (packet.core >= NUM_CORES)
      return;
    case (packet.opcode)
      OP_READ_LINE, OP_READ_WORD: begin
        if (read_open[core])
          fail($sformatf("core %0d sent a second read at %h while one is outstanding", core, packet.address));
        read_open[core] = 1;
        read_request[core] = packet;
        read_words[core].delete();
        read_due[core] = cycle + read_latency;
        read_held[core] = 0;
        if (packet.opcode == OP_READ_LINE) begin
          for (int word = 0; word < 8; word++)
            read_words[core].push_back(bench_memory_pkg::read_word(packet.address + 4 * word));
        end
        else if (is_sync(packet.address)) begin
          read_held[core] = 1;
        end
        else begin
          read_words[core].push_back(bench_memory_pkg::read_word(packet.address));
        end
        request_log[core].push_back(packet);
        core_requests[core].push_back(packet);
      end
      OP_WRITE_WORD: begin
        logic [63:0] data;
        data = packet.data[0];
        if (data[63:36] != 0)
          fail($sformatf("WRITE_WORD data beat %h has bits 63:36 set", data));
        bench_memory_pkg::write_word(packet.address, data[31:0], data[35:32]);
        if (is_sync(packet.address))
          sync_writes[core].push_back(packet);
        request_log[core].push_back(packet);
        core_requests[core].push_back(packet);
      end
      OP_CONFIG_REPLY: begin
        if (!config_read_open)
          fail($sformatf("CONFIG_REPLY %h with no CONFIG_READ outstanding", packet.data[0]));
        config_read_open = 0;
        config_replies.push_back(packet);
      end
      OP_ALARM: begin
        alarms.push_back(packet);
        note($sformatf("ALARM core %0d cause %0d count %0d", core, packet.data[0][19:16], packet.data[0][15:0]));
      end
      default: ;
    endcase
  endfunction

  function automatic void take_request_beat(logic [63:0] data);
    if (!framing) begin
      request.header = data;
      request.opcode = data[63:60];
      request.core = int'(data[59:58]);
      request.beats = int'(data[57:55]);
      request.register_index = data[47:40];
      request.address = data[31:0];
      request.data.delete();
      request.header_cycle = cycle;
      request.last_cycle = cycle;
      check_header(request);
      request_beats_left = data_beats_of(request.opcode);
      if (hold_after_write_header && request.opcode == OP_WRITE_WORD) begin
        hold_after_write_header = 0;
        ready_hold_low = 1;
        write_header_held_cycle = cycle;
      end
      if (request_beats_left == 0)
        complete_request(request);
      else
        framing = 1;
    end
    else begin
      request.data.push_back(data);
      request.last_cycle = cycle;
      request_beats_left--;
      if (request_beats_left == 0) begin
        framing = 0;
        complete_request(request);
      end
    end
  endfunction

  // responses
  function automatic void queue_due_reads();
    for (int core = 0; core < NUM_CORES; core++) begin
      if (read_open[core] && !read_held[core] && read_due[core] <= cycle && read_due[core] >= 0) begin
        response_t response;
        bit line;
        line = (read_request[core].opcode == OP_READ_LINE);
        response = make_response("READ_DATA");
        response.core = core;
        response.is_read = 1;
        response.ready_cycle = read_due[core];
        response.beats.push_back(make_header(OP_READ_DATA, core, line ? 4 : 1, 0, read_request[core].address));
        if (line) begin
          for (int beat = 0; beat < 4; beat++)
            response.beats.push_back({read_words[core][2 * beat + 1], read_words[core][2 * beat]});
        end
        else begin
          response.beats.push_back({32'b0, read_words[core][0]});
        end
        ready_queue.push_back(response);
        read_due[core] = -1;
      end
    end
  endfunction

  function automatic void start_next_response();
    int pick;
    longint best;
    pick = -1;
    best = 0;
    foreach (ready_queue[index])
      if (pick < 0 || ready_queue[index].ready_cycle < best) begin
        pick = index;
        best = ready_queue[index].ready_cycle;
      end
    if (config_queue.size() > 0 && config_queue[0].ready_cycle <= cycle + 1
        && (pick < 0 || config_queue[0].ready_cycle <= best)
        && !(config_queue[0].is_config_read && config_read_open && !allow_second_config_read)) begin
      current = config_queue.pop_front();
      if (current.is_config_read)
        config_read_open = 1;
    end
    else if (pick >= 0) begin
      current = ready_queue[pick];
      ready_queue.delete(pick);
    end
    else begin
      return;
    end
    sending = 1;
    current_beat = 0;
    gap_left = 0;
  endfunction

  function automatic void response_beat_moved();
    beat_record_t record;
    if (trace)
      $display("cycle %0d: response %s beat %0d: %h", cycle, current.name, current_beat, current.beats[current_beat]);
    record.cycle = cycle;
    record.core = current.core;
    record.opcode = current.beats[0][63:60];
    record.beat = current_beat;
    response_log.push_back(record);
    current_beat++;
    if (current_beat > 0 && current_beat < current.beats.size())
      gap_left = chance(gap_percent) ? 1 + int'(next_random() % gap_most) : 0;
    if (current_beat == 1 && gap_after_header_cycles > 0 && record.opcode == gap_after_header_opcode) begin
      gap_left = gap_after_header_cycles;
      gap_after_header_cycles = 0;
      gap_header_cycle = cycle;
    end
    if (current_beat == current.beats.size()) begin
      sending = 0;
      if (current.is_read) begin
        read_result_t result;
        result.request = read_request[current.core];
        result.words = read_words[current.core];
        result.cycle = cycle;
        read_done[current.core].push_back(result);
        read_open[current.core] = 0;
      end
    end
  endfunction

  // the link, sampled at the rising edge and driven at the falling edge
  initial begin
    bit moved;
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = '0;
    reset_state();
    forever begin
      @(posedge clk);
      cycle++;
      moved = 0;
      if (!rst_n) begin
        in_reset = 1;
        reset_state();
      end
      else begin
        if (in_reset)
          release_edge = cycle;
        in_reset = 0;
        if (mem_rsp_valid && mem_rsp_ready) begin
          moved = 1;
          response_beat_moved();
        end
        if (previous_valid_waiting && (!mem_req_valid || mem_req_data !== previous_data))
          fail("request beat changed or dropped before it moved");
        if (previous_sampled && !mem_req_valid && mem_req_data !== previous_data)
          fail($sformatf("mem_req_data changed from %h to %h while no request beat was presented", previous_data,
                         mem_req_data));
        if (mem_req_valid && mem_req_ready)
          take_request_beat(mem_req_data);
        previous_valid_waiting = mem_req_valid && !mem_req_ready;
        previous_data = mem_req_data;
        previous_sampled = 1;
      end

      @(negedge clk);
      mem_req_ready = !in_reset && !ready_hold_low && chance(ready_percent);
      if (in_reset) begin
        mem_rsp_valid = 0;
        continue;
      end
      queue_due_reads();
      if (!sending)
        start_next_response();
      if (!sending) begin
        mem_rsp_valid = 0;
      end
      else if (!mem_rsp_valid || moved) begin
        if (gap_left > 0) begin
          gap_left--;
          mem_rsp_valid = 0;
        end
        else begin
          mem_rsp_valid = 1;
          mem_rsp_data = current.beats[current_beat];
        end
      end
    end
  end

endmodule
