const
  CORES : 2;
  REQUEST_ENTRIES : 3;
  RESPONSE_ENTRIES : 2;
  LINE_BEATS : 2;
  QUEUE_ENTRIES : 2;
  PROGRAM_LENGTH : 4;
  ERRORS_PER_CORE : 1;
  RESETS : 1;
  STOPS : 1;
  CONFIG_PACKETS : 2;
  COUNT_MAX : 2;
  PROGRAMS : 0;
  -- a seeded fault for the runs that must fail, 0 is the design as specified
  FAULT : 0;

type
  CoreIndex : 0..CORES-1;
  Source : 0..CORES;
  Opcode : enum { READ_LINE, READ_WORD, WRITE_WORD, CONFIG_REPLY, ALARM, READ_DATA, CONFIG_WRITE, CONFIG_READ };
  Register : enum { THRESHOLD, COUNT };
  Count : 0..COUNT_MAX;
  Bit : 0..1;
  Step : 0..PROGRAM_LENGTH;
  BeatCount : 0..LINE_BEATS;
  BeatIndex : 0..LINE_BEATS-1;
  RequestPointer : 0..2*REQUEST_ENTRIES-1;
  ResponsePointer : 0..2*RESPONSE_ENTRIES-1;
  QueueIndex : 0..QUEUE_ENTRIES-1;
  QueueCount : 0..QUEUE_ENTRIES;
  Phase : enum { RUN, FREEZE, RESTORE, STOPPED };
  Cause : 1..2;

  -- owner, sequence and index exist only in the model, to check ownership and order
  Beat : record
    header : boolean;
    opcode : Opcode;
    core : CoreIndex;
    beats : BeatCount;
    register : Register;
    value : Count;
    owner : CoreIndex;
    sequence : Step;
    index : BeatIndex;
  end;

  -- core registers under rollback; the read_ and expect fields exist only in the model
  CoreRegisters : record
    step : Step;
    data_beat : boolean;
    write_pointer : RequestPointer;
    read_pointer : ResponsePointer;
    reserved : BeatCount;
    reading : boolean;
    read_left : BeatCount;
    read_step : Step;
    read_known : boolean;
    read_expect : Bit;
    known : boolean;
    expect : Bit;
  end;

  CoreState : record
    main : CoreRegisters;
    history : CoreRegisters;
    current : boolean;
    phase : Phase;
    errors_left : 0..ERRORS_PER_CORE;
  end;

  -- shared side of core_link, never frozen or restored
  LinkBuffers : record
    request : array [0..REQUEST_ENTRIES-1] of Beat;
    request_read : RequestPointer;
    response : array [0..RESPONSE_ENTRIES-1] of Beat;
    response_write : ResponsePointer;
  end;

  SharedPacket : enum { REPLY, ALARM_PACKET };

  QueueEntry : record
    opcode : Opcode;
    core : CoreIndex;
    value : Bit;
    sequence : Step;
  end;

  Receive : enum { HEADER, READ_BEATS, CONFIG_DATA };
  Accept : enum { ACCEPT_HEADER, WRITE_DATA, REPLY_DATA, ALARM_DATA };

  Response : record
    active : boolean;
    opcode : Opcode;
    core : CoreIndex;
    beats : BeatCount;
    sent : BeatCount;
    register : Register;
    value : Count;
    sequence : Step;
  end;

var
  core : array [CoreIndex] of CoreState;
  link : array [CoreIndex] of LinkBuffers;

  -- arbiter and framing
  grant_active : boolean;
  granted : Source;
  last_granted : Source;
  frame_left : BeatCount;
  shared_packet : SharedPacket;
  alarm_core : CoreIndex;
  alarm_cause : Cause;
  output_valid : boolean;
  output : Beat;

  -- response decoder, configuration registers and alarms
  receive : Receive;
  receive_core : CoreIndex;
  receive_left : BeatCount;
  receive_register : Register;
  threshold : array [CoreIndex] of Count;
  error_count : array [CoreIndex] of Count;
  alarmed : array [CoreIndex] of boolean;
  alarm_pending : array [CoreIndex] of array [Cause] of boolean;
  reply_valid : boolean;
  reply_core : CoreIndex;
  reply_register : Register;
  reply_value : Count;
  in_reset : boolean;

  -- memory controller
  queue : array [QueueIndex] of QueueEntry;
  queue_count : QueueCount;
  accept : Accept;
  accept_core : CoreIndex;
  accept_sequence : Step;
  accept_register : Register;
  memory : array [CoreIndex] of Bit;
  response : Response;
  config_left : 0..CONFIG_PACKETS;
  config_outstanding : boolean;
  config_core : CoreIndex;
  config_register : Register;
  config_expect : Count;

  -- model only
  expected_sequence : array [CoreIndex] of Step;
  written_threshold : array [CoreIndex] of Count;
  alarms_raised : array [CoreIndex] of 0..ERRORS_PER_CORE + 2;
  alarms_received : array [CoreIndex] of 0..ERRORS_PER_CORE + 2;
  resets_left : 0..RESETS;
  stops_left : 0..STOPS;

