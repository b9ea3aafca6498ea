-- A line is four lanes and a fragment header two lanes, so that a one-beat
-- fragment can complete a line and leave a tail, as 8 payload bytes after
-- a 24-byte header do against a 31-byte residue.
const
  CONNECTIONS: 3;
  LANES: 4;
  HEADER: 2;
  MESSAGE_LIMIT: 6;
  RESIDUE_ENTRIES: 2;
  ENTRIES: RESIDUE_ENTRIES + 1;
  SPILL_DEPTH: 2;
  FIFO_DEPTH: RESIDUE_ENTRIES + 2;
  PUSH_WIDTH: 2;
  WRITE_BUFFER_DEPTH: 12;
  SLACK: 3;
  MACROS: 2;
  STALE: 2 * MESSAGE_LIMIT;
  SCRIPT: 9;

  -- set to false to drop the S3 forward from the write at the read's edge
  SAME_EDGE_FORWARD: true;

type
  connection: 0..CONNECTIONS - 1;
  lane: 0..LANES - 1;
  offset: 0..MESSAGE_LIMIT;
  fragment_length: 1..2 * LANES - HEADER;
  line_number: 0..(MESSAGE_LIMIT - 1) / LANES;
  byte_value: 0..CONNECTIONS * 2 * MESSAGE_LIMIT - 1;
  context_value: 0..STALE;
  script_index: 0..SCRIPT - 1;

  beat: record
    valid: boolean;
    conn: connection;
    second: boolean;
    tail: boolean;
    length: fragment_length;
    last: boolean;
    tag: boolean;
    sent: offset;
    read: offset;
    placed: offset;
    update: offset;
  end;

  state_write: record
    valid: boolean;
    conn: connection;
    value: offset;
  end;

  partial: record
    conn: connection;
    line: line_number;
    data: array[lane] of byte_value;
  end;

  line_record: record
    conn: connection;
    tag: boolean;
    start: offset;
    finish: offset;
    last: boolean;
  end;

  walker_stage: record
    valid: boolean;
    line: line_record;
    new_slot: boolean;
    read: context_value;
  end;

  context_write: record
    valid: boolean;
    slot: connection;
    value: context_value;
  end;

  line_list: array[0..PUSH_WIDTH - 1] of line_record;

var
  -- traffic source
  position: array[connection] of script_index;
  sent: array[connection] of offset;
  sent_tag: array[connection] of boolean;
  second_pending: boolean;
  packet: beat;

  -- admission
  line_room: boolean;
  walker_room: boolean;
  grace: 0..SLACK;

  -- S1 to S5 and the state RAM
  stage: array[1..5] of beat;
  state_ram: array[connection] of offset;
  written: array[1..2] of state_write;
  fragment_offset: offset;

  -- residue cache, oldest entry first, and the spill lines waiting
  cache: array[0..ENTRIES - 1] of partial;
  cached: 0..ENTRIES;
  spill: array[0..SPILL_DEPTH - 1] of partial;
  spilled: 0..SPILL_DEPTH;

  -- line FIFO and what has left the rotator stage
  fifo: array[0..FIFO_DEPTH - 1] of line_record;
  queued: 0..FIFO_DEPTH;
  expected: array[connection] of offset;
  expected_tag: array[connection] of boolean;

  -- walker
  previous_slot: connection;
  walker: array[1..2] of walker_stage;
  live: context_write;
  context_ram: array[connection] of context_value;
  buffer: array[0..WRITE_BUFFER_DEPTH - 1] of context_write;
  buffered: 0..WRITE_BUFFER_DEPTH;
  recent: context_write;

