const
  PROGRAM_LENGTH : 4;
  REGISTERS : 2;
  ADDRESSES : 4;
  SETS : 2;
  WAYS : 2;
  REQUEST_ENTRIES : 4;
  RESPONSE_ENTRIES : 2;
  LATENCY : 1;
  ERRORS : 2;
  CYCLE_LIMIT : 60;
  -- a seeded fault for the runs that must fail, 0 is the design as specified
  FAULT : 0;

type
  Bit : 0..1;
  RegisterIndex : 0..REGISTERS-1;
  Address : 0..ADDRESSES-1;
  SetIndex : 0..SETS-1;
  Way : 0..WAYS-1;
  Tag : 0..2;
  Pc : 0..PROGRAM_LENGTH;
  Code : 0..17;
  Kind : enum { ALU, LOAD, STORE };
  MissState : enum { IDLE, SEND, WAIT, FILL };
  Phase : enum { RUN, FREEZE, RESTORE, RESUME };
  RequestPointer : 0..2*REQUEST_ENTRIES-1;
  ResponsePointer : 0..2*RESPONSE_ENTRIES-1;

  TagEntry : record
    valid : array [Way] of boolean;
    tag : array [Way] of Tag;
    lru : Way;
  end;

  -- pc exists only in the model, to name the instruction
  Slot : record
    valid : boolean;
    code : Code;
    pc : Pc;
    value : Bit;
  end;

  MemorySlot : record
    slot : Slot;
    data : array [Way] of Bit;
    tags : TagEntry;
    pending_match : boolean;
    pending_data : Bit;
  end;

  Pending : record
    valid : boolean;
    set : SetIndex;
    way : Way;
    address : Address;
    value : Bit;
  end;

  -- every register below is a stage_register with a history copy on the shadow
  -- edge; retired exists only in the model and counts instructions that left the
  -- write-back register
  Registers : record
    fetch_pc : Pc;
    fd : Slot;
    dx : Slot;
    xm : Slot;
    mw : MemorySlot;
    wb : Slot;
    pending : Pending;
    miss : MissState;
    miss_way : Way;
    miss_value : Bit;
    reread : boolean;
    instruction_last : Pc;
    data_last : SetIndex;
    request_write : RequestPointer;
    response_read : ResponsePointer;
    retired : Pc;
  end;

  -- storage without a shadow: the sample blocks its writes at the freeze edge and
  -- the freeze flag at the restore edge, but its reads go on
  Storage : record
    register_file : array [RegisterIndex] of Bit;
    instruction_output : Code;
    data : array [SetIndex] of array [Way] of Bit;
    data_output : array [Way] of Bit;
    tags : array [SetIndex] of TagEntry;
    tag_output : TagEntry;
  end;

  Request : record
    load : boolean;
    address : Address;
    value : Bit;
    pc : Pc;
  end;

var
  saved_storage : Storage;
  saved_main : Registers;
  saved_memory : array [Address] of Bit;
  rom : array [0..PROGRAM_LENGTH-1] of Code;
  main : Registers;
  history : Registers;
  storage : Storage;
  phase : Phase;

  -- delayed history enables of the link pointers' banks: loaded at the last edge
  request_loaded : boolean;
  response_loaded : boolean;

  -- shared side of core_link and the memory controller, never rolled back
  request : array [0..REQUEST_ENTRIES-1] of Request;
  request_read : RequestPointer;
  response : array [0..RESPONSE_ENTRIES-1] of Bit;
  response_write : ResponsePointer;
  memory : array [Address] of Bit;
  read_active : boolean;
  read_countdown : 0..LATENCY;
  read_value : Bit;

  -- model only
  expect : array [0..PROGRAM_LENGTH-1] of Bit;
  reference_registers : array [RegisterIndex] of Bit;
  reference_memory : array [Address] of Bit;
  link_pc : 0..PROGRAM_LENGTH;
  link_seen : boolean;
  stores_sent : Pc;
  reference_stores : Pc;
  errors_left : 0..ERRORS;
  cycles : 0..CYCLE_LIMIT;
  lost : 0..3*ERRORS;
  overlap : boolean;
  recording : boolean;
  retire_cycle : array [0..PROGRAM_LENGTH-1] of 0..CYCLE_LIMIT;
  send_cycle : array [0..PROGRAM_LENGTH-1] of 0..CYCLE_LIMIT;
  unrolled_instruction_last : Pc;
  seeded_upset_left : boolean;
  late_shadow_upset : boolean;

