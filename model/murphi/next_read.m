-- ---------------------------------------------------------------------------
-- next_read.m: next-read pipeline, one core cycle per step
-- ---------------------------------------------------------------------------

-- Left out: the other lanes and their banks, tags, skips and resets (these
-- are in bank_messages.m), the schedule, and the byte alignment of headers.
-- A section holds at most three words and a frame at most two. A FIFO unit
-- is one bank word, and a frame header takes one unit. The eth side frees
-- at most one unit a core cycle, at any rate below that.

const
  WORDS         : 3;
  FRAME         : 2;
  SECTIONS      : 4;
  LATENCY       : 7;
  FIFO_UNITS    : 6;
  LENGTHS       : 2;

  -- design choices that the checks rely on
  BUSY_STAGE    : 2;
  LENGTH_CREDIT : true;

type
  bank_t    : 0..1;
  addr_t    : 0..WORDS - 1;
  count_t   : 0..WORDS;
  section_t : 0..SECTIONS - 1;
  frame_t   : 0..FRAME;
  units_t   : 0..FIFO_UNITS;
  lengths_t : 0..LENGTHS;
  size_t    : 1..FRAME + 1;

  beat_t : record
    valid   : boolean;
    bank    : bank_t;
    addr    : addr_t;
    last    : boolean;
    section : section_t;
  end;

  read_t : record
    valid   : boolean;
    header  : boolean;
    last    : boolean;
    size    : size_t;
    section : section_t;
    addr    : addr_t;
  end;

  tracker_t : record
    occupied : boolean;
    section  : section_t;
    written  : count_t;
    closed   : boolean;
  end;

  cell_t : record
    held    : boolean;
    unread  : boolean;
    section : section_t;
  end;

var
  -- lane core side
  lane_section  : section_t;
  lane_words    : count_t;
  free          : array [bank_t] of boolean;

  -- bw register, write stages and the busy copy beside the loop
  bw            : beat_t;
  ws1           : beat_t;
  ws2           : beat_t;
  busy_valid    : boolean;
  busy_bank     : bank_t;

  -- banks
  tracker       : array [bank_t] of tracker_t;
  memory        : array [bank_t] of array [addr_t] of cell_t;

  -- sequencer and next-read loop
  read_section  : section_t;
  read_addr     : count_t;
  frame_left    : frame_t;

  -- read data, frame builder and FIFO write register
  flight        : array [0..LATENCY - 1] of read_t;

  -- egress FIFO and frame-length queue
  fifo_units    : units_t;
  lengths       : array [0..LENGTHS - 1] of size_t;
  length_count  : lengths_t;
  eth_left      : 0..FRAME + 1;
  freed_sync    : array [0..1] of 0..1;
  popped_sync   : array [0..1] of 0..1;
  next_out      : section_t;
  next_out_addr : addr_t;

  released      : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank_of(section: section_t): bank_t;
begin
  return section % 2;
end;

function units_in_flight(): 0..2 * LATENCY;
var total: 0..2 * LATENCY;
begin
  total := 0;
  for i: 0..LATENCY - 1 do
    if flight[i].valid then
      total := total + 1;
      if flight[i].header then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function frames_in_flight(): 0..LATENCY;
var total: 0..LATENCY;
begin
  total := 0;
  for i: 0..LATENCY - 1 do
    if flight[i].valid & flight[i].header then total := total + 1; endif;
  endfor;
  return total;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  read.valid := false;
end;

-- ===========================================================================
-- One core cycle
-- ===========================================================================

