-- ============================================================================
-- cat_pipeline.m    Pending-update pipeline, cycle by cycle
-- ============================================================================
-- Each bank is shrunk to one way and two rows. Keys A and B share row 0 in
-- both banks and key C has row 1 alone. The window holds two entries and a run
-- accepts three commands, each an insert or delete of any key or a clear
-- location in row 0. The table starts from one of four contents that commands
-- could have left. One lookup of key A at a time is followed through the
-- stages, and every other lookup only fills its slot. Indirect reads name
-- bank 1 row 0, and a command and an indirect read request never arrive in
-- the same cycle. Stages past E6, resets, table clears, error injection and
-- the tunnel table are left out.

-- ----------------------------------------------------------------------------
-- Sizes and types
-- ----------------------------------------------------------------------------
-- A row rule block costs a waiting read up to five idle slots, and it can
-- also lose slots to writes and to one read of the other kind.
const
  COMMAND_COUNT     : 3;
  WINDOW_DEPTH      : 2;
  MAX_AGE           : 2;
  LAST_STAGE        : 6;
  STALL_LIMIT       : 8;
  INDIRECT_LOCATION : 2;

type
  key_t      : enum { KeyZero, KeyA, KeyB, KeyC };
  bank_t     : 0..1;
  row_t      : 0..1;
  location_t : 0..3;
  role_t     : 0..2;
  age_t      : 0..MAX_AGE;
  step_t     : 1..MAX_AGE;
  entry_t    : 0..WINDOW_DEPTH-1;
  sequence_t : 1..COMMAND_COUNT;
  count_t    : 0..COMMAND_COUNT;
  choice_t   : 0..5;
  stage_t    : 1..LAST_STAGE;
  stall_t    : 0..STALL_LIMIT;

  word_t : record
    key           : key_t;
    role          : role_t;
    age           : age_t;
    uncorrectable : boolean;
  end;

  table_t : array [location_t] of word_t;

  opcode_t : enum { Insert, Rerole, Delete, Age, ClearLocation, Invalid };

  command_t : record
    opcode   : opcode_t;
    key      : key_t;
    role     : role_t;
    location : location_t;
    step     : step_t;
  end;

  decision_t : record
    changes  : boolean;
    location : location_t;
    word     : word_t;
    forward  : boolean;
  end;

  result_t : record
    role : role_t;
    age  : age_t;
  end;

  entry_state_t : enum { Free, Accepted, Waiting, Reading, Committed, Written };

  entry_record_t : record
    state    : entry_state_t;
    sequence : sequence_t;
    command  : command_t;
    row0     : row_t;
    row1     : row_t;
    decision : decision_t;
  end;

  window_t : array [entry_t] of entry_record_t;

  owner_t : enum { Nothing, TrackedLookup, EngineRead, EngineWrite, IndirectRead };

  stage_register_t : record
    owner : owner_t;
    entry : entry_t;
  end;

  stages_t : array [stage_t] of stage_register_t;

  tracked_t : record
    key      : key_t;
    expected : result_t;
    memory   : result_t;
    matches  : array [entry_t] of boolean;
  end;

  slot_t     : enum { IdleSlot, LookupSlot, TrackedSlot };
  north_t    : 0..9;
  indirect_t : enum { IndirectIdle, IndirectPending };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory            : table_t;
  reference         : table_t;
  window            : window_t;
  stages            : stages_t;
  tracked           : tracked_t;
  accepted          : count_t;
  effects           : count_t;
  indirect_state    : indirect_t;
  indirect_last     : boolean;
  command_stall     : stall_t;
  indirect_stall    : stall_t;

-- ----------------------------------------------------------------------------
-- Table functions
-- ----------------------------------------------------------------------------
function key_row(key : key_t) : row_t;
begin
  if key = KeyC then
    return 1;
  endif;
  return 0;
end;

function place(bank : bank_t; row : row_t) : location_t;
begin
  return bank * 2 + row;
end;

function location_row(location : location_t) : row_t;
begin
  return location % 2;
end;

