-- Context read-modify-write pipeline

const
  QUEUES: 2;
  SQ_LAST: 1;
  DOORBELL_ENTRIES: 2;

  -- writes of the last cycles kept for forwarding, besides the P3 result
  HISTORY_DEPTH: 2;

  -- Fault switches, false in the design. COALESCE: a later word to a queue
  -- overwrites its waiting word (the table of Release 1.0). TAKE_NEWEST: a
  -- fetch takes the newest waiting word of its queue instead of the oldest.
  COALESCE: false;
  TAKE_NEWEST: false;

type
  queue_t: scalarset(QUEUES);
  index_t: 0..SQ_LAST;
  value_t: 0..SQ_LAST+1;
  entry_t: 0..DOORBELL_ENTRIES-1;
  entry_or_none_t: 0..DOORBELL_ENTRIES;
  -- words owed to a queue; one more than the table, so that a fault that
  -- loses a word is seen by the invariant and not by an overflow
  owed_t: 0..DOORBELL_ENTRIES;
  owed_count_t: 0..DOORBELL_ENTRIES+1;
  age_t: 0..HISTORY_DEPTH-1;

  kind_t: enum {REQ_DOORBELL, REQ_FETCH, REQ_CFG_WRITE};
  cfg_op_t: enum {CFG_NONE, CFG_CREATE, CFG_DELETE};

  row_t: record
    valid: boolean;
    head: index_t;
    tail: index_t;
  end;

  flags_t: record
    valid: boolean;
    not_empty: boolean;
  end;

  request_t: record
    kind: kind_t;
    queue: queue_t;
    doorbell: value_t;
    create: boolean;
    -- the reference's judgement of the doorbell: false for an invalid word
    doorbell_ok: boolean;
  end;

  stage_t: record
    busy: boolean;
    request: request_t;
    forwarded: boolean;
    data: row_t;
  end;

  written_t: record
    busy: boolean;
    queue: queue_t;
    row: row_t;
  end;

  pending_t: record
    busy: boolean;
    queue: queue_t;
    value: value_t;
  end;

var
  ram: array [queue_t] of row_t;
  flags: array [queue_t] of flags_t;
  table: array [entry_t] of pending_t;

  p1: stage_t;
  p2: stage_t;
  p3: stage_t;
  p3_result: row_t;
  history: array [age_t] of written_t;

  -- reference: every request applied at once in issue order, and the
  -- doorbell words of each queue accepted and not yet taken, in order of
  -- arrival
  reference: array [queue_t] of row_t;
  owed: array [queue_t] of array [owed_t] of value_t;
  owed_count: array [queue_t] of owed_count_t;

function empty_row(): row_t;
var r: row_t;
begin
  r.valid := false;
  r.head := 0;
  r.tail := 0;
  return r;
end;

function flags_of(r: row_t): flags_t;
var f: flags_t;
begin
  f.valid := r.valid;
  f.not_empty := r.valid & r.head != r.tail;
  return f;
end;

-- Judge a doorbell. One to a deleted queue or with a value above SQ_LAST
-- is invalid, is reported and leaves the row unchanged.
function doorbell_valid(r: row_t; v: value_t): boolean;
begin
  return r.valid & v <= SQ_LAST;
end;

function apply_doorbell(r: row_t; v: value_t): row_t;
var n: row_t;
begin
  n := r;
  if doorbell_valid(r, v) then
    n.tail := v;
  endif;
  return n;
end;

-- Modify step of P2 for the SQ context. A doorbell taken at issue goes
-- first. The operation is a fetch, which advances the fetch head by one
-- entry while the SQ is not empty.
function modify(r: row_t; q: request_t): row_t;
var n: row_t;
begin
  n := r;
  if !isundefined(q.doorbell) then
    n := apply_doorbell(n, q.doorbell);
  endif;
  switch q.kind
  case REQ_FETCH:
    if n.valid & n.head != n.tail then
      if n.head = SQ_LAST then n.head := 0; else n.head := n.head + 1; endif;
    endif;
  case REQ_CFG_WRITE:
    if q.create then
      n.valid := true;
      n.head := 0;
      n.tail := 0;
    else
      n := empty_row();
    endif;
  else
  endswitch;
  return n;
end;

function in_flight(q: queue_t): boolean;
begin
  return (p1.busy & p1.request.queue = q)
    | (p2.busy & p2.request.queue = q)
    | (p3.busy & p3.request.queue = q);
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.busy := false;
end;

procedure clear_pending(var p: pending_t);
begin
  undefine p;
  p.busy := false;
end;

-- Newest earlier result for a forwarded request in P2
function forward_source(q: queue_t): row_t;
var r: row_t; found: boolean;
begin
  found := false;
  if p3.busy & p3.request.queue = q then
    r := p3_result;
    found := true;
  endif;
  for a: age_t do
    if !found & history[a].busy & history[a].queue = q then
      r := history[a].row;
      found := true;
    endif;
  end;
  assert found "forwarded row not in the write history";
  return r;
end;