ruleset offer: boolean; close: boolean; drain: boolean do
  rule "core cycle"
    (offer | !close)
  ==>
  var
    issue       : boolean;
    start       : boolean;
    release     : boolean;
    size        : size_t;
    ready       : count_t;
    busy        : boolean;
    units       : 0..2;
    seen_units  : 0..FIFO_UNITS + 2;
    seen_length : 0..LENGTHS + 2;
    arrived     : read_t;
    drained     : 0..1;
    popped      : 0..1;
    beat        : beat_t;
  begin

    -- next-read loop, all from registers of this cycle
    issue := false;
    start := false;
    release := false;
    undefine size;
    alias t: tracker[bank_of(read_section)] do
      if BUSY_STAGE = 2 then
        busy := busy_valid & busy_bank = bank_of(read_section);
      else
        busy := ws1.valid & ws1.bank = bank_of(read_section);
      endif;
      seen_units := fifo_units + freed_sync[0] + freed_sync[1];
      seen_length := length_count + popped_sync[0] + popped_sync[1];
      if t.occupied & t.section = read_section then
        if frame_left > 0 then
          units := 1;
          issue := !busy & seen_units + units_in_flight() + units <= FIFO_UNITS;
        else
          ready := t.written - read_addr;
          if ready >= FRAME | t.closed & ready > 0 then
            if ready >= FRAME then size := FRAME; else size := ready; endif;
            units := 2;
            start := !busy & seen_units + units_in_flight() + units <= FIFO_UNITS
                     & (!LENGTH_CREDIT | seen_length + frames_in_flight() < LENGTHS);
            issue := start;
          elsif t.closed & ready = 0 then
            release := true;
          endif;
        endif;
      endif;
    end;

    -- SRAM edge: the write from WS2 and the issued read
    if ws2.valid then
      if issue & ws2.bank = bank_of(read_section) then
        error "read and write on one bank at one edge";
      endif;
      alias t: tracker[ws2.bank]; c: memory[ws2.bank][ws2.addr] do
        if ws2.addr = 0 then
          if t.occupied then error "section start in an occupied bank"; endif;
          t.occupied := true;
          t.section := ws2.section;
          t.written := 0;
          t.closed := false;
        elsif !t.occupied | t.section != ws2.section | t.written != ws2.addr then
          error "section progress for a bank without that section";
        endif;
        if c.held & c.unread then error "overwrite of an unread word"; endif;
        c.held := true;
        c.unread := true;
        c.section := ws2.section;
        t.written := t.written + 1;
        t.closed := ws2.last;
      end;
    endif;

    arrived := flight[LATENCY - 1];
    for i := LATENCY - 1 to 1 by -1 do
      flight[i] := flight[i - 1];
    endfor;
    clear_read(flight[0]);
    if issue then
      alias c: memory[bank_of(read_section)][read_addr] do
        if read_addr >= tracker[bank_of(read_section)].written then
          error "read of an unwritten word";
        endif;
        if !c.held | c.section != read_section then
          error "read returns another section";
        endif;
        c.unread := false;
      end;
      flight[0].valid := true;
      flight[0].header := start;
      flight[0].section := read_section;
      flight[0].addr := read_addr;
      flight[0].last := tracker[bank_of(read_section)].closed
                        & read_addr + 1 = tracker[bank_of(read_section)].written;
      if start then
        flight[0].size := size + 1;
        frame_left := size - 1;
      else
        frame_left := frame_left - 1;
      endif;
      read_addr := read_addr + 1;
    endif;

    -- release of the bank by the sequencer
    released := release;
    if release then
      undefine tracker[bank_of(read_section)];
      tracker[bank_of(read_section)].occupied := false;
      for a: addr_t do
        undefine memory[bank_of(read_section)][a];
        memory[bank_of(read_section)][a].held := false;
      endfor;
      free[bank_of(read_section)] := true;
      read_section := (read_section + 1) % SECTIONS;
      read_addr := 0;
    endif;

    -- eth side
    drained := 0;
    popped := 0;
    if drain then
      if eth_left = 0 & length_count > 0 then
        eth_left := lengths[0];
        for i: 0..LENGTHS - 2 do
          if i + 1 < length_count then
            lengths[i] := lengths[i + 1];
          endif;
        endfor;
        length_count := length_count - 1;
        undefine lengths[length_count];
        popped := 1;
      endif;
      if eth_left > 0 & fifo_units > 0 then
        fifo_units := fifo_units - 1;
        eth_left := eth_left - 1;
        drained := 1;
      endif;
    endif;
    freed_sync[1] := freed_sync[0];
    freed_sync[0] := drained;
    popped_sync[1] := popped_sync[0];
    popped_sync[0] := popped;

    -- FIFO write register
    if arrived.valid then
      if arrived.section != next_out | arrived.addr != next_out_addr then
        error "FIFO words out of order";
      endif;
      if arrived.last then
        next_out := (next_out + 1) % SECTIONS;
        next_out_addr := 0;
      else
        next_out_addr := arrived.addr + 1;
      endif;
      if arrived.header then
        units := 2;
        if length_count = LENGTHS then error "frame-length queue overflow"; endif;
        lengths[length_count] := arrived.size;
        length_count := length_count + 1;
      else
        units := 1;
      endif;
      if fifo_units + units > FIFO_UNITS then error "egress FIFO overflow"; endif;
      fifo_units := fifo_units + units;
    endif;

    -- write stages and the busy copy
    busy_valid := ws1.valid;
    if ws1.valid then busy_bank := ws1.bank; else undefine busy_bank; endif;
    ws2 := ws1;
    ws1 := bw;

    -- lane pops its queue head into bw
    clear_beat(beat);
    if offer & (lane_words > 0 | free[bank_of(lane_section)]) then
      beat.valid := true;
      beat.bank := bank_of(lane_section);
      beat.addr := lane_words;
      beat.section := lane_section;
      beat.last := close | lane_words = WORDS - 1;
      if lane_words = 0 then
        free[bank_of(lane_section)] := false;
      endif;
      if beat.last then
        lane_section := (lane_section + 1) % SECTIONS;
        lane_words := 0;
      else
        lane_words := lane_words + 1;
      endif;
    endif;
    bw := beat;
  end;
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate
begin
  lane_section := 0;
  lane_words := 0;
  for b: bank_t do
    free[b] := true;
    undefine tracker[b];
    tracker[b].occupied := false;
    for a: addr_t do
      undefine memory[b][a];
      memory[b][a].held := false;
    endfor;
  endfor;
  clear_beat(bw);
  clear_beat(ws1);
  clear_beat(ws2);
  busy_valid := false;
  undefine busy_bank;
  read_section := 0;
  read_addr := 0;
  frame_left := 0;
  for i: 0..LATENCY - 1 do
    clear_read(flight[i]);
  endfor;
  fifo_units := 0;
  undefine lengths;
  length_count := 0;
  eth_left := 0;
  for i: 0..1 do
    freed_sync[i] := 0;
    popped_sync[i] := 0;
  endfor;
  next_out := 0;
  next_out_addr := 0;
  released := false;
end;

invariant "busy copy equals write stage 2"
  busy_valid = ws2.valid & (ws2.valid -> busy_bank = ws2.bank);

liveness "sections keep being released"
  released;