function zero_word() : word_t;
var word : word_t;
begin
  word.key           := KeyZero;
  word.role          := 0;
  word.age           := 0;
  word.uncorrectable := false;
  return word;
end;

function hits(word : word_t; key : key_t) : boolean;
begin
  return !word.uncorrectable & word.role != 0 & word.key = key;
end;

function is_empty(word : word_t) : boolean;
begin
  return !word.uncorrectable & word.role = 0;
end;

function miss() : result_t;
var result : result_t;
begin
  result.role := 0;
  result.age  := 0;
  return result;
end;

function result_of(word : word_t) : result_t;
var result : result_t;
begin
  result := miss();
  if word.role != 0 then
    result.role := word.role;
    result.age  := word.age;
  endif;
  return result;
end;

function lookup(table : table_t; key : key_t) : result_t;
var result : result_t;
    found  : boolean;
begin
  result := miss();
  found  := false;
  for bank : bank_t do
    if !found & hits(table[place(bank, key_row(key))], key) then
      found  := true;
      result := result_of(table[place(bank, key_row(key))]);
    endif;
  endfor;
  return result;
end;

-- ----------------------------------------------------------------------------
-- Engine decision
-- ----------------------------------------------------------------------------
function decide(table : table_t; command : command_t) : decision_t;
var decision : decision_t;
    location : location_t;
    found    : boolean;
begin
  decision.changes  := false;
  decision.location := 0;
  decision.word     := zero_word();
  decision.forward  := false;
  found             := false;

  -- find the key
  if command.opcode = Insert | command.opcode = Rerole | command.opcode = Delete then
    for bank : bank_t do
      if !found & hits(table[place(bank, key_row(command.key))], command.key) then
        found    := true;
        location := place(bank, key_row(command.key));
      endif;
    endfor;
  endif;

  switch command.opcode
  case Insert:
    if !found then
      for bank : bank_t do
        if !found & is_empty(table[place(bank, key_row(command.key))]) then
          found    := true;
          location := place(bank, key_row(command.key));
        endif;
      endfor;
    endif;
    if found then
      decision.changes            := true;
      decision.location           := location;
      decision.word.key           := command.key;
      decision.word.role          := command.role;
      decision.word.age           := MAX_AGE;
      decision.forward            := true;
    endif;

  case Rerole:
    if found then
      decision.changes   := true;
      decision.location  := location;
      decision.word      := table[location];
      decision.word.role := command.role;
      decision.forward   := true;
    endif;

  case Delete:
    if found then
      decision.changes   := true;
      decision.location  := location;
      decision.word      := table[location];
      decision.word.role := 0;
      decision.forward   := true;
    endif;

  case Age:
    if !table[command.location].uncorrectable & table[command.location].role != 0 then
      decision.changes  := true;
      decision.location := command.location;
      decision.word     := table[command.location];
      decision.forward  := true;
      if decision.word.age <= command.step then
        decision.word.role := 0;
        decision.word.age  := 0;
      else
        decision.word.age := decision.word.age - command.step;
      endif;
    endif;

  -- An empty way still holds the key it had before its delete or expiry. A
  -- forwarded clear of that way would turn a lookup of the key into a miss
  -- while the key is valid in the other bank, so it is forwarded only when
  -- the old word was valid.
  case ClearLocation:
    decision.changes  := true;
    decision.location := command.location;
    if table[command.location].uncorrectable then
      decision.forward := false;
    else
      decision.word.key := table[command.location].key;
      decision.forward  := table[command.location].role != 0;
    endif;

  case Invalid:
  endswitch;

  return decision;
end;

-- ----------------------------------------------------------------------------
-- Window functions
-- ----------------------------------------------------------------------------
function in_flight(slot : entry_record_t) : boolean;
begin
  return slot.state = Reading | slot.state = Committed;
end;

function visible(slot : entry_record_t) : boolean;
begin
  return slot.state = Committed | slot.state = Written;
end;

function forwards(slot : entry_record_t; key : key_t) : boolean;
begin
  return visible(slot) & slot.decision.forward & slot.decision.word.key = key;
end;

