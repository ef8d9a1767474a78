const
  SECTORS: 2;
  ENTRIES: 2;
  MERGE_SLOTS: 1;
  OPERANDS: 3;
  RD_CREDITS: 1;
  WR_CREDITS: 1;
  QUEUE_DEPTH: 2;
  VALUES: 2;
  SEAL_AGE: 1;
  DRAIN_LIMIT: 24;
  REQUEST_LIMIT: 0;
  WITH_CAS: true;
  CAS_COMPARE: 1;
  CAS_SWAP: 0;

type
  sector_t: 0..SECTORS - 1;
  sector_ref: 0..SECTORS;
  entry_t: 0..ENTRIES - 1;
  entry_ref: 0..ENTRIES;
  slot_t: 0..MERGE_SLOTS - 1;
  slot_ref: 0..MERGE_SLOTS;
  operand_t: 0..OPERANDS - 1;
  operand_ref: 0..OPERANDS;
  queue_t: 0..QUEUE_DEPTH - 1;
  value_t: 0..VALUES - 1;
  age_t: 0..SEAL_AGE;
  op_t: enum { ADD, CAS };
  entry_state: enum { FREE, READING, STAGED, CLOSED, WRITING };
  request_kind: enum { RD, WR };

  request_rec: record
    valid: boolean;
    sector: sector_t;
    op: op_t;
    expect: value_t;
  end;

  entry_rec: record
    state: entry_state;
    sector: sector_t;
    head: operand_ref;
    tail: operand_ref;
    merge: slot_ref;
    dirty: boolean;
    age: age_t;
  end;

  operand_rec: record
    valid: boolean;
    op: op_t;
    expect: value_t;
    next: operand_ref;
  end;

  stage_rec: record
    valid: boolean;
    entry: entry_t;
    op: op_t;
    expect: value_t;
    load: boolean;
    data: value_t;
  end;

  sector_buffer: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

  memory_request: record
    kind: request_kind;
    entry: entry_t;
    sector: sector_t;
    value: value_t;
  end;

var
  input: request_rec;
  table: array [entry_t] of entry_rec;
  operands: array [operand_t] of operand_rec;
  read_wait: array [entry_t] of entry_t;
  read_wait_count: 0..ENTRIES;
  rd_credit: 0..RD_CREDITS;
  wr_credit: 0..WR_CREDITS;
  read_stage: stage_rec;
  execute_stage: stage_rec;
  merge: array [slot_t] of value_t;
  spill: sector_buffer;
  staging: array [entry_t] of value_t;
  write: sector_buffer;
  controller: array [queue_t] of memory_request;
  controller_count: 0..QUEUE_DEPTH;
  memory: array [sector_t] of value_t;
  reference: array [sector_t] of value_t;
  quiet: 0..DRAIN_LIMIT;
  accepted: 0..REQUEST_LIMIT;

function apply(op: op_t; old: value_t): value_t;
begin
  if op = ADD then
    return (old + 1) % VALUES;
  endif;
  if old = CAS_COMPARE then
    return CAS_SWAP;
  endif;
  return old;
end;

function writes_bytes(op: op_t; old: value_t): boolean;
begin
  return op = ADD | old = CAS_COMPARE;
end;

function sealed(e: entry_t): boolean;
begin
  return table[e].age = SEAL_AGE;
end;

function in_pipeline(e: entry_t): boolean;
begin
  return (read_stage.valid & read_stage.entry = e)
       | (execute_stage.valid & execute_stage.entry = e);
end;

function spilling(e: entry_t): boolean;
begin
  return spill.valid & spill.entry = e;
end;

function lookup(sector: sector_t): entry_ref;
begin
  for e: entry_t do
    if table[e].state != FREE & table[e].sector = sector then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): entry_ref;