-- programs
-- PROGRAMS 1 is the short pair for the runs with configuration traffic
function program_length(c : CoreIndex) : Step;
begin
  if PROGRAMS = 1 then
    if c = 0 then return 2; else return 1; end;
  end;
  if c = 0 then return 4; else return 3; end;
end;

function program_opcode(c : CoreIndex; s : Step) : Opcode;
begin
  if PROGRAMS = 1 then
    if c = 1 then return READ_LINE; end;
    if s = 0 then return WRITE_WORD; else return READ_WORD; end;
  end;
  if c = 0 then
    switch s
      case 0: return WRITE_WORD;
      case 1: return READ_LINE;
      case 2: return WRITE_WORD;
      else return READ_WORD;
    end;
  else
    switch s
      case 0: return READ_LINE;
      case 1: return WRITE_WORD;
      else return READ_WORD;
    end;
  end;
end;

function program_value(c : CoreIndex; s : Step) : Bit;
begin
  if c = 0 & s = 2 then return 0; else return 1; end;
end;

function read_beats(o : Opcode) : BeatCount;
begin
  if o = READ_LINE then return LINE_BEATS; else return 1; end;
end;

-- pointer arithmetic
function request_used(write : RequestPointer; read : RequestPointer) : 0..2*REQUEST_ENTRIES;
begin
  return (write + 2 * REQUEST_ENTRIES - read) % (2 * REQUEST_ENTRIES);
end;

function response_used(write : ResponsePointer; read : ResponsePointer) : 0..2*RESPONSE_ENTRIES;
begin
  return (write + 2 * RESPONSE_ENTRIES - read) % (2 * RESPONSE_ENTRIES);
end;

function request_next(p : RequestPointer) : RequestPointer;
begin
  return (p + 1) % (2 * REQUEST_ENTRIES);
end;

function response_next(p : ResponsePointer) : ResponsePointer;
begin
  return (p + 1) % (2 * RESPONSE_ENTRIES);
end;

-- the shared unit sees the core's pointers through their history copies
function visible_write_pointer(c : CoreIndex) : RequestPointer;
begin
  if FAULT = 2 then return core[c].main.write_pointer; end;
  return core[c].history.write_pointer;
end;

function freed_read_pointer(c : CoreIndex) : ResponsePointer;
begin
  if FAULT = 3 then return core[c].main.read_pointer; end;
  return core[c].history.read_pointer;
end;

-- reset values
procedure clear_core(c : CoreIndex);
begin
  alias r : core[c].main do
    r.step := 0;
    r.data_beat := false;
    r.write_pointer := 0;
    r.read_pointer := 0;
    r.reserved := 0;
    r.reading := false;
    r.read_left := 0;
    undefine r.read_step;
    undefine r.read_known;
    undefine r.read_expect;
    r.known := false;
    undefine r.expect;
  end;
  core[c].history := core[c].main;
  core[c].current := true;
  core[c].phase := RUN;
end;

procedure clear_cluster();
begin
  for c : CoreIndex do
    clear_core(c);
    undefine link[c];
    link[c].request_read := 0;
    link[c].response_write := 0;
    threshold[c] := 0;
    error_count[c] := 0;
    alarmed[c] := false;
    for k : Cause do alarm_pending[c][k] := false; end;
  end;
  grant_active := false;
  undefine granted;
  last_granted := CORES;
  undefine frame_left;
  undefine shared_packet;
  undefine alarm_core;
  undefine alarm_cause;
  output_valid := false;
  undefine output;
  receive := HEADER;
  undefine receive_core;
  undefine receive_left;
  undefine receive_register;
  reply_valid := false;
  undefine reply_core;
  undefine reply_register;
  undefine reply_value;
end;