function row_blocked(view : window_t; row0 : row_t; row1 : row_t) : boolean;
begin
  return exists entry : entry_t do
    in_flight(view[entry]) & (view[entry].row0 = row0 | view[entry].row1 = row1)
  endexists;
end;

function command_waits(view : window_t) : boolean;
begin
  return exists entry : entry_t do
    view[entry].state = Accepted
    | view[entry].state = Waiting
    | view[entry].state = Committed
    | (view[entry].state = Reading & view[entry].decision.changes)
  endexists;
end;

procedure release(var view : window_t; entry : entry_t);
begin
  view[entry].state := Free;
  undefine view[entry].sequence;
  undefine view[entry].command;
  undefine view[entry].row0;
  undefine view[entry].row1;
  undefine view[entry].decision;
end;

-- ----------------------------------------------------------------------------
-- Command port inputs
-- ----------------------------------------------------------------------------
function key_number(number : 1..3) : key_t;
begin
  switch number
  case 1:
    return KeyA;
  case 2:
    return KeyB;
  else
    return KeyC;
  endswitch;
end;

-- North input 0 is nothing, 1 to 8 a command and 9 an indirect read request.
function command_of(north : north_t) : command_t;
var command : command_t;
begin
  undefine command;
  if north <= 3 then
    command.opcode := Insert;
    command.key    := key_number(north);
    command.role   := 2;
  elsif north <= 6 then
    command.opcode := Delete;
    command.key    := key_number(north - 3);
  else
    command.opcode   := ClearLocation;
    command.location := place(north - 7, 0);
  endif;
  return command;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------
-- A word is zero, a stale or valid A or B (C in row 1), or uncorrectable.
function initial_word(location : location_t; choice : choice_t) : word_t;
var word : word_t;
begin
  word := zero_word();
  switch choice
  case 1:
    word.key := KeyA;
  case 2:
    word.key := KeyB;
  case 3:
    word.key  := KeyA;
    word.role := 1;
    word.age  := MAX_AGE;
  case 4:
    word.key  := KeyB;
    word.role := 1;
    word.age  := MAX_AGE;
  case 5:
    word.uncorrectable := true;
  endswitch;
  if location_row(location) = 1 & word.key != KeyZero then
    word.key := KeyC;
  endif;
  return word;
end;

-- The tables below are: empty, row 0 full with C present, a stale A beside a
-- valid A, and B beside an uncorrectable word.
ruleset table : 0..3 do
  startstate "start"
  var choice : array [location_t] of choice_t;
  begin
    for location : location_t do
      choice[location] := 0;
    endfor;
    switch table
    case 1:
      choice[place(0, 0)] := 3;
      choice[place(1, 0)] := 4;
      choice[place(0, 1)] := 3;
    case 2:
      choice[place(0, 0)] := 1;
      choice[place(1, 0)] := 3;
    case 3:
      choice[place(0, 0)] := 4;
      choice[place(1, 0)] := 5;
    endswitch;
    for location : location_t do
      memory[location] := initial_word(location, choice[location]);
    endfor;
    reference := memory;
    for entry : entry_t do
      release(window, entry);
    endfor;
    for stage : stage_t do
      stages[stage].owner := Nothing;
      undefine stages[stage].entry;
    endfor;
    undefine tracked;
    accepted       := 0;
    effects        := 0;
    indirect_state := IndirectIdle;
    indirect_last  := false;
    command_stall  := 0;
    indirect_stall := 0;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------