-- abstract instruction set: codes 0 and 1 invert a register, 2 to 9 load, 10 to 17 store
function kind(c : Code) : Kind;
begin
  if c < 2 then return ALU; elsif c < 10 then return LOAD; else return STORE; end;
end;

function register_of(c : Code) : RegisterIndex;
begin
  if c < 2 then return c; elsif c < 10 then return (c - 2) / 4; else return (c - 10) / 4; end;
end;

function address_of(c : Code) : Address;
begin
  if c < 2 then return 0; elsif c < 10 then return (c - 2) % 4; else return (c - 10) % 4; end;
end;

-- addresses 0, 1 and 2 share set 0, address 3 is in set 1
function set_of(a : Address) : SetIndex;
begin
  if a = 3 then return 1; else return 0; end;
end;

function tag_of(a : Address) : Tag;
begin
  if a = 3 then return 0; else return a; end;
end;

function writes_register(s : Slot) : boolean;
begin
  return s.valid & kind(s.code) != STORE;
end;

function reads_register(s : Slot) : boolean;
begin
  return s.valid & kind(s.code) != LOAD;
end;

function uses_cache(s : Slot) : boolean;
begin
  return s.valid & kind(s.code) != ALU;
end;

function hit(t : TagEntry; a : Address) : boolean;
begin
  return exists w : Way do t.valid[w] & t.tag[w] = tag_of(a) end;
end;

function hit_way(t : TagEntry; a : Address) : Way;
begin
  for w : Way do
    if t.valid[w] & t.tag[w] = tag_of(a) then return w; end;
  end;
  error "no hit";
  return 0;
end;

function request_used(write : RequestPointer; read : RequestPointer) : 0..2*REQUEST_ENTRIES;
begin
  return (write + 2 * REQUEST_ENTRIES - read) % (2 * REQUEST_ENTRIES);
end;

function response_used(write : ResponsePointer; read : ResponsePointer) : 0..2*RESPONSE_ENTRIES;
begin
  return (write + 2 * RESPONSE_ENTRIES - read) % (2 * RESPONSE_ENTRIES);
end;

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_memory_slot(var s : MemorySlot);
begin
  undefine s;
  s.slot.valid := false;
end;

procedure clear_pending(var p : Pending);
begin
  undefine p;
  p.valid := false;
end;

procedure read_data_macros(set : SetIndex);
begin
  for w : Way do
    storage.data_output[w] := storage.data[set][w];
  end;
  storage.tag_output := storage.tags[set];
end;

procedure link_write(load : boolean; a : Address; v : Bit; p : Pc; var n : Registers);
begin
  assert request_used(main.request_write, request_read) < REQUEST_ENTRIES "request buffer full";
  alias e : request[main.request_write % REQUEST_ENTRIES] do
    undefine e;
    e.load := load;
    e.address := a;
    if !load then e.value := v; end;
    e.pc := p;
  end;
  n.request_write := (main.request_write + 1) % (2 * REQUEST_ENTRIES);
end;

