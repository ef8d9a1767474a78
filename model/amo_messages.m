const
  SLICES: 2;
  SECTORS: 3;
  OPERATIONS: 2;
  INPUT_DEPTH: 2;
  RD_CREDITS: 1;
  WR_CREDITS: 2;
  QUEUE_DEPTH: 3;
  VALUES: 4;
  REQUEST_LIMIT: 6;
  RESET_LIMIT: 1;
  UPDATE_LIMIT: 2;

type
  slice_t: 0..SLICES - 1;
  sector_t: 0..SECTORS - 1;
  value_t: 0..VALUES - 1;
  queue_t: 0..QUEUE_DEPTH - 1;
  entry_state: enum { FREE, READING, STAGED, CLOSED };
  request_kind: enum { RD, WR };

  entry_rec: record
    state: entry_state;
    sector: sector_t;
    read_sent: boolean;
    value: value_t;
    dirty: boolean;
    count: 0..OPERATIONS;
    expect: array [0..OPERATIONS - 1] of value_t;
  end;

  request_rec: record
    sector: sector_t;
    expect: value_t;
  end;

  memory_request: record
    kind: request_kind;
    sector: sector_t;
    value: value_t;
  end;

  return_rec: record
    valid: boolean;
    value: value_t;
  end;

  slice_rec: record
    input: array [0..INPUT_DEPTH - 1] of request_rec;
    input_count: 0..INPUT_DEPTH;
    entry: entry_rec;
    rd_credit: 0..RD_CREDITS;
    wr_credit: 0..WR_CREDITS;
  end;

  controller_rec: record
    queue: array [queue_t] of memory_request;
    count: 0..QUEUE_DEPTH;
    ret: return_rec;
    rd_pulse: 0..RD_CREDITS;
    wr_pulse: 0..WR_CREDITS;
  end;

var
  slices: array [slice_t] of slice_rec;
  controller: array [slice_t] of controller_rec;
  memory: array [sector_t] of value_t;
  reference: array [sector_t] of value_t;
  interleave: 0..1;
  updating: boolean;
  outstanding: 0..REQUEST_LIMIT;
  issued: 0..REQUEST_LIMIT;
  resets: 0..RESET_LIMIT;
  updates: 0..UPDATE_LIMIT;

-- slice k owns queue k, so the interleave picks both
function owner(s: sector_t): slice_t;
begin
  return (s + interleave) % SLICES;
end;

function slice_idle(k: slice_t): boolean;
begin
  return slices[k].entry.state = FREE & slices[k].input_count = 0
       & slices[k].rd_credit = RD_CREDITS & slices[k].wr_credit = WR_CREDITS;
end;

function quiet(): boolean;
begin
  for k: slice_t do
    if !slice_idle(k) | controller[k].count > 0 | controller[k].ret.valid
       | controller[k].rd_pulse > 0 | controller[k].wr_pulse > 0 then
      return false;
    endif;
  endfor;
  return outstanding = 0;
end;

procedure clear_entry(k: slice_t);
begin
  undefine slices[k].entry;
  slices[k].entry.state := FREE;
end;

procedure push_memory(k: slice_t; kind: request_kind; s: sector_t; value: value_t);
begin
  assert controller[k].count < QUEUE_DEPTH "controller queue overflow";
  controller[k].queue[controller[k].count].kind := kind;
  controller[k].queue[controller[k].count].sector := s;
  if kind = WR then
    controller[k].queue[controller[k].count].value := value;
  endif;
  controller[k].count := controller[k].count + 1;
end;

procedure reset_core();
begin
  for k: slice_t do
    undefine slices[k].input;
    slices[k].input_count := 0;
    clear_entry(k);
    slices[k].rd_credit := RD_CREDITS;
    slices[k].wr_credit := WR_CREDITS;
    undefine controller[k].queue;
    controller[k].count := 0;
    undefine controller[k].ret;
    controller[k].ret.valid := false;
    controller[k].rd_pulse := 0;
    controller[k].wr_pulse := 0;
  endfor;
  outstanding := 0;
end;

-- fabric master and hub
ruleset s: sector_t do
rule "request"
  !updating & issued < REQUEST_LIMIT & slices[owner(s)].input_count < INPUT_DEPTH
==>
var k: slice_t;
begin
  k := owner(s);
  slices[k].input[slices[k].input_count].sector := s;
  slices[k].input[slices[k].input_count].expect := reference[s];
  slices[k].input_count := slices[k].input_count + 1;
  reference[s] := (reference[s] + 1) % VALUES;
  issued := issued + 1;
  outstanding := outstanding + 1;
end;
end;

ruleset k: slice_t do

-- match
rule "match"
  slices[k].input_count > 0
  & (slices[k].entry.state = FREE
     | slices[k].entry.sector = slices[k].input[0].sector
       & slices[k].entry.count < OPERATIONS)