-- One rule firing is one clk edge. The slot input is the E0 capture that the
-- arbiter turns into the E1 owner at this edge, and every decision reads the
-- registers as they were before the edge.
ruleset slot : slot_t; key : key_t; north : north_t do
  rule "cycle"
    ((slot = TrackedSlot & key = KeyA) | (slot != TrackedSlot & key = KeyZero))
    & (slot != TrackedSlot | isundefined(tracked.key))
    & (north = 0
       | (north <= 8 & accepted < COMMAND_COUNT
          & exists entry : entry_t do window[entry].state = Free endexists)
       | (north = 9 & indirect_state = IndirectIdle))
  ==>
  var before         : window_t;
      previous       : stages_t;
      pending_before : boolean;
      engine_ready   : boolean;
      placed         : stage_register_t;
      entry          : entry_t;
      found          : boolean;
      result         : result_t;
      newest         : count_t;
      decision       : decision_t;
  begin
    before         := window;
    previous       := stages;
    pending_before := indirect_state = IndirectPending;

    -- E6 commit and release
    if previous[5].owner = EngineRead then
      entry := previous[5].entry;
      if window[entry].state != Reading then
        error "commit for an entry that is not reading";
      endif;
      if window[entry].decision.changes then
        window[entry].state := Committed;
      else
        release(window, entry);
      endif;
    endif;

    -- E6 select with forwarding
    if previous[5].owner = TrackedLookup then
      result := tracked.memory;
      newest := 0;
      for match : entry_t do
        if tracked.matches[match] then
          if !forwards(before[match], tracked.key) then
            error "matched entry changed between E5 and E6";
          endif;
          if before[match].sequence > newest then
            newest := before[match].sequence;
            result := result_of(before[match].decision.word);
          endif;
        endif;
      endfor;
      -- entry committed at this lookup's own E5
      if previous[6].owner = EngineRead then
        if forwards(before[previous[6].entry], tracked.key) then
          result := result_of(before[previous[6].entry].decision.word);
        endif;
      endif;
      assert result = tracked.expected "lookup returned a wrong entry";
      undefine tracked;
    endif;

    -- E5 retire
    if previous[4].owner = EngineWrite then
      entry := previous[4].entry;
      if window[entry].state != Written then
        error "retire of an entry that is not written";
      endif;
      release(window, entry);
    endif;

    -- E5 window compare
    if previous[4].owner = TrackedLookup then
      for match : entry_t do
        tracked.matches[match] := forwards(before[match], tracked.key);
      endfor;
    endif;

    -- E2 memory access
    switch previous[1].owner
    case EngineRead:
      decision := decide(memory, window[previous[1].entry].command);
      assert decision = window[previous[1].entry].decision "engine decided on stale memory";
    case EngineWrite:
      alias update : window[previous[1].entry].decision do
        assert reference[update.location] = update.word "write of a superseded word";
        memory[update.location] := update.word;
      endalias;
    case TrackedLookup:
      tracked.memory := lookup(memory, tracked.key);
    endswitch;

    -- E1 slot owner
    placed.owner := Nothing;
    undefine placed.entry;

    if slot = IdleSlot then
      -- write
      found := false;
      for candidate : entry_t do
        if window[candidate].state = Committed then
          if !found | window[candidate].sequence < window[entry].sequence then
            entry := candidate;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        window[entry].state := Written;
        placed.owner        := EngineWrite;
        placed.entry        := entry;
      endif;

      -- engine read candidate
      found := false;
      for candidate : entry_t do
        if window[candidate].state = Waiting then
          if !found | window[candidate].sequence < window[entry].sequence then
            entry := candidate;
            found := true;
          endif;
        endif;
      endfor;
      engine_ready := found & !row_blocked(before, window[entry].row0, window[entry].row1);

      -- An indirect read gives way to a waiting engine read when the last read
      -- slot went to an indirect read. Without this, back-to-back indirect
      -- reads can take every idle slot and hold commands off indefinitely.
      if placed.owner = Nothing & indirect_state = IndirectPending
         & !(indirect_last & engine_ready) then
        if !row_blocked(before, location_row(INDIRECT_LOCATION), location_row(INDIRECT_LOCATION)) then
          assert memory[INDIRECT_LOCATION] = reference[INDIRECT_LOCATION] "indirect read of stale memory";
          indirect_state := IndirectIdle;
          indirect_last  := true;
          placed.owner   := IndirectRead;
        endif;
      endif;

      -- engine read
      if placed.owner = Nothing & engine_ready then
        assert window[entry].sequence = effects + 1 "update takes effect out of acceptance order";
        effects                := effects + 1;
        window[entry].decision := decide(reference, window[entry].command);
        if window[entry].decision.changes then
          reference[window[entry].decision.location] := window[entry].decision.word;
        endif;
        window[entry].state := Reading;
        indirect_last       := false;
        placed.owner        := EngineRead;
        placed.entry        := entry;
      endif;
    endif;

    if slot = TrackedSlot then
      undefine tracked;
      tracked.key      := key;
      tracked.expected := lookup(reference, key);
      placed.owner     := TrackedLookup;
    endif;

    -- stage shift
    for stage : 2..LAST_STAGE do
      stages[stage] := previous[stage - 1];
    endfor;
    stages[1] := placed;
    if stages[2].owner = IndirectRead then
      stages[2].owner := Nothing;
    endif;
    if stages[6].owner != EngineRead then
      stages[6].owner := Nothing;
      undefine stages[6].entry;
    endif;

    -- command port
    for candidate : entry_t do
      if before[candidate].state = Accepted then
        window[candidate].state := Waiting;
      endif;
    endfor;
    if north >= 1 & north <= 8 then
      found := false;
      for candidate : entry_t do
        if !found & before[candidate].state = Free then
          entry := candidate;
          found := true;
        endif;
      endfor;
      accepted                := accepted + 1;
      window[entry].state     := Accepted;
      window[entry].sequence  := accepted;
      window[entry].command   := command_of(north);
      undefine window[entry].decision;
      if window[entry].command.opcode = Age | window[entry].command.opcode = ClearLocation then
        window[entry].row0 := location_row(window[entry].command.location);
        window[entry].row1 := location_row(window[entry].command.location);
      else
        window[entry].row0 := key_row(window[entry].command.key);
        window[entry].row1 := key_row(window[entry].command.key);
      endif;
    endif;

    -- indirect read request
    if north = 9 then
      indirect_state := IndirectPending;
    endif;

    -- idle slots left unused while work waits
    if !command_waits(before) then
      command_stall := 0;
    elsif slot = IdleSlot then
      if placed.owner = EngineRead | placed.owner = EngineWrite then
        command_stall := 0;
      else
        assert command_stall < STALL_LIMIT "command starved of idle slots";
        command_stall := command_stall + 1;
      endif;
    endif;
    if pending_before then
      if slot = IdleSlot then
        if placed.owner = IndirectRead then
          indirect_stall := 0;
        else
          assert indirect_stall < STALL_LIMIT "indirect read starved of idle slots";
          indirect_stall := indirect_stall + 1;
        endif;
      endif;
    else
      indirect_stall := 0;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one entry in flight per row"
  forall first : entry_t do
    forall second : entry_t do
      (first != second & in_flight(window[first]) & in_flight(window[second]))
      -> (window[first].row0 != window[second].row0 & window[first].row1 != window[second].row1)
    endforall
  endforall;