-- memory controller: takes one visible entry an edge and answers a line read after LATENCY edges
procedure controller_edge();
begin
  if read_active then
    if read_countdown = 0 then
      assert response_used(response_write, history.response_read) < RESPONSE_ENTRIES "response overruns an entry not yet freed";
      response[response_write % RESPONSE_ENTRIES] := read_value;
      response_write := (response_write + 1) % (2 * RESPONSE_ENTRIES);
      read_active := false;
      undefine read_countdown;
      undefine read_value;
    else
      read_countdown := read_countdown - 1;
    end;
  end;
  if request_used(history.request_write, request_read) > 0 then
    alias e : request[request_read % REQUEST_ENTRIES] do
      assert !link_seen | e.pc > link_pc "link request repeated or out of order";
      link_seen := true;
      link_pc := e.pc;
      assert address_of(rom[e.pc]) = e.address "link request to the wrong address";
      if e.load then
        assert kind(rom[e.pc]) = LOAD "line read for an instruction that is not a load";
        assert !read_active "second read outstanding";
        read_active := true;
        read_countdown := LATENCY - 1;
        read_value := memory[e.address];
      else
        assert kind(rom[e.pc]) = STORE "write for an instruction that is not a store";
        assert e.value = expect[e.pc] "write carries the wrong data";
        memory[e.address] := e.value;
        stores_sent := stores_sent + 1;
      end;
      undefine e;
    end;
    request_read := (request_read + 1) % (2 * REQUEST_ENTRIES);
  end;
end;

procedure free_responses(old : ResponsePointer);
var p : ResponsePointer;
begin
  p := old;
  while p != history.response_read do
    undefine response[p % RESPONSE_ENTRIES];
    p := (p + 1) % (2 * RESPONSE_ENTRIES);
  end;
end;

-- an event of the run with errors comes exactly the lost cycles after the same
-- event of the run without, or no later while a rollback overlapped a line read
procedure check_time(var reference : 0..CYCLE_LIMIT);
begin
  if recording then
    reference := cycles;
  else
    assert !isundefined(reference) "event that the run without the error does not have";
    if overlap then
      assert cycles >= reference & cycles <= reference + lost "event later than the cost of the rollback";
    else
      assert cycles = reference + lost "rollback does not cost exactly the lost cycles";
    end;
  end;
end;

-- history bank at the shadow edge: it takes the shadow copy's output, the value captured
-- at the last core edge, and a link pointer's bank opens only on its delayed enable
procedure capture_history();
var request_write : RequestPointer;
    response_read : ResponsePointer;
begin
  request_write := history.request_write;
  response_read := history.response_read;
  history := main;
  if !request_loaded then
    assert request_write = main.request_write | FAULT = 14 "history of the request pointer left behind";
    history.request_write := request_write;
  elsif late_shadow_upset then
    -- check bits computed from the upset shadow output make a valid wrong word
    undefine history.request_write;
  end;
  if !response_loaded then
    assert response_read = main.response_read "history of the response pointer left behind";
    history.response_read := response_read;
  end;
  late_shadow_upset := false;
end;

-- one edge of the running pipeline: every write below takes its values from main copies
procedure pipeline_edge(responses : ResponsePointer; history_open : boolean);
var n : Registers;
    w_done : boolean;
    w_result : Bit;
    store_to_pending : boolean;
    fill : boolean;
    fill_set : SetIndex;
    m_move : boolean;
    m_free : boolean;
    x_move : boolean;
    x_free : boolean;
    d_move : boolean;
    d_free : boolean;
    read_for_x : boolean;
    reread : boolean;
    drain : boolean;
    hold_x : boolean;
    operand : Bit;
    available : boolean;
    r : RegisterIndex;
    a : Address;
    old_response : ResponsePointer;
    link_used : boolean;
    request_load : boolean;
    response_load : boolean;
