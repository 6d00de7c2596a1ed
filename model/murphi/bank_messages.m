-- ---------------------------------------------------------------------------
-- bank_messages.m: bank ownership messages of one lane
-- ---------------------------------------------------------------------------

-- Left out: the other seven lanes, whose positions only delay the walk, so
-- every sequencer step may wait. Sections hold at most two words and a frame
-- is one word. Symbols count modulo 8 and tags modulo 4, so a section one tag
-- ahead of the walk is later and two or three ahead is older. The lane runs
-- at most one symbol ahead of the strobes and two behind, and leaves out at
-- most two streams a symbol. Gains, frame contents, the strobe queue and
-- core or eth resets are not modelled.

const
  STREAMS     : 4;
  WORDS       : 2;
  SYMBOLS     : 8;
  TAGS        : 4;
  PIPE        : 3;
  RELEASES    : 2;
  LANE_RESETS : 2;
  LATE_SKIPS  : 1;
  ROOM        : 2 * LANE_RESETS + 1;
  OMISSIONS   : 2;

  -- design choices that the checks rely on
  SNAPSHOT    : true;
  KEEP_BEAT   : true;

type
  bank_t    : 0..1;
  stream_t  : 0..STREAMS - 1;
  next_t    : 0..STREAMS;
  word_t    : 0..WORDS - 1;
  count_t   : 0..WORDS;
  symbol_t  : 0..SYMBOLS - 1;
  pipe_t    : 0..PIPE + ROOM;
  release_t : 0..RELEASES;

  kind_t    : enum { BEAT, ONLINE, OFFLINE };
  message_t : record
    kind   : kind_t;
    bank   : bank_t;
    addr   : word_t;
    first  : boolean;
    last   : boolean;
    stream : stream_t;
    symbol : symbol_t;
  end;

  lane_state_t : enum { DROPPING, RUNNING };
  walk_state_t : enum { LOOKING, CONSUMING, DRAINING };

  tracker_t : record
    occupied : boolean;
    stream   : stream_t;
    symbol   : symbol_t;
    written  : count_t;
    closed   : boolean;
  end;

  cell_t : record
    held   : boolean;
    unread : boolean;
    stream : stream_t;
    symbol : symbol_t;
  end;

var
  -- lane core side
  lane_state   : lane_state_t;
  lane_symbol  : symbol_t;
  lane_next    : next_t;
  lane_omitted : 0..STREAMS;
  lane_reported: boolean;
  resets_left  : 0..LANE_RESETS;
  open         : boolean;
  open_bank    : bank_t;
  open_stream  : stream_t;
  open_words   : count_t;
  open_closed  : boolean;
  free         : array [bank_t] of boolean;

  -- bw register, WS1 and WS2, oldest first, with sec_online beside them
  pipe         : array [0..PIPE + ROOM - 1] of message_t;
  pipe_count   : pipe_t;

  -- rel_* towards the lane
  releases     : array [0..RELEASES - 1] of bank_t;
  release_count: release_t;

  -- top
  tracker      : array [bank_t] of tracker_t;
  memory       : array [bank_t] of array [word_t] of cell_t;
  online       : boolean;
  sweep        : boolean;
  snapshot     : array [bank_t] of boolean;

  -- sequencer
  walking      : boolean;
  walk_symbol  : symbol_t;
  position     : next_t;
  walk_state   : walk_state_t;
  read_count   : count_t;
  skips_left   : 0..LATE_SKIPS;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function symbol_distance(later: symbol_t; earlier: symbol_t): symbol_t;
begin
  return (later + SYMBOLS - earlier) % SYMBOLS;
end;

function scheduled(stream: stream_t): boolean;
begin
  return stream != 2;
end;

-- 0 expected, 1 older, 2 later, from the 4-bit tag as the design sees it
function age(bank: bank_t; stream: stream_t): 0..2;
var difference: 0..TAGS - 1;
begin
  difference := (tracker[bank].symbol % TAGS + TAGS - walk_symbol % TAGS) % TAGS;
  if difference = 0 then
    if tracker[bank].stream = stream then return 0; endif;
    if tracker[bank].stream < stream then return 1; endif;
    return 2;
  endif;
  if difference < TAGS / 2 then return 2; endif;
  return 1;
end;

-- Whether the lane or the write pipeline can still move without a release
-- or a strobe.
function lane_busy(): boolean;
begin
  if pipe_count > 0 | release_count > 0 then return true; endif;
  if lane_state = DROPPING then return true; endif;
  if open then return open_closed | open_words > 0 | free[open_bank]; endif;
  if lane_next < STREAMS then return true; endif;
  return symbol_distance((lane_symbol + 1) % SYMBOLS, walk_symbol) <= 1;
end;

procedure push(message: message_t);
begin
  assert pipe_count < PIPE + ROOM "write pipeline overflow";
  pipe[pipe_count] := message;
  pipe_count := pipe_count + 1;
end;

