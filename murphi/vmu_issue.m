-- Adhafera-VMU issue pipeline

const
  WORDS: 3;
  BANKS: 2;
  ENTRIES: 2;
  PROGRAM: 3;
  MAXVL: 2;
  BANK_DEPTH: 2;
  CREDITS: 1;
  BUSY_TIME: 2;
  GROUPS: 2;
  STORE_DEPTH: 4;
  SHAPES: 9;
  MAXSTORE: 6;

  -- Seeded faults, all false in the checked model
  BUG_ENTER_AT_ACCEPT: false;
  BUG_RANGE_SIGN: false;
  BUG_LONE_SECOND: false;

type
  word_t: 0..WORDS - 1;
  bound_t: 0..WORDS;
  bank_t: 0..BANKS - 1;
  entry_t: 0..ENTRIES - 1;
  id_t: 0..PROGRAM - 1;
  count_t: 0..PROGRAM;
  elem_t: 0..MAXVL - 1;
  elems_t: 0..MAXVL;
  stride_t: -2..2;
  value_t: 0..MAXSTORE;
  group_t: 0..GROUPS - 1;
  shape_t: 0..SHAPES;
  busy_t: 0..BUSY_TIME - 1;
  credit_t: 0..CREDITS;

  instruction_t: record
    store: boolean;
    base: word_t;
    stride: stride_t;
    vl: elems_t;
    expect: array [elem_t] of value_t;
    first_seq: value_t;
    entry: entry_t;
    group: group_t;
    finished: elems_t;
  end;

  element_t: record
    id: id_t;
    elem: elem_t;
  end;

  range_t: record
    valid: boolean;
    id: id_t;
    lo: word_t;
    hi: bound_t;
    unsent: elems_t;
  end;

  bank_queue_t: record
    count: 0..BANK_DEPTH;
    item: array [0..BANK_DEPTH - 1] of element_t;
  end;

  memory_queue_t: record
    count: 0..CREDITS;
    item: array [0..CREDITS - 1] of element_t;
  end;

  group_state_t: record
    valid: boolean;
    id: id_t;
    drained: elems_t;
    arrived: array [elem_t] of boolean;
    data: array [elem_t] of value_t;
  end;

var
  instruction: array [id_t] of instruction_t;
  complete: array [id_t] of boolean;
  dispatched: count_t;

  dispatch_valid: boolean;
  dispatch_id: id_t;
  check_valid: boolean;
  check_id: id_t;
  generate_valid: boolean;
  generate_id: id_t;
  generate_next: elem_t;

  table: array [entry_t] of range_t;
  bank: array [bank_t] of bank_queue_t;
  credit: array [bank_t] of credit_t;
  busy: array [bank_t] of busy_t;
  port: array [bank_t] of memory_queue_t;

  store_dispatched: value_t;
  store_data: value_t;
  store_sent: value_t;

  group: array [group_t] of group_state_t;
  alloc_group: group_t;
  drain_group: group_t;

  memory: array [word_t] of value_t;
  program_memory: array [word_t] of value_t;

-- Shapes of the accesses

function shape_base(s: shape_t): word_t;
begin
  switch s
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 0;
  case 4: return 1;
  case 5: return 1;
  case 6: return 2;
  case 7: return 0;
  else return 1;
  end;
end;

function shape_stride(s: shape_t): stride_t;
begin
  switch s
  case 0, 1, 2, 8: return 0;
  case 3, 4: return 1;
  case 5, 6: return -1;
  else return 2;
  end;
end;

function shape_vl(s: shape_t): elems_t;
begin
  if s <= 2 then return 1; else return 2; end;
end;

function word_of(id: id_t; e: elem_t): word_t;
begin
  return instruction[id].base + e * instruction[id].stride;
end;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function seq_of(x: element_t): value_t;
begin
  return instruction[x.id].first_seq + x.elem;
end;

-- Range of an instruction, in words, half open

function range_lo(id: id_t): word_t;
var d: -4..4;
begin
  d := (instruction[id].vl - 1) * instruction[id].stride;
  if d < 0 then
    if BUG_RANGE_SIGN then return instruction[id].base + d + 1; end;
    return instruction[id].base + d;
  end;
  return instruction[id].base;
end;

function range_hi(id: id_t): bound_t;
var d: -4..4;
begin
  d := (instruction[id].vl - 1) * instruction[id].stride;
  if d > 0 then return instruction[id].base + d + 1; end;
  if d < 0 & BUG_RANGE_SIGN then return instruction[id].base; end;
  return instruction[id].base + 1;
end;