procedure clear_controller_port();
begin
  accept := ACCEPT_HEADER;
  undefine accept_core;
  undefine accept_sequence;
  undefine accept_register;
  undefine response;
  response.active := false;
  if FAULT != 4 then
    config_outstanding := false;
    undefine config_core;
    undefine config_register;
    undefine config_expect;
  end;
  for c : CoreIndex do
    expected_sequence[c] := 0;
    written_threshold[c] := 0;
    alarms_raised[c] := 0;
    alarms_received[c] := 0;
  end;
end;

procedure queue_remove(i : QueueIndex);
begin
  for j : QueueIndex do
    if j >= i & j < queue_count - 1 then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure queue_add(o : Opcode; c : CoreIndex; v : Bit; s : Step);
begin
  queue[queue_count].opcode := o;
  queue[queue_count].core := c;
  if o = WRITE_WORD then
    queue[queue_count].value := v;
  end;
  queue[queue_count].sequence := s;
  queue_count := queue_count + 1;
end;

-- one core edge: the history copy takes the main copy's value before the edge
procedure core_edge(c : CoreIndex);
var old : ResponsePointer;
begin
  old := core[c].history.read_pointer;
  core[c].history := core[c].main;
  while old != core[c].history.read_pointer do
    undefine link[c].response[old % RESPONSE_ENTRIES];
    old := response_next(old);
  end;
  core[c].current := false;
end;

procedure count_error(c : CoreIndex);
begin
  if error_count[c] < COUNT_MAX then
    error_count[c] := error_count[c] + 1;
    if error_count[c] = threshold[c] & threshold[c] != 0 & !alarmed[c] then
      alarmed[c] := true;
      alarm_pending[c][1] := true;
      alarms_raised[c] := alarms_raised[c] + 1;
    end;
  end;
end;

function register_value(c : CoreIndex; r : Register) : Count;
begin
  if r = THRESHOLD then return threshold[c]; else return error_count[c]; end;
end;

function shared_ready() : boolean;
begin
  return reply_valid | exists c : CoreIndex do exists k : Cause do alarm_pending[c][k] end end;
end;

function core_ready(c : CoreIndex) : boolean;
var used : 0..2*REQUEST_ENTRIES;
begin
  if grant_active & granted = c then return false; end;
  used := request_used(visible_write_pointer(c), link[c].request_read);
  if used = 0 then return false; end;
  alias head : link[c].request[link[c].request_read % REQUEST_ENTRIES] do
    assert head.header "request buffer head is not a header";
    return used >= 1 + head.beats;
  end;
end;

function source_ready(s : Source) : boolean;
begin
  if s = CORES then return shared_ready(); else return core_ready(s); end;
end;

function cluster_takes_response() : boolean;
begin
  if FAULT = 1 & receive = HEADER & response.sent = 0 & response.opcode = CONFIG_READ & reply_valid then
    return false;
  end;
  return true;
end;

function can_issue(c : CoreIndex) : boolean;
var o : Opcode;
begin
  alias r : core[c].main do
    if r.step = program_length(c) then return false; end;
    if request_used(r.write_pointer, link[c].request_read) = REQUEST_ENTRIES then return false; end;
    o := program_opcode(c, r.step);
    if o = WRITE_WORD then return true; end;
    return !r.reading & r.reserved + read_beats(o) <= RESPONSE_ENTRIES;
  end;
end;

function core_done(c : CoreIndex) : boolean;
begin
  if core[c].phase = STOPPED then
    return !core_ready(c) & !(grant_active & granted = c);
  end;
  return core[c].phase = RUN & core[c].current & core[c].main.step = program_length(c)
         & !core[c].main.data_beat & !core[c].main.reading
         & link[c].request_read = core[c].main.write_pointer;
end;

startstate
begin
  clear_cluster();
  for c : CoreIndex do
    core[c].errors_left := ERRORS_PER_CORE;
    memory[c] := 0;
  end;
  in_reset := false;
  undefine queue;
  queue_count := 0;
  config_left := CONFIG_PACKETS;
  config_outstanding := false;
  undefine config_core;
  undefine config_register;
  undefine config_expect;
  clear_controller_port();
  resets_left := RESETS;
  stops_left := STOPS;
end;