-- Every connection sends this sequence of fragments over and over, and only
-- the choice of connection and cycle is free. It puts each residue size in
-- front of one-beat and two-beat continuations and ends messages inside a
-- line, on a line boundary and one beat after a complete line. The fixed
-- order keeps the run under five minutes. It leaves out other orders within
-- a connection, header beats without payload and second beats of four
-- lanes. The line room below admits bursts of at most four beats, so S1 to
-- S5 are never all busy and sustained traffic that fills the write buffer
-- is not reached. Errors, credits, configuration and context clears are
-- left to messages.m or not modelled, and the state row holds only the
-- message offset.
function script_length(k: script_index): fragment_length;
begin
  if k = 0 | k = 4 | k = 7 then
    return 1;
  elsif k = 1 | k = 2 | k = 5 then
    return 2;
  elsif k = 3 | k = 6 then
    return 3;
  else
    return 5;
  end;
end;

function script_last(k: script_index): boolean;
begin
  return k = 2 | k = 4 | k = 6 | k = 8;
end;

function encode(c: connection; tag: boolean; m: offset): byte_value;
begin
  if tag then
    return (2 * c + 1) * MESSAGE_LIMIT + m;
  else
    return 2 * c * MESSAGE_LIMIT + m;
  end;
end;

function context_of(tag: boolean; m: offset): context_value;
begin
  if tag then
    return MESSAGE_LIMIT + m;
  else
    return m;
  end;
end;

-- The slot of a connection is its index, so slots 0 and 2 share a macro.
function macro(s: connection): 0..MACROS - 1;
begin
  return s % MACROS;
end;

