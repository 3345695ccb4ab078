-- ============================================================================
-- cat_messages.m    Pending-update protocol at message level
-- ============================================================================
-- Each bank is shrunk to one way and two rows. Keys A and B share row 0 in
-- both banks and key C has row 1 alone. The window holds two entries and a run
-- accepts three commands. A re-role always sets the foreign role, and age and
-- clear location name row 0 only. The table starts from any contents that
-- commands could have left (unique valid keys, stale keys, at most one
-- uncorrectable word), so a short run reaches full buckets and stale keys.
-- Memory slots go to any ready requester in any order, and read data reaches
-- the select stage in order after any delay. Lookups and indirect reads
-- change no protocol state, so they are checked in every state instead of
-- being sent. Resets, table clears, error injection and the tunnel table are
-- left out.

-- ----------------------------------------------------------------------------
-- Sizes and types
-- ----------------------------------------------------------------------------
const
  COMMAND_COUNT : 3;
  WINDOW_DEPTH  : 2;
  PIPE_DEPTH    : WINDOW_DEPTH;
  MAX_AGE       : 2;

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
  fill_t     : 0..PIPE_DEPTH;
  choice_t   : 0..5;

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

  entry_state_t : enum { Free, Reserved, Reading, Committed, Written };

  entry_record_t : record
    state    : entry_state_t;
    sequence : sequence_t;
    command  : command_t;
    row0     : row_t;
    row1     : row_t;
    decision : decision_t;
  end;

  message_kind_t : enum { ReadData, WriteDone };

  message_t : record
    kind  : message_kind_t;
    entry : entry_t;
  end;

  window_t : array [entry_t] of entry_record_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory            : table_t;
  reference         : table_t;
  window            : window_t;
  accepted          : count_t;
  effects           : count_t;
  pipe              : array [0..PIPE_DEPTH-1] of message_t;
  pipe_fill         : fill_t;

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
function in_flight(entry : entry_t) : boolean;
begin
  return window[entry].state = Reading | window[entry].state = Committed;
end;

function visible(slot : entry_record_t) : boolean;
begin
  return slot.state = Committed | slot.state = Written;
end;

function row_blocked(row0 : row_t; row1 : row_t) : boolean;
begin
  return exists entry : entry_t do
    in_flight(entry) & (window[entry].row0 = row0 | window[entry].row1 = row1)
  endexists;
end;

function next_to_read() : entry_t;
var oldest : entry_t;
    found  : boolean;
begin
  found := false;
  for entry : entry_t do
    if window[entry].state = Reserved then
      if !found | window[entry].sequence < window[oldest].sequence then
        oldest := entry;
        found  := true;
      endif;
    endif;
  endfor;
  return oldest;
end;

function forward(view : window_t; key : key_t; memory_result : result_t) : result_t;
var result : result_t;
    newest : count_t;
begin
  result := memory_result;
  newest := 0;
  for entry : entry_t do
    if visible(view[entry]) & view[entry].decision.forward
       & view[entry].decision.word.key = key
       & view[entry].sequence > newest then
      newest := view[entry].sequence;
      result := result_of(view[entry].decision.word);
    endif;
  endfor;
  return result;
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

procedure deliver_to(var view : window_t; message : message_t);
begin
  switch message.kind
  case ReadData:
    if view[message.entry].state != Reading then
      error "read data for an entry that is not reading";
    endif;
    if view[message.entry].decision.changes then
      view[message.entry].state := Committed;
    else
      release(view, message.entry);
    endif;

  case WriteDone:
    if view[message.entry].state != Written then
      error "retire of an entry that is not written";
    endif;
    release(view, message.entry);
  endswitch;
end;

procedure send(message : message_t);
begin
  assert pipe_fill < PIPE_DEPTH "pipe overflow";
  pipe[pipe_fill] := message;
  pipe_fill       := pipe_fill + 1;
end;

-- A lookup already in the pipe is forwarded from the window as the messages
-- ahead of it leave it. Every step other than a delivery must leave that
-- view unchanged at each place in the pipe, or such a lookup would see an
-- entry appear or vanish between its read and its select.
function newest_match(view : window_t; key : key_t) : count_t;
var newest : count_t;
begin
  newest := 0;
  for entry : entry_t do
    if visible(view[entry]) & view[entry].decision.forward
       & view[entry].decision.word.key = key
       & view[entry].sequence > newest then
      newest := view[entry].sequence;
    endif;
  endfor;
  return newest;
end;