==>
var request: request_rec;
begin
  request := slices[k].input[0];
  for i: 0..INPUT_DEPTH - 2 do
    if i + 1 < slices[k].input_count then
      slices[k].input[i] := slices[k].input[i + 1];
    endif;
  endfor;
  slices[k].input_count := slices[k].input_count - 1;
  undefine slices[k].input[slices[k].input_count];
  for j: slice_t do
    assert j = k | slices[j].entry.state = FREE | slices[j].entry.sector != request.sector
      "sector owned by two slices";
  endfor;
  if slices[k].entry.state = FREE then
    slices[k].entry.state := READING;
    slices[k].entry.sector := request.sector;
    slices[k].entry.read_sent := false;
    slices[k].entry.dirty := false;
    slices[k].entry.count := 0;
  endif;
  if slices[k].entry.state = CLOSED then
    slices[k].entry.state := STAGED;
  endif;
  slices[k].entry.expect[slices[k].entry.count] := request.expect;
  slices[k].entry.count := slices[k].entry.count + 1;
end;

rule "read"
  slices[k].entry.state = READING & !slices[k].entry.read_sent & slices[k].rd_credit > 0
==>
begin
  push_memory(k, RD, slices[k].entry.sector, 0);
  slices[k].rd_credit := slices[k].rd_credit - 1;
  slices[k].entry.read_sent := true;
end;

rule "execute"
  slices[k].entry.state = STAGED & slices[k].entry.count > 0
==>
begin
  assert slices[k].entry.value = slices[k].entry.expect[0] "old value differs from arrival order";
  slices[k].entry.value := (slices[k].entry.value + 1) % VALUES;
  slices[k].entry.dirty := true;
  for i: 0..OPERATIONS - 2 do
    if i + 1 < slices[k].entry.count then
      slices[k].entry.expect[i] := slices[k].entry.expect[i + 1];
    endif;
  endfor;
  slices[k].entry.count := slices[k].entry.count - 1;
  undefine slices[k].entry.expect[slices[k].entry.count];
  if slices[k].entry.count = 0 then
    slices[k].entry.state := CLOSED;
  endif;
  assert outstanding > 0 "response without a request";
  outstanding := outstanding - 1;
end;

rule "write"
  slices[k].entry.state = CLOSED & slices[k].wr_credit > 0
==>
begin
  push_memory(k, WR, slices[k].entry.sector, slices[k].entry.value);
  slices[k].wr_credit := slices[k].wr_credit - 1;
  clear_entry(k);
end;

-- controller queue k
rule "serve"
  controller[k].count > 0
==>
var head: memory_request;
begin
  head := controller[k].queue[0];
  for q: queue_t do
    if q + 1 < controller[k].count then
      controller[k].queue[q] := controller[k].queue[q + 1];
    endif;
  endfor;
  controller[k].count := controller[k].count - 1;
  undefine controller[k].queue[controller[k].count];
  if head.kind = RD then
    assert !controller[k].ret.valid "second read outstanding";
    controller[k].ret.valid := true;
    controller[k].ret.value := memory[head.sector];
    controller[k].rd_pulse := controller[k].rd_pulse + 1;
  else
    memory[head.sector] := head.value;
    controller[k].wr_pulse := controller[k].wr_pulse + 1;
  endif;
end;

rule "return"
  controller[k].ret.valid
==>
begin
  assert slices[k].entry.state = READING & slices[k].entry.read_sent "return for a read that is not outstanding";
  slices[k].entry.value := controller[k].ret.value;
  slices[k].entry.state := STAGED;
  undefine controller[k].ret;
  controller[k].ret.valid := false;
end;

rule "read credit"
  controller[k].rd_pulse > 0
==>
begin
  assert slices[k].rd_credit < RD_CREDITS "read credit beyond the pool";
  slices[k].rd_credit := slices[k].rd_credit + 1;
  controller[k].rd_pulse := controller[k].rd_pulse - 1;
end;

rule "write credit"
  controller[k].wr_pulse > 0
==>
begin
  assert slices[k].wr_credit < WR_CREDITS "write credit beyond the pool";
  slices[k].wr_credit := slices[k].wr_credit + 1;
  controller[k].wr_pulse := controller[k].wr_pulse - 1;
end;

end;

-- core reset, with the controller queues resetting alongside
rule "core reset"
  resets < RESET_LIMIT
==>
begin
  reset_core();
  for s: sector_t do
    reference[s] := memory[s];
  endfor;
  if updating then
    interleave := 1 - interleave;
    updating := false;
  endif;
  resets := resets + 1;
end;

-- settings update with drain
rule "update request"
  !updating & updates < UPDATE_LIMIT
==>
begin
  updating := true;
  updates := updates + 1;
end;

rule "update apply"
  updating & forall k: slice_t do slice_idle(k) endforall
==>
begin
  interleave := 1 - interleave;
  updating := false;
end;

startstate "reset"
begin
  undefine slices;
  undefine controller;
  reset_core();
  for s: sector_t do
    memory[s] := 0;
    reference[s] := 0;
  endfor;
  interleave := 0;
  updating := false;
  issued := 0;
  resets := 0;
  updates := 0;
end;

invariant "memory equals the sequential model when quiet"
  !quiet() | forall s: sector_t do memory[s] = reference[s] endforall;

invariant "one slice per sector"
  forall j: slice_t do forall k: slice_t do
    j = k | slices[j].entry.state = FREE | slices[k].entry.state = FREE
      | slices[j].entry.sector != slices[k].entry.sector
  endforall endforall;

liveness "every request is answered"
  quiet();