function overlaps_table(id: id_t): boolean;
begin
  for e: entry_t do
    if table[e].valid then
      if range_lo(id) < table[e].hi & table[e].lo < range_hi(id) then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !table[e].valid end;
end;

procedure enter_store(id: id_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !table[e].valid then
      found := true;
      table[e].valid := true;
      table[e].id := id;
      table[e].lo := range_lo(id);
      table[e].hi := range_hi(id);
      table[e].unsent := instruction[id].vl;
      instruction[id].entry := e;
    end;
  end;
  assert found "store entered without a free entry";
end;

-- True when some older store element not yet sent writes a word between
-- the first and last element of load id
function older_store_inside(id: id_t): boolean;
var lo: word_t; hi: word_t; w: word_t;
begin
  lo := word_of(id, 0);
  hi := lo;
  if instruction[id].vl = 2 then
    w := word_of(id, 1);
    if w < lo then lo := w; end;
    if w > hi then hi := w; end;
  end;
  if generate_valid then
    if instruction[generate_id].store then
      for e: elem_t do
        if e >= generate_next & e < instruction[generate_id].vl then
          w := word_of(generate_id, e);
          if lo <= w & w <= hi then return true; end;
        end;
      end;
    end;
  end;
  for k: bank_t do
    for i: 0..BANK_DEPTH - 1 do
      if i < bank[k].count then
        if instruction[bank[k].item[i].id].store then
          w := word_of(bank[k].item[i].id, bank[k].item[i].elem);
          if lo <= w & w <= hi then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

-- True when a table entry holds load id although no store element in the
-- table writes a word that the load reads
function held_between(id: id_t): boolean;
var hit: boolean;
begin
  hit := false;
  for e: entry_t do
    if table[e].valid then
      for s: elem_t do
        if s < instruction[table[e].id].vl then
          for l: elem_t do
            if l < instruction[id].vl then
              if word_of(table[e].id, s) = word_of(id, l) then hit := true; end;
            end;
          end;
        end;
      end;
    end;
  end;
  return overlaps_table(id) & !hit;
end;

function done(): boolean;
begin
  return dispatched = PROGRAM & forall i: id_t do complete[i] end;
end;

function beat_ready(): boolean;
var g: group_t;
begin
  g := drain_group;
  if !group[g].valid then return false; end;
  return group[g].arrived[group[g].drained];
end;

procedure reset_all();
begin
  undefine instruction;
  for i: id_t do complete[i] := false; end;
  dispatched := 0;
  dispatch_valid := false;
  undefine dispatch_id;
  check_valid := false;
  undefine check_id;
  generate_valid := false;
  undefine generate_id;
  undefine generate_next;
  for e: entry_t do
    table[e].valid := false;
    undefine table[e].id;
    undefine table[e].lo;
    undefine table[e].hi;
    undefine table[e].unsent;
  end;
  for k: bank_t do
    bank[k].count := 0;
    undefine bank[k].item;
    credit[k] := CREDITS;
    busy[k] := 0;
    port[k].count := 0;
    undefine port[k].item;
  end;
  store_dispatched := 0;
  store_data := 0;
  store_sent := 0;
  for g: group_t do
    group[g].valid := false;
    undefine group[g].id;
    undefine group[g].drained;
    undefine group[g].arrived;
    undefine group[g].data;
  end;
  alloc_group := 0;
  drain_group := 0;
  for w: word_t do
    memory[w] := 0;
    program_memory[w] := 0;
  end;
end;

-- One clock cycle. Every decision reads the state at the start of the
-- cycle, and the updates follow.
procedure cycle(shape: shape_t; is_store: boolean; supply: 0..2; ready: boolean; execute: 0..3);
var
  send: array [bank_t] of boolean;
  head: element_t;
  oldest_ready: boolean;
  store_count: 0..2;
  lowest_seq: value_t;
  gen_end: elems_t;
  used: array [bank_t] of boolean;
  stop: boolean;
  bank_wait: boolean;
  group_wait: boolean;
  w: word_t;
  b: bank_t;
  check_pass: boolean;
  generator_free: boolean;
  dispatch_move: boolean;
  g: group_t;
  id: id_t;
  x: element_t;
begin
  -- Pick the requests
  oldest_ready := false;
  for k: bank_t do
    send[k] := false;
    if bank[k].count > 0 & credit[k] > 0 & busy[k] = 0 then
      head := bank[k].item[0];
      if !instruction[head.id].store then
        send[k] := true;
      elsif seq_of(head) < store_data & seq_of(head) = store_sent then
        send[k] := true;
        oldest_ready := true;
      end;
    end;
  end;
  for k: bank_t do
    if bank[k].count > 0 & credit[k] > 0 & busy[k] = 0 then
      head := bank[k].item[0];
      if instruction[head.id].store then
        if seq_of(head) < store_data & seq_of(head) = store_sent + 1
           & (oldest_ready | BUG_LONE_SECOND) then
          send[k] := true;
        end;
      end;
    end;
  end;

  -- Check the store order of the picked requests
  store_count := 0;
  lowest_seq := MAXSTORE;
  for k: bank_t do
    if send[k] then
      head := bank[k].item[0];
      if instruction[head.id].store then
        store_count := store_count + 1;
        if seq_of(head) < lowest_seq then lowest_seq := seq_of(head); end;
      end;
    end;
  end;
  if store_count > 0 then
    assert lowest_seq = store_sent "store element sent out of program order";
  end;

  -- Find how far the generator gets
  gen_end := 0;
  if generate_valid then
    id := generate_id;
    for k: bank_t do used[k] := false; end;
    gen_end := generate_next;
    stop := false;
    bank_wait := false;
    group_wait := false;
    for e: elem_t do
      if !stop & e >= generate_next & e < instruction[id].vl then
        w := word_of(id, e);
        b := bank_of(w);
        if used[b] | bank[b].count = BANK_DEPTH then
          stop := true;
          bank_wait := used[b];
        elsif !instruction[id].store & e = 0 & group[alloc_group].valid then
          stop := true;
          group_wait := true;
        else
          used[b] := true;
          gen_end := e + 1;
        end;
      end;
    end;
    cover "younger element waits for its bank" bank_wait;
    cover "generator waits for a group" group_wait;
  end;
  generator_free := !generate_valid;
  if generate_valid then
    generator_free := gen_end = instruction[generate_id].vl;
  end;

  -- Range check
  check_pass := false;
  if check_valid then
    id := check_id;
    if instruction[id].store then
      check_pass := generator_free & (free_entry_exists() | BUG_ENTER_AT_ACCEPT);
      cover "store waits for a table entry" !free_entry_exists() & !BUG_ENTER_AT_ACCEPT;
    else
      check_pass := generator_free & !overlaps_table(id);
      cover "load held by a store between its elements" held_between(id);
      if !overlaps_table(id) then
        assert !older_store_inside(id) "load passed the check over an older store";
      end;
    end;
  end;
  dispatch_move := dispatch_valid & (!check_valid | check_pass);

  -- Drain one beat
  if ready then
    g := drain_group;
    id := group[g].id;
    stop := false;
    for l: elem_t do
      if !stop & l >= group[g].drained & l < instruction[id].vl then
        if group[g].arrived[l] then
          for older: id_t do
            if older < id & !complete[older] then
              assert instruction[older].store "load drained ahead of an older load";
            end;
          end;
          assert group[g].drained = l "element drained out of order";
          assert group[g].data[l] = instruction[id].expect[l] "load returned the wrong data";
          group[g].drained := l + 1;
        else
          stop := true;
        end;
      end;
    end;
    if group[g].drained = instruction[id].vl then
      complete[id] := true;
      undefine instruction[id];
      group[g].valid := false;
      undefine group[g].id;
      undefine group[g].drained;
      undefine group[g].arrived;
      undefine group[g].data;
      drain_group := (drain_group + 1) % GROUPS;
    end;
  end;

  -- Memory executes the oldest request of chosen ports
  for k: bank_t do
    if ((k = 0 & execute % 2 = 1) | (k = 1 & execute >= 2)) then
      x := port[k].item[0];
      w := word_of(x.id, x.elem);
      if instruction[x.id].store then
        memory[w] := seq_of(x) + 1;
        instruction[x.id].finished := instruction[x.id].finished + 1;
        if instruction[x.id].finished = instruction[x.id].vl then
          complete[x.id] := true;
          undefine instruction[x.id];
        end;
      else
        g := instruction[x.id].group;
        assert group[g].valid & group[g].id = x.id "response to a slot with another owner";
        assert !group[g].arrived[x.elem] "second response to one slot";
        group[g].arrived[x.elem] := true;
        group[g].data[x.elem] := memory[w];
      end;
      for i: 0..CREDITS - 1 do
        if i + 1 < port[k].count then
          port[k].item[i] := port[k].item[i + 1];
        end;
      end;
      undefine port[k].item[port[k].count - 1];
      port[k].count := port[k].count - 1;
      assert credit[k] < CREDITS "credit returned above its start";
      credit[k] := credit[k] + 1;
    end;
  end;

  -- Send the picked requests
  for k: bank_t do
    if send[k] then
      head := bank[k].item[0];
      for i: 0..BANK_DEPTH - 1 do
        if i + 1 < bank[k].count then
          bank[k].item[i] := bank[k].item[i + 1];
        end;
      end;
      undefine bank[k].item[bank[k].count - 1];
      bank[k].count := bank[k].count - 1;
      credit[k] := credit[k] - 1;
      busy[k] := BUSY_TIME - 1;
      port[k].item[port[k].count] := head;
      port[k].count := port[k].count + 1;
      if instruction[head.id].store then
        store_sent := store_sent + 1;
        alias entry: table[instruction[head.id].entry] do
          entry.unsent := entry.unsent - 1;
          if entry.unsent = 0 then
            entry.valid := false;
            undefine entry.id;
            undefine entry.lo;
            undefine entry.hi;
            undefine entry.unsent;
          end;
        end;
      end;
    elsif busy[k] > 0 then
      busy[k] := busy[k] - 1;
    end;
  end;
  cover "two store elements in one cycle" store_count = 2;

  -- Generator writes the bank queues
  if generate_valid then
    id := generate_id;
    for e: elem_t do
      if e >= generate_next & e < gen_end then
        b := bank_of(word_of(id, e));
        if !instruction[id].store & e = 0 then
          assert !group[alloc_group].valid "group given to two loads";
          group[alloc_group].valid := true;
          group[alloc_group].id := id;
          group[alloc_group].drained := 0;
          for l: elem_t do group[alloc_group].arrived[l] := false; end;
          instruction[id].group := alloc_group;
          alloc_group := (alloc_group + 1) % GROUPS;
        end;
        bank[b].item[bank[b].count].id := id;
        bank[b].item[bank[b].count].elem := e;
        bank[b].count := bank[b].count + 1;
      end;
    end;
    if gen_end = instruction[id].vl then
      generate_valid := false;
      undefine generate_id;
      undefine generate_next;
    else
      generate_next := gen_end;
    end;
  end;

  -- Range check hands over to the generator
  if check_pass then
    id := check_id;
    if instruction[id].store & !BUG_ENTER_AT_ACCEPT then
      enter_store(id);
    end;
    generate_valid := true;
    generate_id := id;
    generate_next := 0;
    check_valid := false;
    undefine check_id;
  end;
  if dispatch_move then
    check_valid := true;
    check_id := dispatch_id;
    dispatch_valid := false;
    undefine dispatch_id;
  end;

  -- Take a new instruction
  if shape < SHAPES then
    id := dispatched;
    instruction[id].store := is_store;
    instruction[id].base := shape_base(shape);
    instruction[id].stride := shape_stride(shape);
    instruction[id].vl := shape_vl(shape);
    instruction[id].finished := 0;
    for e: elem_t do
      if e < instruction[id].vl then
        w := word_of(id, e);
        if is_store then
          program_memory[w] := store_dispatched + e + 1;
        else
          instruction[id].expect[e] := program_memory[w];
        end;
      end;
    end;
    if is_store then
      instruction[id].first_seq := store_dispatched;
      store_dispatched := store_dispatched + instruction[id].vl;
      if BUG_ENTER_AT_ACCEPT then enter_store(id); end;
    end;
    dispatch_valid := true;
    dispatch_id := id;
    dispatched := dispatched + 1;
  end;

  -- Take store data
  store_data := store_data + supply;
end;

startstate "reset"
begin
  reset_all();
end;

ruleset shape: shape_t; is_store: boolean; supply: 0..2; ready: boolean; execute: 0..3 do
  rule "cycle"
    !done()
    & (shape < SHAPES -> (dispatched < PROGRAM & !dispatch_valid
                          & (!(is_store & BUG_ENTER_AT_ACCEPT) | free_entry_exists())))
    & (shape = SHAPES -> !is_store)
    & (supply > 0 -> (STORE_DEPTH - (store_data - store_sent) >= 2
                      & store_data + supply <= store_dispatched))
    & (ready -> beat_ready())
    & (execute % 2 = 1 -> port[0].count > 0)
    & (execute >= 2 -> port[1].count > 0)
  ==>
  begin
    cycle(shape, is_store, supply, ready, execute);
  end;
end;

rule "program complete"
  done()
==>
begin
  for w: word_t do
    assert memory[w] = program_memory[w] "memory does not hold the youngest store";
  end;
  reset_all();
end;

-- Ownership of the request credits
invariant "credits and queued requests add up"
  forall k: bank_t do credit[k] + port[k].count = CREDITS end;
