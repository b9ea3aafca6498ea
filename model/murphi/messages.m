-- CREDIT_LIMIT stands for the 8-bit credit count and MESSAGE_LIMIT for the
-- 1 MiB message bound, so every check has values on both sides of its limit.
const
  CONNECTIONS: 2;
  SLOTS: 2;
  CREDIT_LIMIT: 2;
  MESSAGE_LIMIT: 2;
  QUEUE_DEPTH: 2;
  PENDING_LIMIT: 3;

  -- set to false to let ENABLE run with credit returns still queued
  RETURN_DRAIN: true;

type
  connection: 0..CONNECTIONS - 1;
  slot_index: 0..SLOTS - 1;
  credit: 0..CREDIT_LIMIT;
  grant: 0..CREDIT_LIMIT + QUEUE_DEPTH;
  length: 0..MESSAGE_LIMIT;
  opcode: enum { ENABLE, DISABLE };
  error_code: enum { NO_CREDIT, BAD_OFFSET, BAD_REMAINING, BAD_LENGTH, TOO_LONG };

  connection_row: record
    enabled: boolean;
    marked: boolean;
    slot: slot_index;
    credits: credit;
    in_message: boolean;
    remaining: length;
    offset: length;
    code: error_code;
  end;

  peer_state: record
    credits: grant;
    in_flight: grant;
    window: credit;
    in_message: boolean;
    remaining: length;
    offset: length;
    tag: boolean;
  end;

  host_state: record
    in_message: boolean;
    offset: length;
    tag: boolean;
  end;

  credit_return: record
    connection: connection;
    slot: slot_index;
  end;

  configuration_command: record
    op: opcode;
    connection: connection;
    slot: slot_index;
    credits: credit;
  end;

var
  table: array[connection] of connection_row;
  pending: array[slot_index] of 0..PENDING_LIMIT;
  queue: array[0..QUEUE_DEPTH - 1] of credit_return;
  queued: 0..QUEUE_DEPTH;
  peer: array[connection] of peer_state;
  host: array[connection] of host_state;
  command_waiting: boolean;
  command: configuration_command;

-- host side of the line stream
procedure abort_message(c: connection);
begin
  host[c].in_message := false;
  undefine host[c].offset;
  undefine host[c].tag;
end;

procedure deliver(c: connection; tag: boolean; sent_offset: length; placed_offset: length);
begin
  assert !table[c].marked "marked connection delivers";
  assert sent_offset = placed_offset "byte placed at the wrong message offset";
  if placed_offset = 0 then
    assert !host[c].in_message "message starts inside another";
    host[c].in_message := true;
    host[c].tag := tag;
    host[c].offset := 0;
  else
    assert host[c].in_message & host[c].tag = tag "byte of another message";
  end;
  assert host[c].offset = placed_offset "byte out of order or repeated";
  host[c].offset := placed_offset + 1;
end;

procedure finish_message(c: connection; message_length: length);
begin
  assert host[c].in_message & host[c].offset = message_length "message delivered incomplete";
  abort_message(c);
end;

-- error mark
procedure mark(c: connection; code: error_code);
begin
  table[c].marked := true;
  table[c].in_message := false;
  undefine table[c].remaining;
  undefine table[c].offset;
  table[c].code := code;
  cover "marked NO_CREDIT" code = NO_CREDIT;
  cover "marked BAD_OFFSET" code = BAD_OFFSET;
  cover "marked BAD_REMAINING" code = BAD_REMAINING;
  cover "marked BAD_LENGTH" code = BAD_LENGTH;
  cover "marked TOO_LONG" code = TOO_LONG;
  abort_message(c);
end;

procedure reset_peer(c: connection);
begin
  undefine peer[c];
  undefine host[c];
  host[c].in_message := false;
end;

function queued_for(c: connection): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queued & queue[i].connection = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_taken(c: connection; s: slot_index): boolean;
begin
  return exists other: connection do
    other != c & table[other].enabled & table[other].slot = s
  end;
end;

function live(c: connection): boolean;
begin
  return table[c].enabled & !table[c].marked;
end;

startstate
begin
  for c: connection do
    undefine table[c];
    table[c].enabled := false;
    table[c].marked := false;
    table[c].in_message := false;
    reset_peer(c);
  end;
  for s: slot_index do
    pending[s] := 0;
  end;
  undefine queue;
  queued := 0;
  command_waiting := false;
  undefine command;
end;