procedure clear_beat(var b: beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_walker(var w: walker_stage);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_write(var w: context_write);
begin
  undefine w;
  w.valid := false;
end;

function in_front(c: connection): boolean;
begin
  return exists k: 1..3 do stage[k].valid & stage[k].conn = c end;
end;

function beats_in_flight(): 0..5;
var count: 0..5;
begin
  count := 0;
  for k: 1..5 do
    if stage[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- line leaving the rotator stage
procedure emit(p: partial; last: boolean; message_end: offset;
               var lines: line_list; var count: 0..PUSH_WIDTH);
var
  c: connection;
  first: offset;
  finish: offset;
  seen: boolean;
begin
  c := p.conn;
  seen := false;
  for j: lane do
    if !isundefined(p.data[j]) then
      assert !seen | j = finish - LANES * p.line "line with a gap";
      if !seen then
        first := LANES * p.line + j;
        seen := true;
      end;
      finish := LANES * p.line + j + 1;
      assert p.data[j] = encode(c, expected_tag[c], LANES * p.line + j) "byte in the wrong lane or line";
    end;
  end;
  assert seen "empty line";
  assert first = expected[c] "line out of order";
  if last then
    assert finish = message_end "message tail missing";
  end;

  assert count < PUSH_WIDTH "more than two lines from one beat";
  lines[count].conn := c;
  lines[count].tag := expected_tag[c];
  lines[count].start := first;
  lines[count].finish := finish;
  lines[count].last := last;
  count := count + 1;

  if last then
    expected[c] := 0;
    expected_tag[c] := !expected_tag[c];
  else
    expected[c] := finish;
  end;
end;

procedure drop_cache_entry(i: 0..ENTRIES - 1);
begin
  for k: 0..ENTRIES - 2 do
    if k >= i then
      cache[k] := cache[k + 1];
    end;
  end;
  undefine cache[ENTRIES - 1];
  cached := cached - 1;
end;

procedure drop_spill_line(i: 0..SPILL_DEPTH - 1);
begin
  for k: 0..SPILL_DEPTH - 2 do
    if k >= i then
      spill[k] := spill[k + 1];
    end;
  end;
  undefine spill[SPILL_DEPTH - 1];
  spilled := spilled - 1;
end;

function has_lanes(p: partial): boolean;
begin
  return exists j: lane do !isundefined(p.data[j]) end;
end;

-- rotator A, residue cache and spill
procedure rotate(b: beat; var lines: line_list; var count: 0..PUSH_WIDTH; var victim_taken: boolean);
var
  work: partial;
  from_cache: boolean;
  from_spill: boolean;
  index: 0..ENTRIES;
  first: 0..2 * LANES;
  payload: 0..2 * LANES;
  m: offset;
  n: line_number;
  victim: 0..ENTRIES;
begin
  -- open line of the connection, in the cache or waiting to spill
  from_cache := false;
  from_spill := false;
  undefine work;
  work.conn := b.conn;
  for i: 0..ENTRIES - 1 do
    if i < cached & cache[i].conn = b.conn then
      assert !from_cache "two cache entries of one connection";
      from_cache := true;
      index := i;
    end;
  end;
  for i: 0..SPILL_DEPTH - 1 do
    if i < spilled & spill[i].conn = b.conn then
      assert !from_cache & !from_spill "two open lines of one connection";
      from_spill := true;
      index := i;
    end;
  end;
  if from_cache then
    work := cache[index];
    drop_cache_entry(index);
  elsif from_spill then
    work := spill[index];
    cover "continuation merges into a waiting spill line" true;
  end;

  -- payload bytes of this beat in message order
  if b.second then
    first := LANES - HEADER;
    payload := b.length - first;
  else
    first := 0;
    if b.length < LANES - HEADER then
      payload := b.length;
    else
      payload := LANES - HEADER;
    end;
  end;
  for i: 0..2 * LANES - 1 do
    if i >= first & i < first + payload then
      m := b.placed + i;
      n := m / LANES;
      if has_lanes(work) & work.line != n then
        emit(work, false, 0, lines, count);
        undefine work.data;
      end;
      work.line := n;
      assert isundefined(work.data[m % LANES]) "lane written twice";
      work.data[m % LANES] := encode(b.conn, b.tag, b.sent + i);
    end;
  end;

  -- whole line or message tail leaves, the rest stays open
  if !isundefined(work.data[LANES - 1]) | (b.tail & b.last) then
    emit(work, b.tail & b.last, b.sent + b.length, lines, count);
    undefine work.data;
  end;

  if from_spill then
    if has_lanes(work) then
      spill[index] := work;
    else
      drop_spill_line(index);
    end;
  elsif has_lanes(work) then
    cache[cached] := work;
    cached := cached + 1;
  end;

  -- keep one entry free
  if cached = ENTRIES then
    victim := ENTRIES;
    for i: 0..ENTRIES - 1 do
      if victim = ENTRIES & !in_front(cache[i].conn) then
        victim := i;
      end;
    end;
    if victim = ENTRIES then
      cover "every entry belongs to a connection in S1 to S3" true;
      victim := 0;
    end;
    assert spilled < SPILL_DEPTH "spill line lost";
    spill[spilled] := cache[victim];
    spilled := spilled + 1;
    drop_cache_entry(victim);
    victim_taken := true;
    cover "spill" true;
  end;
end;

-- S3 forwarding
function forwarded(b: beat): offset;
begin
  if stage[4].valid & !stage[4].second & stage[4].conn = b.conn then
    return stage[4].update;
  elsif written[1].valid & written[1].conn = b.conn then
    return written[1].value;
  elsif SAME_EDGE_FORWARD & written[2].valid & written[2].conn = b.conn then
    cover "forward from the write at the read's edge" true;
    return written[2].value;
  else
    return b.read;
  end;
end;

-- context forwarding at the walker's update stage
function context_for(w: walker_stage): context_value;
var
  value: context_value;
  found: boolean;
begin
  found := false;
  for i: 0..WRITE_BUFFER_DEPTH - 1 do
    if i < buffered & buffer[i].slot = w.line.conn then
      value := buffer[i].value;
      found := true;
    end;
  end;
  if found then
    cover "context from the write buffer" true;
    return value;
  elsif recent.valid & recent.slot = w.line.conn then
    cover "context from a write after the read" true;
    return recent.value;
  else
    return w.read;
  end;
end;

startstate
begin
  for c: connection do
    position[c] := 0;
    sent[c] := 0;
    sent_tag[c] := false;
    state_ram[c] := 0;
    expected[c] := 0;
    expected_tag[c] := false;
    context_ram[c] := 0;
  end;
  second_pending := false;
  clear_beat(packet);
  line_room := true;
  walker_room := true;
  grace := SLACK;
  for k: 1..5 do
    clear_beat(stage[k]);
  end;
  for k: 1..2 do
    undefine written[k];
    written[k].valid := false;
  end;
  undefine fragment_offset;
  undefine cache;
  cached := 0;
  undefine spill;
  spilled := 0;
  undefine fifo;
  queued := 0;
  undefine previous_slot;
  for k: 1..2 do
    clear_walker(walker[k]);
  end;
  clear_write(live);
  undefine buffer;
  buffered := 0;
  clear_write(recent);
end;

-- one clock cycle with the next beat offered to S1
procedure cycle(incoming: beat);
var
  w: walker_stage;
  slot: connection;
  value: context_value;
  writeback: context_write;
  head: line_record;
  popped: boolean;
  new_slot: boolean;
  drain: 0..WRITE_BUFFER_DEPTH;
  lines: line_list;
  count: 0..PUSH_WIDTH;
  b: beat;
  read: offset;
  victim_taken: boolean;
begin
  -- walker update stage
  w := walker[2];
  clear_write(writeback);
  if w.valid then
    slot := w.line.conn;
    if w.new_slot then
      value := context_for(w);
      writeback := live;
    else
      assert live.valid & live.slot = slot "live context of another slot";
      value := live.value;
    end;
    assert value = context_of(w.line.tag, w.line.start) "stale context";
    live.valid := true;
    live.slot := slot;
    if w.line.last then
      live.value := context_of(!w.line.tag, 0);
    else
      live.value := context_of(w.line.tag, w.line.finish);
    end;
  end;

  -- line leaves the FIFO and reads its context if the slot changes
  popped := queued > 0;
  new_slot := false;
  if popped then
    head := fifo[0];
    new_slot := isundefined(previous_slot);
    if !new_slot then
      new_slot := previous_slot != head.conn;
    end;
  end;

  -- write buffer drains where no read wins the macro
  drain := WRITE_BUFFER_DEPTH;
  for i: 0..WRITE_BUFFER_DEPTH - 1 do
    if drain = WRITE_BUFFER_DEPTH & i < buffered then
      if !new_slot | macro(buffer[i].slot) != macro(head.conn) then
        drain := i;
      end;
    end;
  end;
  clear_write(recent);
  if drain < WRITE_BUFFER_DEPTH then
    context_ram[buffer[drain].slot] := buffer[drain].value;
    recent := buffer[drain];
    for k: 0..WRITE_BUFFER_DEPTH - 2 do
      if k >= drain then
        buffer[k] := buffer[k + 1];
      end;
    end;
    undefine buffer[WRITE_BUFFER_DEPTH - 1];
    buffered := buffered - 1;
  elsif buffered > 0 then
    cover "read wins over a write-back" true;
  end;
  if writeback.valid then
    assert buffered < WRITE_BUFFER_DEPTH "context write-back lost";
    buffer[buffered] := writeback;
    buffered := buffered + 1;
  end;

  -- The RAM row of the live slot is never current, so it holds no value
  -- that a missing forward could pass off as one.
  if live.valid then
    context_ram[live.slot] := STALE;
  end;

  walker[2] := walker[1];
  clear_walker(walker[1]);
  if popped then
    walker[1].valid := true;
    walker[1].line := head;
    walker[1].new_slot := new_slot;
    if new_slot then
      walker[1].read := context_ram[head.conn];
    end;
    previous_slot := head.conn;
  end;

  -- rotator stage and FIFO push
  count := 0;
  undefine lines;
  victim_taken := false;
  if stage[5].valid then
    rotate(stage[5], lines, count, victim_taken);
  end;
  if popped then
    for k: 0..FIFO_DEPTH - 2 do
      fifo[k] := fifo[k + 1];
    end;
    undefine fifo[FIFO_DEPTH - 1];
    queued := queued - 1;
  end;
  for i: 0..PUSH_WIDTH - 1 do
    if i < count then
      assert queued < FIFO_DEPTH "line FIFO overflow";
      fifo[queued] := lines[i];
      queued := queued + 1;
    end;
  end;
  -- a line spilled in this cycle leaves from the next one
  while count < PUSH_WIDTH & (spilled > 1 | (spilled = 1 & !victim_taken)) do
    assert queued < FIFO_DEPTH "line FIFO overflow";
    emit(spill[0], false, 0, lines, count);
    fifo[queued] := lines[count - 1];
    queued := queued + 1;
    drop_spill_line(0);
  end;

  -- S3 update
  b := stage[3];
  if b.valid then
    if b.second then
      b.placed := fragment_offset;
    else
      b.placed := forwarded(b);
      assert b.placed = b.sent "fragment placed at a stale message offset";
      if b.last then
        b.update := 0;
      else
        b.update := b.placed + b.length;
      end;
    end;
    if b.tail then
      undefine fragment_offset;
    else
      fragment_offset := b.placed;
    end;
  end;

  -- state RAM edge: the read sees the row before the S4 write
  if stage[1].valid & !stage[1].second then
    read := state_ram[stage[1].conn];
  end;
  written[2] := written[1];
  undefine written[1];
  written[1].valid := false;
  if stage[4].valid & !stage[4].second then
    state_ram[stage[4].conn] := stage[4].update;
    written[1].valid := true;
    written[1].conn := stage[4].conn;
    written[1].value := stage[4].update;
  end;

  -- advance S1 to S5
  stage[5] := stage[4];
  stage[4] := b;
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[2].valid & !stage[2].second then
    stage[2].read := read;
  end;
  stage[1] := incoming;

  -- Admission for the next cycle. Each room counts the worst case of what
  -- can still arrive, including the beats that enter S1 after the room
  -- falls. A beat can push two lines but nets at most one in the FIFO, and
  -- every line can cost one context write-back.
  if line_room & walker_room then
    grace := SLACK;
  elsif incoming.valid then
    grace := grace - 1;
  end;
  line_room := queued + spilled + beats_in_flight() + SLACK + 1 <= FIFO_DEPTH;
  walker_room := buffered + 2 + queued + spilled + 2 * (beats_in_flight() + SLACK) <= WRITE_BUFFER_DEPTH;
end;

function admitted(): boolean;
begin
  return (line_room & walker_room) | grace > 0;
end;

-- idle cycle
rule "idle"
  true
==>
var b: beat;
begin
  clear_beat(b);
  cycle(b);
end;

-- first beat of the connection's next fragment
ruleset c: connection do
  rule "first beat"
    admitted() & !second_pending
  ==>
  var b: beat;
  begin
    clear_beat(b);
    b.valid := true;
    b.conn := c;
    b.second := false;
    b.length := script_length(position[c]);
    b.last := script_last(position[c]);
    b.tail := b.length <= LANES - HEADER;
    b.tag := sent_tag[c];
    b.sent := sent[c];
    assert b.sent + b.length <= MESSAGE_LIMIT "script message too long";
    if b.last then
      sent[c] := 0;
      sent_tag[c] := !sent_tag[c];
    else
      sent[c] := sent[c] + b.length;
    end;
    position[c] := (position[c] + 1) % SCRIPT;
    if !b.tail then
      second_pending := true;
      packet := b;
    end;
    cycle(b);
  end;
end;

rule "second beat"
  admitted() & second_pending
==>
var b: beat;
begin
  b := packet;
  b.second := true;
  b.tail := true;
  second_pending := false;
  clear_beat(packet);
  cycle(b);
end;