begin
  n := main;
  link_used := false;
  request_load := false;
  response_load := false;
  w_done := true;
  store_to_pending := false;
  fill := false;
  undefine w_result;
  undefine fill_set;

  -- write-back register: register file or link write
  if main.wb.valid then
    assert main.wb.pc = main.retired "instruction retired out of order";
    n.retired := main.retired + 1;
    check_time(retire_cycle[main.wb.pc]);
    if kind(main.wb.code) = STORE then
      link_write(false, address_of(main.wb.code), main.wb.value, main.wb.pc, n);
      link_used := true;
      request_load := true;
    else
      assert main.wb.value = expect[main.wb.pc] "register file written with the wrong value";
      storage.register_file[register_of(main.wb.code)] := main.wb.value;
    end;
  end;

  -- W: tag compare, way select, pending merge, miss handling
  if main.mw.slot.valid then
    a := address_of(main.mw.slot.code);
    switch kind(main.mw.slot.code)
      case ALU:
        w_result := main.mw.slot.value;
      case STORE:
        store_to_pending := hit(main.mw.tags, a);
      case LOAD:
        if hit(main.mw.tags, a) then
          if main.mw.pending_match then
            w_result := main.mw.pending_data;
          else
            w_result := main.mw.data[hit_way(main.mw.tags, a)];
          end;
          -- a store one ahead reaches the pending register only as the load enters W
          if FAULT != 1 & main.pending.valid & main.pending.address = a then
            w_result := main.pending.value;
          end;
        else
          switch main.miss
            case IDLE:
              w_done := false;
              n.miss := SEND;
              n.miss_way := main.mw.tags.lru;
            case SEND:
              w_done := false;
              assert !link_used "two link writes at one edge";
              link_write(true, a, 0, main.mw.slot.pc, n);
              request_load := true;
              check_time(send_cycle[main.mw.slot.pc]);
              n.miss := WAIT;
            case WAIT:
              w_done := false;
              if main.response_read != responses then
                n.miss_value := response[main.response_read % RESPONSE_ENTRIES];
                n.response_read := (main.response_read + 1) % (2 * RESPONSE_ENTRIES);
                response_load := true;
                n.miss := FILL;
              end;
            case FILL:
              if main.pending.valid then
                w_done := false;
              else
                fill := true;
                fill_set := set_of(a);
                w_result := main.miss_value;
                n.miss := IDLE;
                undefine n.miss_way;
                undefine n.miss_value;
              end;
          end;
        end;
    end;
  end;

  -- M: moves on when W does, unless it must read again
  reread := main.reread;
  m_move := w_done & !reread;
  if fill & uses_cache(main.xm) & set_of(address_of(main.xm.code)) = fill_set & FAULT != 2 then
    m_move := false;
    n.reread := true;
  end;
  -- a stage that holds holds every stage before it, so bubbles never close up
  m_free := m_move;

  -- data SRAM port: refill, repeated read, read for X, drain of the pending register
  read_for_x := m_free & uses_cache(main.dx);
  hold_x := false;
  drain := false;
  if main.pending.valid & !fill & !reread then
    if !read_for_x then
      drain := true;
    elsif store_to_pending then
      drain := true;
      hold_x := true;
    end;
  end;
  -- the refill write takes the port, so a load or store waits in X
  if fill & read_for_x & FAULT != 9 then
    hold_x := true;
  end;
  if hold_x then read_for_x := false; end;
  assert !(store_to_pending & main.pending.valid & !drain) "pending store overwritten";

  -- a drain into the set that a waiting M has read also makes M read again
  if drain & !m_move & uses_cache(main.xm) & set_of(address_of(main.xm.code)) = main.pending.set & FAULT != 10 then
    n.reread := true;
  end;

  x_move := m_free & !hold_x;
  x_free := x_move;

  -- D: load-use interlock
  d_move := x_free;
  if main.dx.valid & kind(main.dx.code) = LOAD & reads_register(main.fd)
     & register_of(main.dx.code) = register_of(main.fd.code) then
    d_move := false;
  end;
  d_free := d_move;

  -- W to the write-back register
  if w_done & main.mw.slot.valid then
    n.wb := main.mw.slot;
    if kind(main.mw.slot.code) != STORE then
      n.wb.value := w_result;
    end;
  else
    clear_slot(n.wb);
  end;
  if store_to_pending & w_done then
    n.pending.valid := true;
    n.pending.set := set_of(a);
    n.pending.way := hit_way(main.mw.tags, a);
    n.pending.address := a;
    n.pending.value := main.mw.slot.value;
  elsif drain then
    clear_pending(n.pending);
  end;

  -- M to W, capturing the SRAM outputs and the pending match as they stand now
  if m_move & main.xm.valid then
    undefine n.mw;
    n.mw.slot := main.xm;
    if uses_cache(main.xm) then
      a := address_of(main.xm.code);
      for w : Way do n.mw.data[w] := storage.data_output[w]; end;
      n.mw.tags := storage.tag_output;
      n.mw.pending_match := main.pending.valid & main.pending.address = a;
      if n.mw.pending_match then n.mw.pending_data := main.pending.value; end;
    end;
  elsif w_done then
    clear_memory_slot(n.mw);
  end;

  -- X: bypass from M, W and the write-back register
  available := true;
  if reads_register(main.dx) then
    r := register_of(main.dx.code);
    operand := main.dx.value;
    if writes_register(main.wb) & register_of(main.wb.code) = r then
      operand := main.wb.value;
    end;
    if writes_register(main.mw.slot) & register_of(main.mw.slot.code) = r then
      if w_done then
        operand := w_result;
      else
        available := false;
      end;
    end;
    if writes_register(main.xm) & register_of(main.xm.code) = r then
      if kind(main.xm.code) = ALU then
        operand := main.xm.value;
      else
        available := false;
      end;
    end;
  end;
  if x_move & main.dx.valid then
    assert available "operand not available when X moves on";
    n.xm := main.dx;
    if reads_register(main.dx) then
      if kind(main.dx.code) = ALU then
        n.xm.value := 1 - operand;
      else
        n.xm.value := operand;
      end;
    end;
  elsif m_free then
    clear_slot(n.xm);
  end;

  -- a held X takes the forwarded operand at every edge, since its producer may
  -- leave the bypass range before X moves on
  if !x_move & reads_register(main.dx) & available & FAULT != 8 then
    n.dx.value := operand;
  end;

  -- D: register file read with write-through from the write-back register
  if d_move & main.fd.valid then
    n.dx := main.fd;
    if reads_register(main.fd) then
      r := register_of(main.fd.code);
      if writes_register(main.wb) & register_of(main.wb.code) = r then
        n.dx.value := main.wb.value;
      else
        n.dx.value := storage.register_file[r];
      end;
    end;
  elsif x_free then
    clear_slot(n.dx);
  end;

  -- F: the I-cache output holds while F stalls
  if d_free then
    if main.fetch_pc < PROGRAM_LENGTH then
      n.fd.valid := true;
      n.fd.code := storage.instruction_output;
      n.fd.pc := main.fetch_pc;
      undefine n.fd.value;
      n.fetch_pc := main.fetch_pc + 1;
      if n.fetch_pc < PROGRAM_LENGTH then
        storage.instruction_output := rom[n.fetch_pc];
        n.instruction_last := n.fetch_pc;
      end;
    else
      clear_slot(n.fd);
    end;
  end;

  -- data and tag macros
  if fill then
    storage.data[fill_set][main.miss_way] := main.miss_value;
    alias t : storage.tags[fill_set] do
      t := main.mw.tags;
      t.valid[main.miss_way] := true;
      t.tag[main.miss_way] := tag_of(address_of(main.mw.slot.code));
      t.lru := 1 - main.miss_way;
    end;
  elsif reread & main.xm.valid then
    read_data_macros(set_of(address_of(main.xm.code)));
    n.data_last := set_of(address_of(main.xm.code));
    n.reread := false;
  elsif read_for_x then
    read_data_macros(set_of(address_of(main.dx.code)));
    n.data_last := set_of(address_of(main.dx.code));
  elsif drain then
    storage.data[main.pending.set][main.pending.way] := main.pending.value;
  end;

  old_response := history.response_read;
  if history_open then
    capture_history();
  end;
  request_loaded := request_load;
  response_loaded := response_load;
  main := n;
  free_responses(old_response);