-- The table is kept in order of arrival, entry 0 the oldest. The oldest
-- waiting word of a queue, or with TAKE_NEWEST its newest. DOORBELL_ENTRIES
-- stands for no entry.
function table_entry(q: queue_t): entry_or_none_t;
var e: entry_or_none_t;
begin
  e := DOORBELL_ENTRIES;
  for i: entry_t do
    if table[i].busy & table[i].queue = q & (e = DOORBELL_ENTRIES | TAKE_NEWEST) then
      e := i;
    endif;
  end;
  return e;
end;

function table_full(): boolean;
begin
  return forall i: entry_t do table[i].busy end;
end;

procedure remove_entry(i: entry_t);
begin
  for j: entry_t do
    if j >= i & j < DOORBELL_ENTRIES - 1 then
      table[j] := table[j + 1];
    endif;
  end;
  clear_pending(table[DOORBELL_ENTRIES - 1]);
end;

procedure add_entry(q: queue_t; v: value_t);
var done: boolean;
begin
  done := false;
  for i: entry_t do
    if !done & !table[i].busy then
      table[i].busy := true;
      table[i].queue := q;
      table[i].value := v;
      done := true;
    endif;
  end;
  assert done "doorbell table overflow";
end;

-- The reference takes the oldest owed word of a queue
function owed_first(q: queue_t): value_t;
begin
  assert owed_count[q] > 0 "doorbell taken that never arrived";
  return owed[q][0];
end;

procedure owe(q: queue_t; v: value_t);
begin
  assert owed_count[q] <= DOORBELL_ENTRIES "doorbell words owed beyond the model";
  owed[q][owed_count[q]] := v;
  owed_count[q] := owed_count[q] + 1;
end;

procedure pay(q: queue_t);
begin
  for k: owed_t do
    if k + 1 < owed_count[q] then
      owed[q][k] := owed[q][k + 1];
    else
      undefine owed[q][k];
    endif;
  end;
  owed_count[q] := owed_count[q] - 1;
end;

startstate "reset"
  for q: queue_t do
    ram[q] := empty_row();
    flags[q] := flags_of(ram[q]);
    reference[q] := ram[q];
    undefine owed[q];
    owed_count[q] := 0;
  end;
  for i: entry_t do clear_pending(table[i]); end;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  undefine p3_result;
  for a: age_t do
    undefine history[a];
    history[a].busy := false;
  end;
end;

-- One clock cycle. A request that does not issue, and a doorbell that the
-- table cannot take, stay with their sender. Offering them again in a later
-- cycle is the same, so no input register is kept.
procedure cycle(
  cfg_offer: cfg_op_t; cfg_queue: queue_t;
  fetch_offer: boolean; fetch_queue: queue_t;
  doorbell_offer: boolean; doorbell_queue: queue_t; doorbell_value: value_t);
var
  issue: request_t;
  issuing: boolean;
  forwarded: boolean;
  leaving: entry_or_none_t;
  entry: entry_or_none_t;
  source: row_t;
  result: row_t;
  judged_valid: boolean;
  new_p1: stage_t;
  new_p3: stage_t;