ruleset c : CoreIndex do

  rule "core writes a request beat"
    !in_reset & core[c].phase = RUN & can_issue(c)
  ==>
  var o : Opcode;
      k : BeatCount;
      slot : 0..REQUEST_ENTRIES-1;
  begin
    o := program_opcode(c, core[c].main.step);
    slot := core[c].main.write_pointer % REQUEST_ENTRIES;
    if o = WRITE_WORD then
      core_edge(c);
      alias r : core[c].main do
        alias e : link[c].request[slot] do
          undefine e;
          e.owner := c;
          e.sequence := r.step;
          if !r.data_beat then
            e.header := true;
            e.opcode := WRITE_WORD;
            e.core := c;
            e.beats := 1;
            r.data_beat := true;
          else
            e.header := false;
            e.value := program_value(c, r.step);
            e.index := 0;
            r.data_beat := false;
            r.known := true;
            r.expect := program_value(c, r.step);
            r.step := r.step + 1;
          end;
        end;
        r.write_pointer := request_next(r.write_pointer);
      end;
    else
      k := read_beats(o);
      core_edge(c);
      alias r : core[c].main do
        alias e : link[c].request[slot] do
          undefine e;
          e.header := true;
          e.opcode := o;
          e.core := c;
          e.beats := 0;
          e.owner := c;
          e.sequence := r.step;
        end;
        r.write_pointer := request_next(r.write_pointer);
        r.reading := true;
        r.read_left := k;
        r.reserved := k;
        r.read_step := r.step;
        r.read_known := r.known;
        if r.known then r.read_expect := r.expect; end;
        r.step := r.step + 1;
      end;
    end;
  end;

  rule "core reads a response beat"
    !in_reset & core[c].phase = RUN & core[c].main.reading & core[c].main.read_left > 0
    & response_used(link[c].response_write, core[c].main.read_pointer) > 0
  ==>
  begin
    core_edge(c);
    alias r : core[c].main do
      alias e : link[c].response[r.read_pointer % RESPONSE_ENTRIES] do
        assert !isundefined(e.owner) "core reads a freed response entry";
        assert !e.header "header in a response buffer";
        assert e.owner = c "response delivered to the wrong core";
        assert e.sequence = r.read_step "response belongs to another read";
        assert e.index = read_beats(program_opcode(c, r.read_step)) - r.read_left "response beats out of order";
        if r.read_known then
          assert e.value = r.read_expect "read does not return the last write";
        end;
      end;
      r.read_pointer := response_next(r.read_pointer);
      r.read_left := r.read_left - 1;
      r.reserved := r.reserved - 1;
      if r.read_left = 0 then
        r.reading := false;
        undefine r.read_step;
        undefine r.read_known;
        undefine r.read_expect;
      end;
    end;
  end;

  rule "core idle edge"
    !in_reset & core[c].phase = RUN & !core[c].current
  ==>
  begin
    core_edge(c);
    core[c].current := true;
  end;

  -- the registers captured at the last edge mismatch; anything reading them is an error
  rule "error detected, freeze"
    !in_reset & core[c].phase != STOPPED & core[c].errors_left > 0
  ==>
  begin
    undefine core[c].main;
    core[c].current := false;
    core[c].phase := FREEZE;
    core[c].errors_left := core[c].errors_left - 1;
    count_error(c);
  end;

  rule "freeze edge"
    !in_reset & core[c].phase = FREEZE
  ==>
  begin
    core[c].phase := RESTORE;
  end;

  rule "restore edge"
    !in_reset & core[c].phase = RESTORE
  ==>
  begin
    core[c].main := core[c].history;
    core[c].current := true;
    core[c].phase := RUN;
  end;

  rule "restore edge, history uncorrectable"
    !in_reset & core[c].phase = RESTORE & stops_left > 0
  ==>
  begin
    core[c].main := core[c].history;
    core[c].current := true;
    core[c].phase := STOPPED;
    stops_left := stops_left - 1;
    alarm_pending[c][2] := true;
    alarms_raised[c] := alarms_raised[c] + 1;
  end;

end;

-- arbiter: whole packets, round-robin from the source after the last one granted
rule "arbiter grants"
  !in_reset & !grant_active & exists s : Source do source_ready(s) end
==>
var s : Source;
begin
  s := (last_granted + 1) % (CORES + 1);
  while !source_ready(s) do
    s := (s + 1) % (CORES + 1);
  end;
  grant_active := true;
  granted := s;
  last_granted := s;
  if s = CORES then
    frame_left := 2;
    if reply_valid then
      shared_packet := REPLY;
    else
      shared_packet := ALARM_PACKET;
      for c : CoreIndex do
        for k : Cause do
          if alarm_pending[c][k] & isundefined(alarm_core) then
            alarm_core := c;
            alarm_cause := k;
          end;
        end;
      end;
    end;
  else
    frame_left := 1 + link[s].request[link[s].request_read % REQUEST_ENTRIES].beats;
  end;