function views_agree(before : window_t; after : window_t; depth : fill_t) : boolean;
var first         : window_t;
    second        : window_t;
    first_result  : result_t;
    second_result : result_t;
begin
  first  := before;
  second := after;
  for position : 0..PIPE_DEPTH do
    if position <= depth then
      if position > 0 then
        deliver_to(first, pipe[position - 1]);
        deliver_to(second, pipe[position - 1]);
      endif;
      for key : key_t do
        first_result  := forward(first, key, miss());
        second_result := forward(second, key, miss());
        if newest_match(first, key) != newest_match(second, key) | first_result != second_result then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Initial table
-- ----------------------------------------------------------------------------
-- A row 0 location starts zero, with a stale or valid A or B, or
-- uncorrectable. A row 1 location starts zero or with a stale or valid C.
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

function initial_allowed(low0 : choice_t; low1 : choice_t; high0 : choice_t; high1 : choice_t) : boolean;
begin
  return !(low0 = 5 & low1 = 5)
       & !(low0 = 3 & low1 = 3)
       & !(low0 = 4 & low1 = 4)
       & (high0 = 0 | high0 = 1 | high0 = 3)
       & (high1 = 0 | high1 = 1 | high1 = 3)
       & !(high0 = 3 & high1 = 3);
end;

ruleset low0 : choice_t; low1 : choice_t; high0 : choice_t; high1 : choice_t do
  startstate "start"
  begin
    assume initial_allowed(low0, low1, high0, high1);
    memory[place(0, 0)] := initial_word(place(0, 0), low0);
    memory[place(1, 0)] := initial_word(place(1, 0), low1);
    memory[place(0, 1)] := initial_word(place(0, 1), high0);
    memory[place(1, 1)] := initial_word(place(1, 1), high1);
    reference := memory;
    for entry : entry_t do
      release(window, entry);
    endfor;
    for slot : 0..PIPE_DEPTH-1 do
      undefine pipe[slot];
    endfor;
    accepted         := 0;
    effects          := 0;
    pipe_fill        := 0;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Command port: accept
-- ----------------------------------------------------------------------------
procedure accept(command : command_t);
var entry  : entry_t;
    found  : boolean;
    before : window_t;
begin
  before := window;
  found  := false;
  for candidate : entry_t do
    if !found & window[candidate].state = Free then
      entry := candidate;
      found := true;
    endif;
  endfor;
  accepted                := accepted + 1;
  window[entry].state     := Reserved;
  window[entry].sequence  := accepted;
  window[entry].command   := command;
  undefine window[entry].decision;
  if command.opcode = Age | command.opcode = ClearLocation then
    window[entry].row0 := location_row(command.location);
    window[entry].row1 := location_row(command.location);
  else
    window[entry].row0 := key_row(command.key);
    window[entry].row1 := key_row(command.key);
  endif;
  assert views_agree(before, window, pipe_fill) "accept changed what a lookup in flight sees";
end;

function command_ready() : boolean;
begin
  return accepted < COMMAND_COUNT & exists entry : entry_t do window[entry].state = Free endexists;
end;

ruleset key : key_t; role : 1..2 do
  rule "accept insert" key != KeyZero & command_ready() ==>
  var command : command_t;
  begin
    undefine command;
    command.opcode := Insert;
    command.key    := key;
    command.role   := role;
    accept(command);
  endrule;

  rule "accept re-role" key != KeyZero & role = 2 & command_ready() ==>
  var command : command_t;
  begin
    undefine command;
    command.opcode := Rerole;
    command.key    := key;
    command.role   := role;
    accept(command);
  endrule;
endruleset;

ruleset key : key_t do
  rule "accept delete" key != KeyZero & command_ready() ==>
  var command : command_t;
  begin
    undefine command;
    command.opcode := Delete;
    command.key    := key;
    accept(command);
  endrule;
endruleset;

ruleset bank : bank_t; step : step_t do
  rule "accept age" command_ready() ==>
  var command : command_t;
  begin
    undefine command;
    command.opcode   := Age;
    command.location := place(bank, 0);
    command.step     := step;
    accept(command);
  endrule;
endruleset;

ruleset bank : bank_t do
  rule "accept clear location" command_ready() ==>
  var command : command_t;
  begin
    undefine command;
    command.opcode   := ClearLocation;
    command.location := place(bank, 0);
    accept(command);
  endrule;
endruleset;

-- The data image of an invalid command still carries a key, and its read
-- obeys the row rule like any other.
rule "accept invalid" command_ready() ==>
var command : command_t;
begin
  undefine command;
  command.opcode := Invalid;
  command.key    := KeyA;
  accept(command);
