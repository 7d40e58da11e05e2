-- Adhafera-VMU configuration commit and fetch

const
  PORTS: 2;
  WORDS: 2;
  PROGRAM: 3;
  MEMORY_DEPTH: 2;
  BANK_DEPTH: 2;
  RESET_CREDITS: 2;
  RESET_HASH: 0;

  -- Seeded faults, all false in the checked model
  BUG_FETCH_BUSY: false;
  BUG_STALE_ACK: false;
  BUG_COMMIT_IN_FETCH: false;

type
  port_t: 0..PORTS - 1;
  word_t: 0..WORDS - 1;
  hash_t: 0..1;
  credits_t: 1..MEMORY_DEPTH;
  credit_t: 0..MEMORY_DEPTH;
  count_t: 0..PROGRAM;
  value_t: 0..PROGRAM;

  -- Core side of the fetch
  fetch_t: enum { running, holding, requesting, releasing };

  element_t: record
    store: boolean;
    word: word_t;
    value: value_t;
    seq: value_t;
  end;

  bank_queue_t: record
    count: 0..BANK_DEPTH;
    item: array [0..BANK_DEPTH - 1] of element_t;
  end;

  port_queue_t: record
    count: 0..MEMORY_DEPTH;
    item: array [0..MEMORY_DEPTH - 1] of element_t;
  end;

var
  -- Ring domain
  ring_credits: credits_t;
  ring_hash: hash_t;
  ring_in_reset: boolean;
  ring_dirty: boolean;
  commit_sent: boolean;
  acknowledge: boolean;
  answer_credits: credits_t;
  answer_hash: hash_t;

  -- Core domain
  core_credits: credits_t;
  core_hash: hash_t;
  fetch: fetch_t;
  refetch: boolean;
  request: boolean;
  credit: array [port_t] of credit_t;
  bank: array [port_t] of bank_queue_t;
  generated: count_t;
  store_count: value_t;
  store_sent: value_t;
  program_memory: array [word_t] of value_t;

  -- Memory
  port: array [port_t] of port_queue_t;
  credit_return: array [port_t] of credit_t;
  memory: array [word_t] of value_t;

function port_of(w: word_t): port_t;
begin
  return (w + core_hash) % PORTS;
end;

function idle(): boolean;
begin
  return forall k: port_t do
    bank[k].count = 0 & credit[k] = core_credits
  end;
end;

function traffic_done(): boolean;
begin
  return generated = PROGRAM
    & forall k: port_t do
        bank[k].count = 0 & port[k].count = 0 & credit_return[k] = 0
      end;
end;

procedure restart_traffic();
begin
  generated := 0;
  store_count := 0;
  store_sent := 0;
  for w: word_t do
    program_memory[w] := 0;
    memory[w] := 0;
  end;
  for k: port_t do
    bank[k].count := 0;
    undefine bank[k].item;
    port[k].count := 0;
    undefine port[k].item;
    credit_return[k] := 0;
  end;
end;

-- Core reset with the memory; the core then fetches before any ready rises
procedure reset_core();
begin
  restart_traffic();
  undefine core_credits;
  undefine core_hash;
  for k: port_t do undefine credit[k]; end;
  refetch := false;
  request := false;
  if BUG_STALE_ACK then
    fetch := requesting;
    request := true;
  else
    fetch := releasing;
  end;
end;

startstate "reset"
begin
  ring_credits := RESET_CREDITS;
  ring_hash := RESET_HASH;
  ring_in_reset := false;
  ring_dirty := false;
  commit_sent := false;
  acknowledge := false;
  undefine answer_credits;
  undefine answer_hash;
  reset_core();
end;

-- Ring domain

ruleset c: credits_t; h: hash_t do
  rule "ring write"
    !ring_in_reset & (c != ring_credits | h != ring_hash)
  ==>
  begin
    ring_credits := c;
    ring_hash := h;
    ring_dirty := true;
  end;
end;

rule "ring commit"
  !ring_in_reset & !commit_sent
==>
begin
  commit_sent := true;
  ring_dirty := false;
end;

rule "ring reset asserted"
  !ring_in_reset
==>
begin
  ring_in_reset := true;
  ring_credits := RESET_CREDITS;
  ring_hash := RESET_HASH;
  ring_dirty := true;
  acknowledge := false;
  undefine answer_credits;
  undefine answer_hash;
end;

rule "ring reset released"
  ring_in_reset
==>
begin
  ring_in_reset := false;
end;

rule "ring answers a fetch"
  !ring_in_reset & request & !acknowledge
