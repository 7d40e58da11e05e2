-- Adhafera-VMU memory link

const
  PORTS: 2;
  WORDS: 2;
  DESTS: 2;
  CHANNELS: 2;
  GROUPS: 3;
  PROGRAM: 4;
  CREDITS: 2;
  BUFFER: 2;
  BANK_DEPTH: 2;
  MAXVALUE: 4;

  -- Seeded faults, all false in the checked model
  BUG_CHANNEL_CREDITS: false;
  BUG_CREDIT_ON_ARRIVAL: false;

type
  port_t: 0..PORTS - 1;
  word_t: 0..WORDS - 1;
  dest_t: 0..DESTS - 1;
  channel_t: 0..CHANNELS - 1;
  group_t: 0..GROUPS - 1;
  slot_t: 0..GROUPS * DESTS - 1;
  count_t: 0..PROGRAM;
  value_t: 0..MAXVALUE;
  credit_t: 0..CREDITS;
  buffer_t: 0..BUFFER;
  choice_t: 0..4;

  -- Where a load element is
  slot_state_t: enum { idle, queued, requested, flying, buffered, arrived };

  request_t: record
    store: boolean;
    slot: slot_t;
    value: value_t;
  end;

  queue_t: record
    count: 0..CREDITS;
    item: array [0..CREDITS - 1] of request_t;
  end;

  bank_queue_t: record
    count: 0..BANK_DEPTH;
    item: array [0..BANK_DEPTH - 1] of request_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    word: word_t;
    expect: value_t;
    data: value_t;
    channel: channel_t;
  end;

  group_record_t: record
    valid: boolean;
    lanes: 1..DESTS;
    drained: 0..DESTS;
  end;

var
  generated: count_t;
  store_count: value_t;
  program_memory: array [word_t] of value_t;

  bank: array [port_t] of bank_queue_t;
  request_credit: array [port_t] of credit_t;
  request_return: array [port_t] of credit_t;
  port: array [port_t] of queue_t;

  memory: array [word_t] of value_t;
  response_credit: array [dest_t] of 0..BUFFER;
  response_return: array [dest_t] of buffer_t;

  buffer_count: array [dest_t] of buffer_t;
  slot: array [slot_t] of slot_record_t;
  group: array [group_t] of group_record_t;
  alloc_group: group_t;
  drain_group: group_t;

function dest_of(s: slot_t): dest_t;
begin
  return s % DESTS;
end;

function group_of(s: slot_t): group_t;
begin
  return s / DESTS;
end;

-- Distance of a slot from the drain head, in slots
function distance(s: slot_t): 0..GROUPS * DESTS - 1;
begin
  return (s + GROUPS * DESTS - drain_group * DESTS) % (GROUPS * DESTS);
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := idle;
  undefine slot[s].word;
  undefine slot[s].expect;
  undefine slot[s].data;
  undefine slot[s].channel;
end;

procedure reset_all();
begin
  generated := 0;
  store_count := 0;
  for w: word_t do
    program_memory[w] := 0;
    memory[w] := 0;
  end;
  for p: port_t do
    bank[p].count := 0;
    undefine bank[p].item;
    request_credit[p] := CREDITS;
    request_return[p] := 0;
    port[p].count := 0;
    undefine port[p].item;
  end;
  for d: dest_t do
    response_credit[d] := BUFFER;
    response_return[d] := 0;
    buffer_count[d] := 0;
  end;
  for s: slot_t do clear_slot(s); end;
  for g: group_t do
    group[g].valid := false;
    undefine group[g].lanes;
    undefine group[g].drained;
  end;
  alloc_group := 0;
  drain_group := 0;
end;

procedure push_bank(p: port_t; r: request_t);
begin
  bank[p].item[bank[p].count] := r;
  bank[p].count := bank[p].count + 1;
end;

function done(): boolean;
begin
  return generated = PROGRAM
    & forall p: port_t do bank[p].count = 0 & port[p].count = 0
                          & request_return[p] = 0 end
    & forall d: dest_t do response_return[d] = 0 end
    & forall g: group_t do !group[g].valid end;
end;

startstate "reset"
begin
  reset_all();
end;

-- Generate one instruction: a store to a word, a load of one word, or a
-- load of both words (vl 2). Word w travels on port w.
ruleset choice: choice_t do
  rule "generate"
    generated < PROGRAM
    & (choice <= 1 -> bank[choice].count < BANK_DEPTH)
    & (choice >= 2 -> !group[alloc_group].valid)
    & (choice = 2 | choice = 3 -> bank[choice - 2].count < BANK_DEPTH)
    & (choice = 4 -> forall p: port_t do bank[p].count < BANK_DEPTH end)
  ==>
  var r: request_t; s: slot_t; w: word_t;
  begin
    if choice <= 1 then
      store_count := store_count + 1;
      program_memory[choice] := store_count;
      r.store := true;
      r.value := store_count;
      undefine r.slot;
      push_bank(choice, r);
    else
      group[alloc_group].valid := true;
      group[alloc_group].drained := 0;
      if choice = 4 then
        group[alloc_group].lanes := 2;
      else
        group[alloc_group].lanes := 1;
      end;
      for lane: dest_t do
        if lane < group[alloc_group].lanes then
          s := alloc_group * DESTS + lane;
          if choice = 4 then w := lane; else w := choice - 2; end;
          assert slot[s].state = idle "slot given to two loads";
          slot[s].state := queued;
          slot[s].word := w;
          slot[s].expect := program_memory[w];
          r.store := false;
          r.slot := s;
          undefine r.value;
          push_bank(w, r);
        end;
      end;
      alloc_group := (alloc_group + 1) % GROUPS;
    end;
    generated := generated + 1;
  end;