-- Fragments of a live connection. A fragment of a disabled or marked
-- connection is dropped and changes no state here, so it is left out. A
-- peer overruns its credits only with no grant on the way, because a
-- fragment sent just ahead of its grant cannot be told apart at the block.
ruleset c: connection; data_length: length; remaining_length: length;
        offset_good: boolean; received: 0..MESSAGE_LIMIT + 1 do
  rule "fragment"
    live(c) & !command_waiting & queued < QUEUE_DEPTH
    & (data_length != 0 | received = 0)
    & received <= data_length + 1
    & (peer[c].credits > 0 | peer[c].in_flight = 0)
  ==>
  var
    header_good: boolean;
    good: boolean;
    available: 0..CREDIT_LIMIT + PENDING_LIMIT;
    count: length;
    s: slot_index;
  begin
    -- what a well-behaved peer sends
    header_good := peer[c].credits > 0;
    if data_length != 0 then
      header_good := header_good & offset_good;
      if peer[c].in_message then
        header_good := header_good & data_length <= peer[c].remaining
                       & remaining_length = peer[c].remaining - data_length;
      else
        header_good := header_good & data_length + remaining_length <= MESSAGE_LIMIT;
      end;
    end;
    good := header_good & received = data_length;

    -- credit check with the returns taken at the header
    s := table[c].slot;
    cover "returns taken at a header" pending[s] > 0;
    available := table[c].credits + pending[s];
    if available > CREDIT_LIMIT then
      error "credit count above its limit";
    end;
    pending[s] := 0;
    table[c].credits := available;

    -- header checks in their order
    if available = 0 then
      mark(c, NO_CREDIT);
    elsif data_length != 0 & !offset_good then
      mark(c, BAD_OFFSET);
    elsif data_length != 0 & table[c].in_message
          & (data_length > table[c].remaining
             | remaining_length != table[c].remaining - data_length) then
      mark(c, BAD_REMAINING);
    elsif data_length != 0 & !table[c].in_message
          & data_length + remaining_length > MESSAGE_LIMIT then
      mark(c, TOO_LONG);
    else
      assert header_good "malformed header accepted";
      table[c].credits := table[c].credits - 1;
      queue[queued].connection := c;
      queue[queued].slot := s;
      queued := queued + 1;
      peer[c].credits := peer[c].credits - 1;

      if data_length != 0 then
        if !table[c].in_message then
          table[c].in_message := true;
          table[c].offset := 0;
          table[c].remaining := data_length + remaining_length;
        end;
        if !peer[c].in_message then
          peer[c].in_message := true;
          peer[c].offset := 0;
          peer[c].remaining := data_length + remaining_length;
          peer[c].tag := !peer[c].tag;
        end;

        -- payload up to the last beat
        if received < data_length then
          count := received;
        else
          count := data_length;
        end;
        for i: 0..MESSAGE_LIMIT - 1 do
          if i < count then
            deliver(c, peer[c].tag, peer[c].offset + i, table[c].offset + i);
          end;
        end;

        if received != data_length then
          mark(c, BAD_LENGTH);
        else
          table[c].offset := table[c].offset + data_length;
          table[c].remaining := remaining_length;
          peer[c].offset := peer[c].offset + data_length;
          peer[c].remaining := remaining_length;
          if remaining_length = 0 then
            cover "message of two fragments" table[c].offset = MESSAGE_LIMIT & data_length < MESSAGE_LIMIT;
            finish_message(c, table[c].offset);
            table[c].in_message := false;
            undefine table[c].offset;
            undefine table[c].remaining;
            peer[c].in_message := false;
            undefine peer[c].offset;
            undefine peer[c].remaining;
          end;
        end;
      end;
    end;

    if good then
      assert !table[c].marked "well-formed fragment marked in error";
    else
      assert table[c].marked "malformed fragment accepted";
    end;
  end;
end;

-- transmit side
rule "credit return transferred"
  queued > 0
==>
var head: credit_return;
begin
  head := queue[0];
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;

  assert pending[head.slot] < PENDING_LIMIT "pending return count saturated";
  pending[head.slot] := pending[head.slot] + 1;
  if table[head.connection].enabled then
    peer[head.connection].in_flight := peer[head.connection].in_flight + 1;
  end;
end;

-- A grant reaches the peer only after its return was transferred, which
-- stands for the 8 cycles before a returned credit must be usable.
ruleset c: connection do
  rule "grant reaches peer"
    table[c].enabled & peer[c].in_flight > 0
  ==>
  begin
    peer[c].in_flight := peer[c].in_flight - 1;
    peer[c].credits := peer[c].credits + 1;
  end;
end;

-- configuration packets
ruleset c: connection; s: slot_index; n: credit do
  rule "enable packet"
    !command_waiting & !slot_taken(c, s)
  ==>
  begin
    command_waiting := true;
    command.op := ENABLE;
    command.connection := c;
    command.slot := s;
    command.credits := n;
  end;
end;

ruleset c: connection do
  rule "disable packet"
    !command_waiting
  ==>
  begin
    command_waiting := true;
    command.op := DISABLE;
    command.connection := c;
    undefine command.slot;
    undefine command.credits;
  end;
end;

-- ENABLE waits until every queued credit return has been transferred. A
-- waiting command holds rx, so no return can join the queue meanwhile.
rule "configuration executes"
  command_waiting & (command.op = DISABLE | !RETURN_DRAIN | queued = 0)
==>
var c: connection;
begin
  c := command.connection;
  if table[c].enabled & table[c].in_message then
    cover "re-enable inside a message" command.op = ENABLE;
    abort_message(c);
  end;
  undefine table[c];
  table[c].enabled := false;
  table[c].marked := false;
  table[c].in_message := false;
  reset_peer(c);

  if command.op = ENABLE then
    table[c].enabled := true;
    table[c].slot := command.slot;
    table[c].credits := command.credits;
    pending[command.slot] := 0;
    peer[c].credits := command.credits;
    peer[c].in_flight := 0;
    peer[c].window := command.credits;
    peer[c].in_message := false;
    peer[c].tag := false;
  end;

  command_waiting := false;
  undefine command;
end;

-- credit accounting
invariant "credits never above the peer's grant"
  forall c: connection do
    live(c) -> table[c].credits + pending[table[c].slot] <= peer[c].credits + peer[c].in_flight
  end;

invariant "credits never below the peer's grant"
  forall c: connection do
    live(c) -> table[c].credits + pending[table[c].slot] >= peer[c].credits + peer[c].in_flight
  end;

invariant "peer's grant within its window"
  forall c: connection do
    live(c) -> peer[c].credits + peer[c].in_flight + queued_for(c) <= peer[c].window
  end;

cover "enable waits for queued returns"
  command_waiting & command.op = ENABLE & queued > 0;

-- progress
liveness "credit loop drains"
  queued = 0 & !command_waiting
  & forall c: connection do table[c].enabled -> peer[c].in_flight = 0 end;

liveness "peer can send"
  forall c: connection do
    live(c) & peer[c].window > 0 -> peer[c].credits > 0 & queued < QUEUE_DEPTH & !command_waiting
  end;