end;

function finished() : boolean;
begin
  return phase = RUN & main.retired = PROGRAM_LENGTH & main.fetch_pc = PROGRAM_LENGTH
         & !main.fd.valid & !main.dx.valid & !main.xm.valid & !main.mw.slot.valid & !main.wb.valid
         & !main.pending.valid & main.miss = IDLE & request_read = main.request_write & !read_active
         & history.request_write = main.request_write;
end;

procedure edge_without_error();
var responses : ResponsePointer;
begin
  responses := response_write;
  controller_edge();
  pipeline_edge(responses, true);
end;

procedure execute_reference();
var k : Code;
    r : RegisterIndex;
    a : Address;
begin
  for i : 0..PROGRAM_LENGTH-1 do
    k := rom[i];
    r := register_of(k);
    switch kind(k)
      case ALU:
        reference_registers[r] := 1 - reference_registers[r];
        expect[i] := reference_registers[r];
      case LOAD:
        a := address_of(k);
        reference_registers[r] := reference_memory[a];
        expect[i] := reference_memory[a];
      case STORE:
        a := address_of(k);
        reference_memory[a] := reference_registers[r];
        expect[i] := reference_registers[r];
    end;
  end;
end;

ruleset i0 : Code; i1 : Code; i2 : Code; i3 : Code do
  startstate
  begin
    rom[0] := i0;
    rom[1] := i1;
    rom[2] := i2;
    rom[3] := i3;

    -- set 0 holds addresses 0 and 1 with way 0 the next victim, set 1 is empty
    memory[0] := 0;
    memory[1] := 1;
    memory[2] := 1;
    memory[3] := 0;
    undefine storage;
    storage.register_file[0] := 0;
    storage.register_file[1] := 1;
    storage.data[0][0] := 0;
    storage.data[0][1] := 1;
    storage.tags[0].valid[0] := true;
    storage.tags[0].valid[1] := true;
    storage.tags[0].tag[0] := 0;
    storage.tags[0].tag[1] := 1;
    storage.tags[0].lru := 0;
    storage.data[1][0] := 0;
    storage.data[1][1] := 0;
    storage.tags[1].tag[0] := 0;
    storage.tags[1].tag[1] := 0;
    storage.tags[1].valid[0] := false;
    storage.tags[1].valid[1] := false;
    storage.tags[1].lru := 0;
    storage.instruction_output := rom[0];

    undefine main;
    main.fetch_pc := 0;
    clear_slot(main.fd);
    clear_slot(main.dx);
    clear_slot(main.xm);
    clear_memory_slot(main.mw);
    clear_slot(main.wb);
    clear_pending(main.pending);
    main.miss := IDLE;
    main.reread := false;
    main.instruction_last := 0;
    main.request_write := 0;
    main.response_read := 0;
    main.retired := 0;
    history := main;
    phase := RUN;
    request_loaded := false;
    response_loaded := false;
    seeded_upset_left := FAULT = 14 | FAULT = 15;
    late_shadow_upset := false;

    undefine request;
    request_read := 0;
    undefine response;
    response_write := 0;
    read_active := false;
    undefine read_countdown;
    undefine read_value;

    for r : RegisterIndex do reference_registers[r] := storage.register_file[r]; end;
    for a : Address do reference_memory[a] := memory[a]; end;
    undefine expect;
    execute_reference();
    link_pc := 0;
    link_seen := false;
    stores_sent := 0;
    reference_stores := 0;
    for i : 0..PROGRAM_LENGTH-1 do
      if kind(rom[i]) = STORE then reference_stores := reference_stores + 1; end;
    end;
    errors_left := ERRORS;
    lost := 0;
    overlap := false;
    undefine unrolled_instruction_last;
    undefine retire_cycle;
    undefine send_cycle;

    -- run without errors once, to record when each event happens
    saved_storage := storage;
    saved_main := main;
    saved_memory := memory;
    recording := true;
    cycles := 0;
    while !finished() do
      cycles := cycles + 1;
      edge_without_error();
    end;
    recording := false;
    cycles := 0;
    storage := saved_storage;
    main := saved_main;
    history := saved_main;
    request_loaded := false;
    response_loaded := false;
    memory := saved_memory;
    request_read := 0;
    undefine request;
    undefine response;
    response_write := 0;
    link_pc := 0;
    link_seen := false;
    stores_sent := 0;
    undefine saved_storage;
    undefine saved_main;
    undefine saved_memory;
  end;