end;

-- Unit sends the head of a bank queue on its port
ruleset p: port_t do
  rule "send request"
    bank[p].count > 0 & request_credit[p] > 0
  ==>
  var r: request_t;
  begin
    r := bank[p].item[0];
    for i: 0..BANK_DEPTH - 1 do
      if i + 1 < bank[p].count then bank[p].item[i] := bank[p].item[i + 1]; end;
    end;
    undefine bank[p].item[bank[p].count - 1];
    bank[p].count := bank[p].count - 1;
    request_credit[p] := request_credit[p] - 1;
    assert port[p].count < CREDITS "request overflows the memory's port buffer";
    port[p].item[port[p].count] := r;
    port[p].count := port[p].count + 1;
    if !r.store then
      assert slot[r.slot].state = queued "request for a slot in the wrong state";
      slot[r.slot].state := requested;
    end;
  end;
end;

-- Memory executes the oldest request of a port. A load needs a response
-- credit of its destination and goes out on any channel.
ruleset p: port_t; c: channel_t do
  rule "memory executes"
    port[p].count > 0
    & (port[p].item[0].store -> c = 0)
    & (!port[p].item[0].store ->
         (BUG_CHANNEL_CREDITS -> response_credit[c] > 0)
         & (!BUG_CHANNEL_CREDITS -> response_credit[dest_of(port[p].item[0].slot)] > 0))
  ==>
  var r: request_t;
  begin
    r := port[p].item[0];
    for i: 0..CREDITS - 1 do
      if i + 1 < port[p].count then port[p].item[i] := port[p].item[i + 1]; end;
    end;
    undefine port[p].item[port[p].count - 1];
    port[p].count := port[p].count - 1;
    if r.store then
      memory[p] := r.value;
    else
      if BUG_CHANNEL_CREDITS then
        response_credit[c] := response_credit[c] - 1;
      else
        response_credit[dest_of(r.slot)] := response_credit[dest_of(r.slot)] - 1;
      end;
      assert slot[r.slot].state = requested "response for a slot in the wrong state";
      slot[r.slot].state := flying;
      slot[r.slot].data := memory[p];
      slot[r.slot].channel := c;
    end;
    request_return[p] := request_return[p] + 1;
  end;
end;

-- Request credit reaches the unit
ruleset p: port_t do
  rule "request credit returns"
    request_return[p] > 0
  ==>
  begin
    request_return[p] := request_return[p] - 1;
    assert request_credit[p] < CREDITS "request credit above its start";
    request_credit[p] := request_credit[p] + 1;
  end;
end;

-- Response reaches its destination's write buffer
ruleset s: slot_t do
  rule "response arrives"
    slot[s].state = flying
  ==>
  var d: dest_t;
  begin
    d := dest_of(s);
    assert buffer_count[d] < BUFFER "write buffer overflow";
    buffer_count[d] := buffer_count[d] + 1;
    slot[s].state := buffered;
    if !BUG_CHANNEL_CREDITS then undefine slot[s].channel; end;
    if BUG_CREDIT_ON_ARRIVAL then
      response_return[d] := response_return[d] + 1;
    end;
  end;
end;

-- Write buffer writes the element nearest the drain head
ruleset d: dest_t do
  rule "buffer writes"
    buffer_count[d] > 0
  ==>
  var best: slot_t; found: boolean;
  begin
    found := false;
    for s: slot_t do
      if dest_of(s) = d & slot[s].state = buffered then
        if !found then
          best := s;
          found := true;
        elsif distance(s) < distance(best) then
          best := s;
        end;
      end;
    end;
    assert found "write buffer count without an entry";
    slot[best].state := arrived;
    buffer_count[d] := buffer_count[d] - 1;
    if BUG_CHANNEL_CREDITS then
      response_return[slot[best].channel] := response_return[slot[best].channel] + 1;
      undefine slot[best].channel;
    elsif !BUG_CREDIT_ON_ARRIVAL then
      response_return[d] := response_return[d] + 1;
    end;
  end;
end;

-- Response credit reaches the memory
ruleset d: dest_t do
  rule "response credit returns"
    response_return[d] > 0
  ==>
  begin
    response_return[d] := response_return[d] - 1;
    assert response_credit[d] < BUFFER "response credit above its start";
    response_credit[d] := response_credit[d] + 1;
  end;
end;

-- Drain the oldest element
rule "drain"
  group[drain_group].valid
  & slot[drain_group * DESTS + group[drain_group].drained].state = arrived
==>
var s: slot_t;
begin
  s := drain_group * DESTS + group[drain_group].drained;
  assert slot[s].data = slot[s].expect "load returned the wrong data";
  clear_slot(s);
  group[drain_group].drained := group[drain_group].drained + 1;
  if group[drain_group].drained = group[drain_group].lanes then
    group[drain_group].valid := false;
    undefine group[drain_group].lanes;
    undefine group[drain_group].drained;
    drain_group := (drain_group + 1) % GROUPS;
  end;
end;

rule "program complete"
  done()
==>
begin
  for p: port_t do
    assert request_credit[p] = CREDITS "request credit lost";
    assert memory[p] = program_memory[p] "memory does not hold the youngest store";
  end;
  for d: dest_t do
    assert response_credit[d] = BUFFER & buffer_count[d] = 0 "response credit lost";
  end;
  reset_all();
end;

invariant "request credits add up"
  forall p: port_t do
    request_credit[p] + port[p].count + request_return[p] = CREDITS
  end;