endrule;

-- ----------------------------------------------------------------------------
-- Memory slots
-- ----------------------------------------------------------------------------
rule "engine read"
  (exists entry : entry_t do window[entry].state = Reserved endexists)
  & !row_blocked(window[next_to_read()].row0, window[next_to_read()].row1)
  & pipe_fill < PIPE_DEPTH
==>
var entry   : entry_t;
    message : message_t;
    before  : window_t;
begin
  before := window;
  entry  := next_to_read();

  -- effect point
  assert window[entry].sequence = effects + 1 "update takes effect out of acceptance order";
  effects := effects + 1;
  window[entry].decision := decide(reference, window[entry].command);
  if window[entry].decision.changes then
    reference[window[entry].decision.location] := window[entry].decision.word;
  endif;

  assert decide(memory, window[entry].command) = window[entry].decision
    "engine decided on stale memory";

  window[entry].state := Reading;
  assert views_agree(before, window, pipe_fill) "read changed what a lookup in flight sees";

  undefine message;
  message.kind  := ReadData;
  message.entry := entry;
  send(message);
endrule;

ruleset entry : entry_t do
  rule "write"
    window[entry].state = Committed
    & pipe_fill < PIPE_DEPTH
  ==>
  var message : message_t;
      before  : window_t;
  begin
    before := window;
    alias decision : window[entry].decision do
      assert reference[decision.location] = decision.word "write of a superseded word";
      memory[decision.location] := decision.word;
    endalias;
    window[entry].state := Written;
    assert views_agree(before, window, pipe_fill) "write changed what a lookup in flight sees";

    undefine message;
    message.kind  := WriteDone;
    message.entry := entry;
    send(message);
  endrule;
endruleset;

-- Every other step moves a command forward and a run accepts a bounded
-- number of commands, so a run can only stop here. A state without any
-- enabled step is reported as a deadlock.
rule "finished"
  accepted = COMMAND_COUNT
  & forall entry : entry_t do window[entry].state = Free endforall
==>
begin
endrule;

-- ----------------------------------------------------------------------------
-- Select stage: commit, release, retire and forwarding
-- ----------------------------------------------------------------------------
rule "deliver" pipe_fill > 0 ==>
begin
  deliver_to(window, pipe[0]);
  for slot : 0..PIPE_DEPTH-2 do
    pipe[slot] := pipe[slot + 1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_fill := pipe_fill - 1;
endrule;

-- A lookup that reads memory now reaches the select stage behind the
-- messages already in the pipe, so it is forwarded from the window as those
-- messages leave it. Nothing else that can happen in between changes which
-- entries it sees.
function lookup_result(key : key_t) : result_t;
var view : window_t;
begin
  view := window;
  for slot : 0..PIPE_DEPTH-1 do
    if slot < pipe_fill then
      deliver_to(view, pipe[slot]);
    endif;
  endfor;
  return forward(view, key, lookup(memory, key));
end;

function lookup_correct(key : key_t) : boolean;
var seen     : result_t;
    expected : result_t;
begin
  seen     := lookup_result(key);
  expected := lookup(reference, key);
  return seen = expected;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one entry in flight per row"
  forall first : entry_t do
    forall second : entry_t do
      (first != second & in_flight(first) & in_flight(second))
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

invariant "every lookup returns the last effective update"
  forall key : key_t do
    key = KeyZero | lookup_correct(key)
  endforall;

invariant "every indirect read that the row rule allows returns the table word"
  forall location : location_t do
    row_blocked(location_row(location), location_row(location))
    | memory[location] = reference[location]
  endforall;

invariant "memory current where nothing is pending"
  forall location : location_t do
    (!exists entry : entry_t do
       (in_flight(entry) & window[entry].decision.changes & window[entry].decision.location = location)
     endexists)
    -> memory[location] = reference[location]
  endforall;

invariant "at most one forwarding entry per key"
  forall first : entry_t do
    forall second : entry_t do
      (first != second & visible(window[first]) & visible(window[second])
       & window[first].decision.forward & window[second].decision.forward)
      -> window[first].decision.word.key != window[second].decision.word.key
    endforall
  endforall;

cover "window full"
  forall entry : entry_t do window[entry].state != Free endforall;

cover "read blocked by the row rule"
  (exists entry : entry_t do window[entry].state = Reserved endexists)
  & row_blocked(window[next_to_read()].row0, window[next_to_read()].row1);

cover "two entries committed"
  forall entry : entry_t do visible(window[entry]) endforall;