procedure pop();
begin
  for i: 0..PIPE + ROOM - 2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure status(kind: kind_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  push(message);
end;

procedure release(bank: bank_t);
begin
  assert tracker[bank].occupied "release of an empty bank";
  assert release_count < RELEASES "release channel overflow";
  releases[release_count] := bank;
  release_count := release_count + 1;
  undefine tracker[bank];
  tracker[bank].occupied := false;
  for w: word_t do
    undefine memory[bank][w];
    memory[bank][w].held := false;
  endfor;
end;

procedure advance();
begin
  position := position + 1;
  walk_state := LOOKING;
  undefine read_count;
end;

-- ===========================================================================
-- Lane
-- ===========================================================================

-- restart at the current symbol or the next
ruleset step: 0..1 do
  rule "lane takes start of symbol"
    lane_state = DROPPING & pipe_count < PIPE + ROOM
  ==>
  begin
    lane_state := RUNNING;
    lane_symbol := (walk_symbol + step) % SYMBOLS;
    lane_next := 0;
    lane_omitted := 0;
    lane_reported := true;
    status(ONLINE);
  end;

  rule "lane starts next symbol"
    lane_state = RUNNING & !open
    & lane_omitted + STREAMS - lane_next <= OMISSIONS
    & (step = 0 | lane_next = STREAMS)
    & symbol_distance((lane_symbol + 1 + step) % SYMBOLS, walk_symbol) <= 1
  ==>
  begin
    lane_symbol := (lane_symbol + 1 + step) % SYMBOLS;
    lane_next := 0;
    lane_omitted := 0;
  end;
end;

ruleset stream: stream_t do
  rule "lane opens section"
    lane_state = RUNNING & !open & lane_next <= stream
    & lane_omitted + stream - lane_next <= OMISSIONS
  ==>
  begin
    lane_omitted := lane_omitted + stream - lane_next;
    open := true;
    open_bank := stream % 2;
    open_stream := stream;
    open_words := 0;
    open_closed := false;
    lane_next := stream + 1;
  end;
end;

ruleset last: boolean do
  rule "lane writes word"
    open & !open_closed & pipe_count < PIPE
    & (open_words > 0 | free[open_bank])
    & (last | open_words < WORDS - 1)
  ==>
  var message: message_t;
  begin
    message.kind := BEAT;
    message.bank := open_bank;
    message.addr := open_words;
    message.first := open_words = 0;
    message.last := last;
    message.stream := open_stream;
    message.symbol := lane_symbol;
    push(message);
    if open_words = 0 then
      free[open_bank] := false;
    endif;
    open_words := open_words + 1;
    open_closed := last;
  end;
end;

rule "lane finishes section"
  open & open_closed
==>
begin
  open := false;
  undefine open_bank;
  undefine open_stream;
  undefine open_words;
  undefine open_closed;
end;

-- The open section is dropped. Beats already in WS1 and WS2 are top
-- registers and still arrive.
ruleset lose: boolean do
  rule "lane reset"
    resets_left > 0 & (!lose | !KEEP_BEAT & pipe_count > 0 & pipe[pipe_count - 1].kind = BEAT)
  ==>
  begin
    resets_left := resets_left - 1;
    if lose then
      pipe_count := pipe_count - 1;
      undefine pipe[pipe_count];
    endif;
    if lane_reported then
      status(OFFLINE);
    endif;
    lane_state := DROPPING;
    lane_reported := false;
    open := false;
    undefine open_bank;
    undefine open_stream;
    undefine open_words;
    undefine open_closed;
  end;
end;

rule "lane takes release"
  release_count > 0
==>
begin
  if free[releases[0]] then
    error "release of a bank the lane already owns";
  endif;
  free[releases[0]] := true;
  for i: 0..RELEASES - 2 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine releases[release_count];
end;

-- ===========================================================================
-- Write stage 2 into the bank and its tracker
-- ===========================================================================

rule "write stage 2"
  pipe_count > 0
==>
var message: message_t;
begin
  message := pipe[0];
  pop();
  switch message.kind
  case ONLINE:
    online := true;
  case OFFLINE:
    online := false;
    sweep := true;
    for b: bank_t do
      snapshot[b] := snapshot[b] | tracker[b].occupied;
    endfor;
  case BEAT:
    alias t: tracker[message.bank]; c: memory[message.bank][message.addr] do
      if message.first then
        if t.occupied then
          error "section start in an occupied bank";
        endif;
        t.occupied := true;
        t.stream := message.stream;
        t.symbol := message.symbol;
        t.written := 0;
        t.closed := false;
      else
        if !t.occupied | t.stream != message.stream | t.symbol != message.symbol then
          error "section progress for a bank without that section";
        endif;
        if t.closed then
          error "section progress after its close";
        endif;
      endif;
      if t.written != message.addr then
        error "words out of order";
      endif;
      if c.held & c.unread then
        error "overwrite of an unread word";
      endif;
      c.held := true;
      c.unread := true;
      c.stream := message.stream;
      c.symbol := message.symbol;
      t.written := t.written + 1;
      t.closed := message.last;
    end;
  endswitch;
end;

-- ===========================================================================
-- Sequencer
-- ===========================================================================

-- Strobes wait for a lane that falls two symbols behind, because a third
-- would alias with a later tag here (eight behind with 4-bit tags).
rule "strobe starts walk"
  !walking & !sweep
  & symbol_distance((walk_symbol + 1) % SYMBOLS, lane_symbol) <= 2
==>
begin
  walking := true;
  walk_symbol := (walk_symbol + 1) % SYMBOLS;
  position := 0;
  walk_state := LOOKING;
end;

-- A walk lasts far longer than the three-cycle write pipeline, so every
-- message in it has arrived before the walk ends.
rule "walk ends"
  walking & !sweep & position = STREAMS & pipe_count = 0
==>
begin
  walking := false;
  undefine position;
  undefine walk_state;
end;

-- Runs after the frame in progress, which is any frame of any lane here.
rule "offline sweep"
  sweep
==>
begin
  for b: bank_t do
    if (SNAPSHOT & snapshot[b] | !SNAPSHOT) & tracker[b].occupied then
      release(b);
    endif;
    snapshot[b] := false;
  endfor;
  if walking then
    if position < STREAMS then
      if walk_state = CONSUMING then
        advance();
      else
        walk_state := LOOKING;
        undefine read_count;
      endif;
    endif;
  endif;
  sweep := false;
end;

-- A closed section older than the walk is released from a bank that the
-- walk is not at, so a lane waiting on that bank never holds the walk at
-- its other one.
ruleset b: bank_t do
  rule "older section released away from the position"
    walking & !sweep & online & release_count < RELEASES
    & tracker[b].occupied & tracker[b].closed
    & (tracker[b].symbol % TAGS + TAGS - walk_symbol % TAGS) % TAGS >= TAGS / 2
    & !(position < STREAMS & position % 2 = b)
  ==>
  begin
    release(b);
  end;
end;

rule "offline lane skipped"
  walking & !sweep & position < STREAMS & !online & walk_state = LOOKING
==>
begin
  advance();
end;

rule "section found"
  walking & !sweep & position < STREAMS & online & walk_state = LOOKING
  & tracker[position % 2].occupied
==>
begin
  switch age(position % 2, position)
  case 0:
    if scheduled(position) then
      if tracker[position % 2].symbol != walk_symbol then
        error "section taken for the wrong symbol";
      endif;
      walk_state := CONSUMING;
      read_count := 0;
    else
      walk_state := DRAINING;
    endif;
  case 1:
    walk_state := DRAINING;
  case 2:
    advance();
  endswitch;
end;

-- The overdue timer fires once the lane has nothing left to write without a
-- release, and a budget of skips covers a lane that is merely late.
rule "overdue skip"
  walking & !sweep & position < STREAMS & online & walk_state = LOOKING
  & !tracker[position % 2].occupied & (skips_left > 0 | !lane_busy())
==>
begin
  if lane_busy() then
    skips_left := skips_left - 1;
  endif;
  advance();
end;

rule "frame read"
  walking & !sweep & position < STREAMS & walk_state = CONSUMING
  & read_count < tracker[position % 2].written
==>
begin
  alias c: memory[position % 2][read_count] do
    if !c.held then
      error "read of an unwritten word";
    endif;
    if c.symbol != walk_symbol | c.stream != position then
      error "read returns another section";
    endif;
    c.unread := false;
  end;
  read_count := read_count + 1;
end;

rule "section released"
  walking & !sweep & position < STREAMS & walk_state = CONSUMING
  & tracker[position % 2].closed & read_count = tracker[position % 2].written
==>
begin
  release(position % 2);
  advance();
end;

rule "section released unread"
  walking & !sweep & position < STREAMS & walk_state = DRAINING
  & tracker[position % 2].closed
==>
var expected: boolean;
begin
  expected := age(position % 2, position) = 0;
  release(position % 2);
  if expected then
    advance();
  else
    walk_state := LOOKING;
  endif;
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate
begin
  lane_state := DROPPING;
  lane_symbol := 0;
  lane_next := 0;
  lane_omitted := 0;
  lane_reported := false;
  resets_left := LANE_RESETS;
  open := false;
  undefine open_bank;
  undefine open_stream;
  undefine open_words;
  undefine open_closed;
  for b: bank_t do
    free[b] := true;
    undefine tracker[b];
    tracker[b].occupied := false;
    snapshot[b] := false;
    for w: word_t do
      undefine memory[b][w];
      memory[b][w].held := false;
    endfor;
  endfor;
  undefine pipe;
  pipe_count := 0;
  undefine releases;
  release_count := 0;
  online := false;
  sweep := false;
  walking := false;
  walk_symbol := SYMBOLS - 1;
  undefine position;
  undefine walk_state;
  undefine read_count;
  skips_left := LATE_SKIPS;
end;

invariant "a bank the lane owns holds no section"
  forall b: bank_t do
    free[b] -> !tracker[b].occupied
  endforall;

liveness "every walk can end"
  !walking;

liveness "the lane can always finish a section"
  !open;