begin
  for e: entry_t do
    if table[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_operand(): operand_ref;
begin
  for n: operand_t do
    if !operands[n].valid then
      return n;
    endif;
  endfor;
  return OPERANDS;
end;

function free_slot(): slot_ref;
var used: boolean;
begin
  for m: slot_t do
    used := false;
    for e: entry_t do
      if table[e].state != FREE & table[e].merge = m then
        used := true;
      endif;
    endfor;
    if !used then
      return m;
    endif;
  endfor;
  return MERGE_SLOTS;
end;

-- match decision
function match_stalls(): boolean;
var hit: entry_ref;
begin
  if !input.valid then
    return false;
  endif;
  if free_operand() = OPERANDS then
    return true;
  endif;
  hit := lookup(input.sector);
  if hit = ENTRIES then
    return free_entry() = ENTRIES;
  endif;
  return table[hit].state = WRITING | sealed(hit);
end;

function match_hit(): entry_ref;
begin
  if !input.valid | match_stalls() then
    return ENTRIES;
  endif;
  return lookup(input.sector);
end;

-- write-back commit
-- an entry that the match hits in this cycle stays open, and one whose data
-- is still in the spill register waits for the spill. a spilled entry needs
-- the staging read port, which an activation in the same cycle takes first.
function commit_choice(activating: boolean): entry_ref;
var hit: entry_ref;
begin
  hit := match_hit();
  for e: entry_t do
    if table[e].state = CLOSED
       & e != hit
       & !spilling(e)
       & (!table[e].dirty | wr_credit > 0)
       & (table[e].merge != MERGE_SLOTS | !activating) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- merge register victim
function victim_choice(committed: entry_ref): entry_ref;
begin
  for e: entry_t do
    if table[e].state = CLOSED & table[e].merge != MERGE_SLOTS
       & e != committed & !in_pipeline(e) then
      return e;
    endif;
  endfor;
  for e: entry_t do
    if table[e].state = STAGED & table[e].merge != MERGE_SLOTS
       & !in_pipeline(e) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function schedulable(e: entry_t): boolean;
begin
  if table[e].state != STAGED | table[e].head = OPERANDS then
    return false;
  endif;
  if table[e].merge != MERGE_SLOTS then
    return true;
  endif;
  if spilling(e) then
    return false;
  endif;
  if free_slot() != MERGE_SLOTS then
    return true;
  endif;
  return !spill.valid & victim_choice(commit_choice(true)) != ENTRIES;
end;

function any_schedulable(): boolean;
begin
  for e: entry_t do
    if schedulable(e) then
      return true;
    endif;
  endfor;
  return false;
end;

function idle(): boolean;
begin
  for e: entry_t do
    if table[e].state != FREE then
      return false;
    endif;
  endfor;
  return !input.valid & !read_stage.valid & !execute_stage.valid
       & !spill.valid & !write.valid & controller_count = 0;
end;

function queued(kind: request_kind): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for q: queue_t do
    if q < controller_count then
      if controller[q].kind = kind then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure push_memory(kind: request_kind; e: entry_t; sector: sector_t; value: value_t);
begin
  assert controller_count < QUEUE_DEPTH "controller queue overflow";
  controller[controller_count].kind := kind;
  controller[controller_count].entry := e;
  controller[controller_count].sector := sector;
  if kind = WR then
    controller[controller_count].value := value;
  else
    undefine controller[controller_count].value;
  endif;
  controller_count := controller_count + 1;
end;

procedure release_entry(e: entry_t);
begin
  table[e].state := FREE;
  undefine table[e].sector;
  undefine table[e].head;
  undefine table[e].tail;
  undefine table[e].merge;
  undefine table[e].dirty;
  undefine table[e].age;
  undefine staging[e];
end;

procedure clear_unused_slots();
var used: boolean;
begin
  for m: slot_t do
    used := false;
    for e: entry_t do
      if table[e].state != FREE & table[e].merge = m then
        used := true;
      endif;
    endfor;
    if !used then
      undefine merge[m];
    endif;
  endfor;
end;

ruleset offer: sector_ref; op: op_t; pick: entry_ref; serve: boolean; tick: boolean do
rule "cycle"
  (offer < SECTORS | op = ADD)
  & (WITH_CAS | op = ADD)
  & (offer = SECTORS | REQUEST_LIMIT = 0 | accepted < REQUEST_LIMIT)
  & (offer = SECTORS | !input.valid | !match_stalls())
  & (pick = ENTRIES & !any_schedulable() | pick < ENTRIES & schedulable(pick))
  & (!serve | controller_count > 0)
==>
var
  stalled: boolean;
  hit: entry_ref;
  allocated: entry_ref;
  operand: operand_ref;
  head: operand_ref;
  activating: boolean;
  committed: entry_ref;
  victim: entry_ref;
  slot: slot_ref;
  returned: boolean;
  served: memory_request;
  next_stage: stage_rec;
  old: value_t;
  reader: entry_t;
  patient: boolean;
begin
  patient := offer = SECTORS & (serve | controller_count = 0);

  -- decisions on the registered state
  stalled := match_stalls();
  hit := match_hit();
  allocated := ENTRIES;
  if input.valid & !stalled & hit = ENTRIES then
    allocated := free_entry();
  endif;
  operand := free_operand();
  activating := pick != ENTRIES & table[pick].merge = MERGE_SLOTS;
  committed := commit_choice(activating);
  victim := ENTRIES;
  slot := MERGE_SLOTS;
  if activating then
    slot := free_slot();
    if slot = MERGE_SLOTS then
      victim := victim_choice(committed);
      assert victim != ENTRIES "no merge register victim";
      slot := table[victim].merge;
    endif;
  endif;

  -- controller serves its queue head
  returned := false;
  if serve then
    served := controller[0];
    for q: queue_t do
      if q + 1 < controller_count then
        controller[q] := controller[q + 1];
      endif;
    endfor;
    controller_count := controller_count - 1;
    undefine controller[controller_count];
    if served.kind = RD then
      assert table[served.entry].state = READING "return for an entry that is not reading";
      assert table[served.entry].sector = served.sector "return for another sector";
      staging[served.entry] := memory[served.sector];
      table[served.entry].state := STAGED;
      returned := true;
      assert rd_credit < RD_CREDITS "read credit overflow";
      rd_credit := rd_credit + 1;
    else
      memory[served.sector] := served.value;
      assert wr_credit < WR_CREDITS "write credit overflow";
      wr_credit := wr_credit + 1;
    endif;
  endif;

  -- write-back send
  if write.valid then
    assert table[write.entry].state = WRITING "write of an entry that is not writing";
    push_memory(WR, write.entry, table[write.entry].sector, write.value);
    release_entry(write.entry);
    write.valid := false;
    undefine write.entry;
    undefine write.value;
  endif;

  -- memory read
  if read_wait_count > 0 & rd_credit > 0 then
    reader := read_wait[0];
    push_memory(RD, reader, table[reader].sector, 0);
    rd_credit := rd_credit - 1;
    for q: entry_t do
      if q + 1 < read_wait_count then
        read_wait[q] := read_wait[q + 1];
      endif;
    endfor;
    read_wait_count := read_wait_count - 1;
    undefine read_wait[read_wait_count];
  endif;

  -- execute
  if execute_stage.valid then
    assert table[execute_stage.entry].merge != MERGE_SLOTS "execute without a merge register";
    old := merge[table[execute_stage.entry].merge];
    assert old = execute_stage.expect "old value differs from arrival order";
    merge[table[execute_stage.entry].merge] := apply(execute_stage.op, old);
    if writes_bytes(execute_stage.op, old) then
      table[execute_stage.entry].dirty := true;
    endif;
  endif;

  -- read stage
  if read_stage.valid & read_stage.load then
    merge[table[read_stage.entry].merge] := read_stage.data;
  endif;
  execute_stage := read_stage;
  undefine execute_stage.load;
  undefine execute_stage.data;

  -- commit
  if committed != ENTRIES then
    if table[committed].dirty then
      table[committed].state := WRITING;
      wr_credit := wr_credit - 1;
      write.valid := true;
      write.entry := committed;
      if table[committed].merge != MERGE_SLOTS then
        write.value := merge[table[committed].merge];
      else
        assert !isundefined(staging[committed]) "write-back from a stale staging slot";
        write.value := staging[committed];
      endif;
    else
      release_entry(committed);
    endif;
  endif;

  -- spill write, after read returns
  if spill.valid & !returned then
    staging[spill.entry] := spill.value;
    spill.valid := false;
    undefine spill.entry;
    undefine spill.value;
  endif;

  -- schedule
  undefine next_stage;
  next_stage.valid := false;
  if pick != ENTRIES then
    head := table[pick].head;
    next_stage.valid := true;
    next_stage.entry := pick;
    next_stage.op := operands[head].op;
    next_stage.expect := operands[head].expect;
    next_stage.load := activating;
    if activating then
      assert !isundefined(staging[pick]) "activation from a stale staging slot";
      next_stage.data := staging[pick];
      -- the slot is dead while the entry holds a merge register, so any
      -- read of it before a spill shows up as an undefined value
      undefine staging[pick];
      if victim != ENTRIES then
        assert !spill.valid "spill register busy";
        spill.valid := true;
        spill.entry := victim;
        spill.value := merge[slot];
        table[victim].merge := MERGE_SLOTS;
      endif;
      table[pick].merge := slot;
    endif;
    table[pick].head := operands[head].next;
    if table[pick].head = OPERANDS then
      table[pick].tail := OPERANDS;
    endif;
    undefine operands[head];
    operands[head].valid := false;
  endif;
  read_stage := next_stage;

  -- match
  if input.valid & !stalled then
    if hit = ENTRIES then
      hit := allocated;
      table[hit].state := READING;
      table[hit].sector := input.sector;
      table[hit].head := OPERANDS;
      table[hit].tail := OPERANDS;
      table[hit].merge := MERGE_SLOTS;
      table[hit].dirty := false;
      table[hit].age := 0;
      read_wait[read_wait_count] := hit;
      read_wait_count := read_wait_count + 1;
    endif;
    if table[hit].state = CLOSED then
      table[hit].state := STAGED;
    endif;
    operands[operand].valid := true;
    operands[operand].op := input.op;
    operands[operand].expect := input.expect;
    operands[operand].next := OPERANDS;
    if table[hit].head = OPERANDS then
      table[hit].head := operand;
    else
      operands[table[hit].tail].next := operand;
    endif;
    table[hit].tail := operand;
    input.valid := false;
    undefine input.sector;
    undefine input.op;
    undefine input.expect;
  endif;

  -- close
  for e: entry_t do
    if table[e].state = STAGED & table[e].head = OPERANDS & !in_pipeline(e) then
      table[e].state := CLOSED;
    endif;
  endfor;

  -- age tick
  if tick then
    for e: entry_t do
      if table[e].state != FREE & table[e].age < SEAL_AGE then
        table[e].age := table[e].age + 1;
      endif;
    endfor;
  endif;

  -- accept
  if offer != SECTORS then
    input.valid := true;
    input.sector := offer;
    input.op := op;
    input.expect := reference[offer];
    reference[offer] := apply(op, reference[offer]);
    if REQUEST_LIMIT > 0 then
      accepted := accepted + 1;
    endif;
  endif;

  clear_unused_slots();

  if idle() then
    accepted := 0;
  endif;

  -- drain watch
  if idle() | !patient then
    quiet := 0;
  else
    quiet := quiet + 1;
  endif;
end;
end;

startstate "reset"
begin
  undefine input;
  input.valid := false;
  for e: entry_t do
    undefine table[e];
    table[e].state := FREE;
    undefine staging[e];
    undefine read_wait[e];
  endfor;
  for n: operand_t do
    undefine operands[n];
    operands[n].valid := false;
  endfor;
  read_wait_count := 0;
  rd_credit := RD_CREDITS;
  wr_credit := WR_CREDITS;
  undefine read_stage;
  read_stage.valid := false;
  undefine execute_stage;
  execute_stage.valid := false;
  undefine merge;
  undefine spill;
  spill.valid := false;
  undefine write;
  write.valid := false;
  undefine controller;
  controller_count := 0;
  for s: sector_t do
    memory[s] := 0;
    reference[s] := 0;
  endfor;
  quiet := 0;
  accepted := 0;
end;

invariant "one entry per sector"
  forall e: entry_t do forall f: entry_t do
    e = f | table[e].state = FREE | table[f].state = FREE | table[e].sector != table[f].sector
  endforall endforall;

invariant "memory equals the sequential model when idle"
  !idle() | forall s: sector_t do memory[s] = reference[s] endforall;

invariant "credits balance"
  rd_credit + queued(RD) = RD_CREDITS
  & wr_credit + queued(WR) + (write.valid ? 1 : 0) = WR_CREDITS;

invariant "drains within the limit"
  quiet < DRAIN_LIMIT;