end;

rule "framing moves a beat to the link register"
  !in_reset & grant_active & !output_valid
==>
begin
  undefine output;
  if granted = CORES then
    output.owner := 0;
    if shared_packet = REPLY then
      output.header := frame_left = 2;
      output.opcode := CONFIG_REPLY;
      output.core := reply_core;
      output.register := reply_register;
      output.value := reply_value;
      if frame_left = 1 then
        reply_valid := false;
        undefine reply_core;
        undefine reply_register;
        undefine reply_value;
      end;
    else
      output.header := frame_left = 2;
      output.opcode := ALARM;
      output.core := alarm_core;
      output.value := alarm_cause;
      if frame_left = 1 then
        alarm_pending[alarm_core][alarm_cause] := false;
        undefine alarm_core;
        undefine alarm_cause;
      end;
    end;
  else
    alias p : link[granted].request_read do
      output := link[granted].request[p % REQUEST_ENTRIES];
      undefine link[granted].request[p % REQUEST_ENTRIES];
      p := request_next(p);
    end;
  end;
  output_valid := true;
  frame_left := frame_left - 1;
  if frame_left = 0 then
    grant_active := false;
    undefine granted;
    undefine frame_left;
    undefine shared_packet;
  end;
end;

-- request channel: the controller takes a beat when it has room and its own response is not blocked
rule "request beat moves"
  !in_reset & output_valid
  & (accept != ACCEPT_HEADER | output.opcode = CONFIG_REPLY | output.opcode = ALARM | queue_count < QUEUE_ENTRIES)
  & !(response.active & !cluster_takes_response())
==>
begin
  switch accept
    case ACCEPT_HEADER:
      assert output.header "data beat where the controller expects a header";
      switch output.opcode
        case READ_LINE, READ_WORD:
          assert output.sequence = expected_sequence[output.core] "request repeated, lost or out of order";
          expected_sequence[output.core] := expected_sequence[output.core] + 1;
          queue_add(output.opcode, output.core, 0, output.sequence);
        case WRITE_WORD:
          assert output.sequence = expected_sequence[output.core] "request repeated, lost or out of order";
          accept := WRITE_DATA;
          accept_core := output.core;
          accept_sequence := output.sequence;
        case CONFIG_REPLY:
          if FAULT != 1 then
            assert config_outstanding "configuration reply without a read";
            assert output.core = config_core & output.register = config_register "reply to another configuration read";
          end;
          accept := REPLY_DATA;
          accept_core := output.core;
          accept_register := output.register;
        case ALARM:
          accept := ALARM_DATA;
          accept_core := output.core;
      else
        error "request opcode the controller does not expect";
      end;
    case WRITE_DATA:
      assert !output.header "header where the controller expects write data";
      assert output.owner = accept_core & output.sequence = accept_sequence "write data of another packet";
      expected_sequence[accept_core] := expected_sequence[accept_core] + 1;
      queue_add(WRITE_WORD, accept_core, output.value, accept_sequence);
      accept := ACCEPT_HEADER;
      undefine accept_core;
      undefine accept_sequence;
    case REPLY_DATA:
      assert !output.header "header where the controller expects reply data";
      assert output.opcode = CONFIG_REPLY "reply data of another packet";
      if accept_register = THRESHOLD & FAULT != 1 then
        assert output.value = config_expect "configuration read does not return the last write";
      end;
      config_outstanding := false;
      undefine config_core;
      undefine config_register;
      undefine config_expect;
      accept := ACCEPT_HEADER;
      undefine accept_core;
      undefine accept_register;
    case ALARM_DATA:
      assert !output.header "header where the controller expects alarm data";
      assert output.opcode = ALARM "alarm data of another packet";
      alarms_received[accept_core] := alarms_received[accept_core] + 1;
      assert alarms_received[accept_core] <= alarms_raised[accept_core] "alarm sent twice";
      accept := ACCEPT_HEADER;
      undefine accept_core;
  end;
  output_valid := false;
  undefine output;
end;