end;

-- upset: the registers captured at this edge mismatch their shadows, which the
-- sample of this cycle sees; an error may come at any running, resume or restore
-- edge, and one in the registers captured at a freeze edge is masked
ruleset upset : boolean do
  rule "edge"
    !finished() & (!upset | errors_left > 0 & phase != FREEZE)
  ==>
  var responses : ResponsePointer;
      running : boolean;
      old_main : Registers;
  begin
    assert cycles < CYCLE_LIMIT "pipeline makes no progress";
    cycles := cycles + 1;
    running := phase = RUN | phase = RESUME;
    if !running | upset then
      if running & main.miss != IDLE | history.miss != IDLE | read_active | response_write != history.response_read then
        overlap := true;
      end;
    end;
    if !running then
      lost := lost + 1;
    end;
    responses := response_write;
    controller_edge();
    switch phase
      case RUN, RESUME:
        -- the history is closed at the shadow edge after the resume edge, where it
        -- would take back the value that it already holds
        pipeline_edge(responses, phase = RUN);
        phase := RUN;
        if upset then
          lost := lost + 1;
          if FAULT = 5 then
            unrolled_instruction_last := main.instruction_last;
          end;
          undefine main;
          errors_left := errors_left - 1;
          phase := FREEZE;
        end;

      case FREEZE:
        -- the banks run on and capture values computed from the upset state, and
        -- the macros may read from an address computed from it
        if FAULT = 6 then
          if main.wb.valid & kind(main.wb.code) != STORE then
            storage.register_file[register_of(main.wb.code)] := main.wb.value;
          end;
        end;
        if FAULT = 11 then
          history := main;
        end;
        undefine main;
        undefine storage.instruction_output;
        undefine storage.data_output;
        undefine storage.tag_output;
        undefine request_loaded;
        undefine response_loaded;
        phase := RESTORE;

      case RESTORE:
        -- the freeze flag selects the history into every main copy, blocks the
        -- writes and keeps the history closed
        old_main := main;
        if FAULT = 13 then
          if main.wb.valid & kind(main.wb.code) != STORE then
            storage.register_file[register_of(main.wb.code)] := main.wb.value;
          end;
        end;
        main := history;
        request_loaded := true;
        response_loaded := true;
        if FAULT = 5 then
          storage.instruction_output := rom[unrolled_instruction_last];
        elsif FAULT != 4 then
          storage.instruction_output := rom[history.instruction_last];
        end;
        if !isundefined(history.data_last) & FAULT != 7 then
          read_data_macros(history.data_last);
        end;
        if FAULT = 12 then
          history := old_main;
        end;
        if upset then
          undefine main;
          errors_left := errors_left - 1;
          phase := FREEZE;
        else
          phase := RESUME;
        end;
    end;
  end;
end;

-- seeded faults of the history's delayed enable and check bits
rule "delayed enable of the request pointer lost"
  FAULT = 14 & seeded_upset_left & phase = RUN & request_loaded
==>
begin
  request_loaded := false;
  seeded_upset_left := false;
end;

rule "shadow copy of the request pointer upset after the sample"
  FAULT = 15 & seeded_upset_left & phase = RUN & request_loaded
==>
begin
  late_shadow_upset := true;
  seeded_upset_left := false;
end;

rule "program complete"
  finished()
==>
begin
  assert stores_sent = reference_stores "a store was lost on the link";
  for r : RegisterIndex do
    assert storage.register_file[r] = reference_registers[r] "register file differs from the reference";
  end;
  for a : Address do
    assert memory[a] = reference_memory[a] "memory differs from the reference";
  end;
  for s : SetIndex do
    for w : Way do
      if storage.tags[s].valid[w] then
        assert storage.data[s][w] = memory[(s = 1) ? 3 : storage.tags[s].tag[w]] "cache line differs from memory";
      end;
    end;
  end;
end;