==>
begin
  acknowledge := true;
  answer_credits := ring_credits;
  answer_hash := ring_hash;
end;

rule "ring ends an answer"
  !ring_in_reset & !request & acknowledge
==>
begin
  acknowledge := false;
  undefine answer_credits;
  undefine answer_hash;
end;

-- Core domain

rule "core reset"
  true
==>
begin
  reset_core();
end;

rule "core sees the commit"
  commit_sent
==>
begin
  commit_sent := false;
  if fetch = running then
    fetch := holding;
  elsif fetch != holding & !BUG_COMMIT_IN_FETCH then
    refetch := true;
  end;
end;

rule "core starts the fetch"
  fetch = holding & (idle() | BUG_FETCH_BUSY)
==>
begin
  fetch := requesting;
  request := true;
end;

rule "core takes the answer"
  fetch = requesting & acknowledge
==>
begin
  if !isundefined(core_credits) then
    assert idle() & forall k: port_t do port[k].count = 0 & credit_return[k] = 0 end
      "configuration changed with an element queued or a credit out";
  end;
  core_credits := answer_credits;
  core_hash := answer_hash;
  for k: port_t do credit[k] := core_credits; end;
  request := false;
  fetch := releasing;
end;

rule "core ends the fetch"
  fetch = releasing & !acknowledge & !isundefined(core_credits)
==>
begin
  if refetch then
    refetch := false;
    fetch := holding;
  else
    fetch := running;
  end;
end;

rule "core starts the first fetch"
  fetch = releasing & !acknowledge & isundefined(core_credits)
==>
begin
  fetch := requesting;
  request := true;
end;

-- Dispatch a load or a store of one word; held while a fetch is pending
ruleset w: word_t; is_store: boolean do
  rule "dispatch"
    fetch = running & generated < PROGRAM & bank[port_of(w)].count < BANK_DEPTH
  ==>
  var e: element_t; k: port_t;
  begin
    k := port_of(w);
    e.store := is_store;
    e.word := w;
    if is_store then
      e.seq := store_count;
      store_count := store_count + 1;
      e.value := store_count;
      program_memory[w] := store_count;
    else
      e.value := program_memory[w];
      undefine e.seq;
    end;
    bank[k].item[bank[k].count] := e;
    bank[k].count := bank[k].count + 1;
    generated := generated + 1;
  end;
end;

ruleset k: port_t do
  rule "send request"
    bank[k].count > 0 & credit[k] > 0
    & (bank[k].item[0].store -> bank[k].item[0].seq = store_sent)
  ==>
  var e: element_t;
  begin
    e := bank[k].item[0];
    for i: 0..BANK_DEPTH - 1 do
      if i + 1 < bank[k].count then bank[k].item[i] := bank[k].item[i + 1]; end;
    end;
    undefine bank[k].item[bank[k].count - 1];
    bank[k].count := bank[k].count - 1;
    credit[k] := credit[k] - 1;
    if e.store then store_sent := store_sent + 1; end;
    assert port[k].count < MEMORY_DEPTH "request overflows the memory's port buffer";
    port[k].item[port[k].count] := e;
    port[k].count := port[k].count + 1;
  end;
end;

ruleset k: port_t do
  rule "memory executes"
    port[k].count > 0
  ==>
  var e: element_t;
  begin
    e := port[k].item[0];
    for i: 0..MEMORY_DEPTH - 1 do
      if i + 1 < port[k].count then port[k].item[i] := port[k].item[i + 1]; end;
    end;
    undefine port[k].item[port[k].count - 1];
    port[k].count := port[k].count - 1;
    if e.store then
      memory[e.word] := e.value;
    else
      assert memory[e.word] = e.value "load returned the wrong data";
    end;
    credit_return[k] := credit_return[k] + 1;
  end;
end;

ruleset k: port_t do
  rule "credit returns"
    credit_return[k] > 0
  ==>
  begin
    credit_return[k] := credit_return[k] - 1;
    assert credit[k] < core_credits "request credit above its start";
    credit[k] := credit[k] + 1;
  end;
end;

rule "traffic complete"
  traffic_done()
==>
begin
  for w: word_t do
    assert memory[w] = program_memory[w] "memory does not hold the youngest store";
  end;
  restart_traffic();
end;

-- Once a commit has been seen and fetched with no later ring write or
-- reset, the core runs on the ring's values
invariant "core copy matches the ring after a commit"
  (fetch = running & !commit_sent & !ring_dirty)
    -> (core_credits = ring_credits & core_hash = ring_hash);