invariant "one visible entry per location"
  forall first : entry_t do
    forall second : entry_t do
      (first != second & visible(window[first]) & visible(window[second]))
      -> window[first].decision.location != window[second].decision.location
    endforall
  endforall;

invariant "at most one forwarding entry per key"
  forall first : entry_t do
    forall second : entry_t do
      (first != second & visible(window[first]) & visible(window[second])
       & window[first].decision.forward & window[second].decision.forward)
      -> window[first].decision.word.key != window[second].decision.word.key
    endforall
  endforall;

invariant "memory current where no write is pending"
  forall location : location_t do
    (exists entry : entry_t do
       (window[entry].state = Reading | window[entry].state = Committed
        | (window[entry].state = Written & stages[1].owner = EngineWrite & stages[1].entry = entry))
       & window[entry].decision.changes
       & window[entry].decision.location = location
     endexists)
    | memory[location] = reference[location]
  endforall;

cover "window full"
  forall entry : entry_t do window[entry].state != Free endforall;

cover "write in the first allowed slot"
  stages[1].owner = EngineWrite & stages[6].owner = EngineRead & stages[6].entry = stages[1].entry;

cover "lookup forwarded from the entry committed at its own E5"
  stages[6].owner = EngineRead & stages[5].owner = TrackedLookup
  & forwards(window[stages[6].entry], tracked.key);