begin
  -- choose the request to issue: cfg, then fetch, then oldest doorbell
  issuing := false;
  leaving := DOORBELL_ENTRIES;
  undefine issue;
  if cfg_offer != CFG_NONE then
    issue.kind := REQ_CFG_WRITE;
    issue.queue := cfg_queue;
    issue.create := cfg_offer = CFG_CREATE;
    issuing := true;
  elsif fetch_offer then
    issue.kind := REQ_FETCH;
    issue.queue := fetch_queue;
    issuing := true;
  elsif table[0].busy then
    issue.kind := REQ_DOORBELL;
    issue.queue := table[0].queue;
    issue.doorbell := table[0].value;
    leaving := 0;
    issuing := true;
  endif;

  -- a read needs the port, which the request in P3 is writing
  forwarded := false;
  if issuing then
    forwarded := in_flight(issue.queue);
    if !forwarded & p3.busy then
      issuing := false;
      leaving := DOORBELL_ENTRIES;
    endif;
  endif;

  -- a fetch takes the oldest pending doorbell of its row
  if issuing & issue.kind = REQ_FETCH then
    entry := table_entry(issue.queue);
    if entry != DOORBELL_ENTRIES then
      issue.doorbell := table[entry].value;
      leaving := entry;
    endif;
  endif;

  -- P2: take the row and modify it
  clear_stage(new_p3);
  undefine result;
  if p2.busy then
    if p2.forwarded then
      source := forward_source(p2.request.queue);
    else
      source := p2.data;
    endif;
    -- judge the doorbell against the row, and raise an event if invalid
    if !isundefined(p2.request.doorbell) then
      judged_valid := doorbell_valid(source, p2.request.doorbell);
      assert judged_valid | !p2.request.doorbell_ok "valid doorbell reported as invalid";
      assert !judged_valid | p2.request.doorbell_ok "invalid doorbell not reported";
    endif;
    result := modify(source, p2.request);
    -- P3 needs only the queue; the rest would only tell equal states apart
    new_p3.busy := true;
    new_p3.request.queue := p2.request.queue;
  endif;

  -- P0: issue, reading the SRAM unless forwarded
  clear_stage(new_p1);
  if issuing then
    new_p1.busy := true;
    new_p1.request := issue;
    new_p1.forwarded := forwarded;
    if !forwarded then
      new_p1.data := ram[issue.queue];
    endif;
    -- the reference judges the oldest owed word of the queue on its own
    if !isundefined(issue.doorbell) then
      assert issue.doorbell = owed_first(issue.queue) "doorbell taken out of order";
      new_p1.request.doorbell_ok := doorbell_valid(reference[issue.queue], issue.doorbell);
      pay(issue.queue);
    endif;
    reference[issue.queue] := modify(reference[issue.queue], issue);
  endif;

  -- P3: write the SRAM and the flags, and age the write history
  for a: age_t do
    if a > 0 then history[HISTORY_DEPTH - a] := history[HISTORY_DEPTH - a - 1]; endif;
  end;
  if p3.busy then
    ram[p3.request.queue] := p3_result;
    flags[p3.request.queue] := flags_of(p3_result);
    history[0].busy := true;
    history[0].queue := p3.request.queue;
    history[0].row := p3_result;
  else
    undefine history[0];
    history[0].busy := false;
  endif;

  -- doorbell input: every word takes a free entry as the youngest. A full
  -- table holds the input, and an entry that leaves is free only from the
  -- next cycle. With COALESCE a word overwrites its queue's waiting word,
  -- and one that arrives as that word leaves renews the entry as the
  -- youngest (Release 1.0).
  if doorbell_offer & !table_full() then
    entry := table_entry(doorbell_queue);
    if COALESCE & entry != DOORBELL_ENTRIES & entry != leaving then
      table[entry].value := doorbell_value;
      owe(doorbell_queue, doorbell_value);
    elsif COALESCE & entry != DOORBELL_ENTRIES then
      remove_entry(leaving);
      leaving := DOORBELL_ENTRIES;
      add_entry(doorbell_queue, doorbell_value);
      owe(doorbell_queue, doorbell_value);
    else
      add_entry(doorbell_queue, doorbell_value);
      owe(doorbell_queue, doorbell_value);
    endif;
  endif;
  if leaving != DOORBELL_ENTRIES then
    remove_entry(leaving);
  endif;

  -- advance the stages
  p3 := new_p3;
  p3_result := result;
  p2 := p1;
  p1 := new_p1;
end;

-- Compared field by field: the verifier cannot compare a record that a
-- function returns inside an invariant.
function flags_match(q: queue_t): boolean;
begin
  return flags[q].valid = ram[q].valid
    & flags[q].not_empty = (ram[q].valid & ram[q].head != ram[q].tail);
end;

-- Offers in one cycle: none, one request, a fetch with a doorbell, or a
-- cfg write with a fetch. Other pairs add no case the pipeline treats apart.
rule "clock"
  true
==>
var q: queue_t; v: value_t;
begin
  undefine q;
  undefine v;
  cycle(CFG_NONE, q, false, q, false, q, v);
end;

ruleset q: queue_t do
  ruleset create: boolean do
    rule "clock, cfg write"
      true
    ==>
    var v: value_t;
    begin
      undefine v;
      cycle(create ? CFG_CREATE : CFG_DELETE, q, false, q, false, q, v);
    end;

    ruleset other: queue_t do
      rule "clock, cfg write and fetch"
        true
      ==>
      var v: value_t;
      begin
        undefine v;
        cycle(create ? CFG_CREATE : CFG_DELETE, q, true, other, false, q, v);
      end;
    end;
  end;

  rule "clock, fetch"
    true
  ==>
  var v: value_t;
  begin
    undefine v;
    cycle(CFG_NONE, q, true, q, false, q, v);
  end;

  ruleset v: value_t do
    rule "clock, doorbell"
      true
    ==>
      cycle(CFG_NONE, q, false, q, true, q, v);
    end;

    ruleset other: queue_t do
      rule "clock, fetch and doorbell"
        true
      ==>
        cycle(CFG_NONE, q, true, other, true, q, v);
      end;
    end;
  end;
end;

invariant "flags equal the row"
  forall q: queue_t do flags_match(q) end;

-- A lost update, a stale read or a write out of order leaves a row that
-- differs from the reference once its updates have drained.
invariant "no update lost"
  forall q: queue_t do in_flight(q) | ram[q] = reference[q] end;

-- The table holds every owed word of each queue, in order of arrival:
-- the k-th entry of a queue holds its k-th owed word.
function table_holds_owed(q: queue_t): boolean;
var k: owed_count_t;
begin
  k := 0;
  for i: entry_t do
    if table[i].busy & table[i].queue = q then
      if k >= owed_count[q] then return false; endif;
      if table[i].value != owed[q][k] then return false; endif;
      k := k + 1;
    endif;
  end;
  return k = owed_count[q];
end;

invariant "pending doorbell kept"
  forall q: queue_t do table_holds_owed(q) end;

liveness "pending doorbells issue"
  forall i: entry_t do !table[i].busy end;