-- the controller serves each core's requests in order
ruleset c : CoreIndex do
  rule "controller serves a request"
    !in_reset & exists i : QueueIndex do i < queue_count & queue[i].core = c end
  ==>
  var i : QueueIndex;
  begin
    i := 0;
    while queue[i].core != c do i := i + 1; end;
    if FAULT = 6 then
      for j : QueueIndex do
        if j < queue_count & queue[j].core = c then i := j; end;
      end;
    end;
    if queue[i].opcode = WRITE_WORD then
      memory[c] := queue[i].value;
      queue_remove(i);
    elsif !response.active then
      response.active := true;
      response.opcode := READ_DATA;
      response.core := c;
      response.beats := read_beats(queue[i].opcode);
      response.sent := 0;
      response.value := memory[c];
      response.sequence := queue[i].sequence;
      queue_remove(i);
    end;
  end;

  rule "controller sends a configuration write"
    !in_reset & !response.active & config_left > 0
  ==>
  begin
    config_left := config_left - 1;
    response.active := true;
    response.opcode := CONFIG_WRITE;
    response.core := c;
    response.beats := 1;
    response.sent := 0;
    response.register := THRESHOLD;
    response.value := 1;
    written_threshold[c] := 1;
  end;

  ruleset r : Register do
    rule "controller sends a configuration read"
      !in_reset & !response.active & config_left > 0 & (!config_outstanding | FAULT = 1)
    ==>
    begin
      config_left := config_left - 1;
      response.active := true;
      response.opcode := CONFIG_READ;
      response.core := c;
      response.beats := 0;
      response.sent := 0;
      response.register := r;
      config_outstanding := true;
      config_core := c;
      config_register := r;
      if r = THRESHOLD then
        config_expect := written_threshold[c];
      end;
    end;
  end;
end;

-- response channel: the cluster takes every beat outside reset
rule "response beat moves"
  !in_reset & response.active & cluster_takes_response()
==>
var header : boolean;
begin
  header := response.sent = 0;
  switch receive
    case HEADER:
      assert header "data beat where the cluster expects a header";
      switch response.opcode
        case READ_DATA:
          receive := READ_BEATS;
          receive_core := response.core;
          receive_left := response.beats;
        case CONFIG_WRITE:
          receive := CONFIG_DATA;
          receive_core := response.core;
          receive_register := response.register;
        case CONFIG_READ:
          assert !reply_valid "configuration read arrives while the reply slot is full";
          reply_valid := true;
          reply_core := response.core;
          reply_register := response.register;
          reply_value := register_value(response.core, response.register);
      else
        error "response opcode the cluster does not expect";
      end;
    case READ_BEATS:
      assert !header "header where the cluster expects read data";
      alias l : link[receive_core] do
        assert response_used(l.response_write, freed_read_pointer(receive_core)) < RESPONSE_ENTRIES "response overruns an entry not yet freed";
        alias e : l.response[l.response_write % RESPONSE_ENTRIES] do
          undefine e;
          e.header := false;
          e.opcode := READ_DATA;
          e.value := response.value;
          e.owner := response.core;
          e.sequence := response.sequence;
          e.index := response.sent - 1;
        end;
        l.response_write := response_next(l.response_write);
      end;
      receive_left := receive_left - 1;
      if receive_left = 0 then
        receive := HEADER;
        undefine receive_core;
        undefine receive_left;
      end;
    case CONFIG_DATA:
      assert !header "header where the cluster expects configuration data";
      if receive_register = THRESHOLD then
        threshold[receive_core] := response.value;
      else
        error_count[receive_core] := response.value;
      end;
      alarmed[receive_core] := false;
      receive := HEADER;
      undefine receive_core;
      undefine receive_register;
  end;
  if response.sent = response.beats then
    undefine response;
    response.active := false;
  else
    response.sent := response.sent + 1;
  end;
end;

-- reset of the clk_core domain, which includes the controller's link port
ruleset keep_writes : boolean do
  rule "reset"
    resets_left > 0
  ==>
  var i : QueueCount;
  begin
    resets_left := resets_left - 1;
    in_reset := true;
    clear_cluster();
    clear_controller_port();
    i := 0;
    while i < queue_count do
      if queue[i].opcode != WRITE_WORD & FAULT != 5 | !keep_writes then
        queue_remove(i);
      else
        i := i + 1;
      end;
    end;
  end;
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
end;

invariant "history is never undefined"
  forall c : CoreIndex do !isundefined(core[c].history.step) end;

-- run with deadlock detection: every rule uses up a finite budget or moves a
-- transfer on, so a state in which no rule is enabled before this one is a deadlock
rule "every transfer complete"
  !in_reset
  & (forall c : CoreIndex do core_done(c) & alarms_received[c] = alarms_raised[c] end)
  & !grant_active & !output_valid & queue_count = 0 & !response.active & receive = HEADER
  & accept = ACCEPT_HEADER & !reply_valid & !config_outstanding
==>
begin
end;
