-- List walk and read ID model

const
  -- The back end may complete a command while its walk still runs. The
  -- second run allows that only after the walk has ended, because an early
  -- completion cancels the walk and so could hide a deadlock. That run has
  -- as many slots as IDs, so that split descriptors could hold every ID
  -- without their limit, and shorter walks to stay within the time limit.
  EARLY_COMPLETION: true;

  SLOTS: EARLY_COMPLETION ? 2 : 3;
  IDS: 3;
  WALKERS: 2;
  CHUNKS: EARLY_COMPLETION ? 3 : 2;
  QUEUED_MAX: 1;

  -- One SQE read arrives at some point of the walks. While it waits for its
  -- ID, list reads are held back unless they leave the two free IDs that it
  -- needs, completing reads included. The hold can time out and yield to
  -- one list read.
  SQE_READ: true;
  YIELD: true;

  -- First halves of split descriptors hold at most half of the IDs
  SPLIT_LIMIT: 1;

  -- Fault switches, all false in the design. NO_RESERVED_ID: an ordinary
  -- read may take the last free ID. PENDING_FIFO: walk_ctl dispatches
  -- returned chunks in return order only. SPLIT_LIMIT of IDS lets first
  -- halves hold every ID, and YIELD false keeps the hold on until the SQE
  -- read issues.
  NO_RESERVED_ID: false;
  PENDING_FIFO: false;

type
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  walker_t: scalarset(WALKERS);
  -- chunk sequence numbers wrap at 4, enough for the chunks in flight
  seq_t: 0..3;
  left_t: 0..CHUNKS;
  count_t: 0..IDS;
  queued_t: 0..QUEUED_MAX;
  generation_t: 0..1;

  slot_state_t: enum {SLOT_IDLE, SLOT_WALK, SLOT_CANCEL};
  request_t: enum {REQUEST_NONE, REQUEST_ORDINARY, REQUEST_COMPLETING};
  sqe_state_t: enum {SQE_NONE, SQE_WAITING, SQE_ISSUED, SQE_DONE};

  -- how a chunk ends, decided when it is requested
  end_t: enum {END_MORE, END_POINTER, END_SPLIT, END_LAST};

  slot_record_t: record
    state: slot_state_t;
    generation: generation_t;
    request: request_t;
    next_seq: seq_t;
    left: left_t;
    expected: seq_t;
    walk_state: seq_t;
    queued: queued_t;
    ended: boolean;
  end;

  id_record_t: record
    busy: boolean;
    sqe: boolean;
    slot: slot_t;
    generation: generation_t;
    seq: seq_t;
    ending: end_t;
    completing: boolean;
    cancelled: boolean;
    returned: boolean;
    running: boolean;
    held: boolean;
  end;

  walker_record_t: record
    busy: boolean;
    id: id_t;
    loaded: seq_t;
  end;

var
  slot: array [slot_t] of slot_record_t;
  table: array [id_t] of id_record_t;
  walker: array [walker_t] of walker_record_t;
  fifo: array [count_t] of id_t;
  fifo_count: count_t;
  sqe: sqe_state_t;
  yielding: boolean;

function free_ids(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if !table[i].busy then n := n + 1; endif;
  end;
  return n;
end;

function list_busy(): boolean;
begin
  return exists i: id_t do table[i].busy & !table[i].sqe end;
end;

function first_halves(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if table[i].busy & !table[i].sqe & !table[i].cancelled & table[i].ending = END_SPLIT then
      n := n + 1;
    endif;
  end;
  return n;
end;

function slot_job(s: slot_t): boolean;
begin
  return exists w: walker_t do walker[w].busy & table[walker[w].id].slot = s end;
end;

function pending(i: id_t): boolean;
begin
  return table[i].busy & !table[i].sqe & table[i].returned & !table[i].cancelled
    & !table[i].running & !table[i].held;
end;

function next_seq(n: seq_t): seq_t;
begin
  return (n + 1) % 4;
end;

procedure free_id(i: id_t);
begin
  undefine table[i];
  table[i].busy := false;
end;

procedure fifo_remove(i: id_t);
var k: count_t; found: boolean;
begin
  found := false;
  for j: count_t do
    if j < fifo_count & fifo[j] = i then found := true; k := j; endif;
  end;
  if found then
    for j: count_t do
      if j >= k & j + 1 < fifo_count then fifo[j] := fifo[j + 1]; endif;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  endif;
end;

-- Stop a walk: cancel every list read of the slot. A read that has returned
-- is freed at once, one still outstanding at its last beat.
procedure cancel_reads(s: slot_t);
begin
  slot[s].request := REQUEST_NONE;
  undefine slot[s].next_seq;
  slot[s].left := 0;
  for i: id_t do
    if table[i].busy & !table[i].sqe & table[i].slot = s & !table[i].cancelled then
      table[i].cancelled := true;
      if table[i].returned & !table[i].running then
        if PENDING_FIFO then fifo_remove(i); endif;
        free_id(i);
      endif;
    endif;
  end;
end;

startstate "reset"
  for s: slot_t do
    undefine slot[s];
    slot[s].state := SLOT_IDLE;
    slot[s].generation := 0;
  end;
  for i: id_t do free_id(i); end;
  for w: walker_t do
    undefine walker[w];
    walker[w].busy := false;
  end;
  undefine fifo;
  fifo_count := 0;
  sqe := SQE_NONE;
  yielding := false;
end;

ruleset s: slot_t do

  -- A new command in the slot starts its walk, which needs list reads.
  rule "walk starts"
    slot[s].state = SLOT_IDLE
  ==>
    slot[s].state := SLOT_WALK;
    slot[s].generation := 1 - slot[s].generation;
    slot[s].request := REQUEST_ORDINARY;
    slot[s].next_seq := 0;
    slot[s].left := CHUNKS;
    slot[s].expected := 0;
    slot[s].walk_state := 0;
    slot[s].queued := 0;
    slot[s].ended := false;
  end;

  ruleset i: id_t; ending: end_t do
    rule "list read issued"
      slot[s].state = SLOT_WALK & slot[s].request != REQUEST_NONE & !table[i].busy
      & (ending = END_LAST) = (slot[s].left = 1)
      & !(ending = END_SPLIT & slot[s].request = REQUEST_COMPLETING)
      & (NO_RESERVED_ID | slot[s].request = REQUEST_COMPLETING | free_ids() >= 2)
      & (ending != END_SPLIT | first_halves() < SPLIT_LIMIT)
      & (sqe != SQE_WAITING | yielding | free_ids() >= 3)
    ==>
      yielding := false;
      table[i].busy := true;
      table[i].sqe := false;
      table[i].slot := s;
      table[i].generation := slot[s].generation;
      table[i].seq := slot[s].next_seq;
      table[i].ending := ending;
      table[i].completing := slot[s].request = REQUEST_COMPLETING;
      table[i].cancelled := false;
      table[i].returned := false;
      table[i].running := false;
      table[i].held := false;
      slot[s].next_seq := next_seq(slot[s].next_seq);
      slot[s].left := slot[s].left - 1;

      -- The next read inside the same page, and the second read of a split
      -- descriptor, are requested at once. After a pointer the turn logic
      -- requests it at the last beat.
      switch ending
      case END_MORE:
        slot[s].request := REQUEST_ORDINARY;
      case END_SPLIT:
        slot[s].request := REQUEST_COMPLETING;
      else
        slot[s].request := REQUEST_NONE;
      endswitch;
      if ending = END_LAST then
        undefine slot[s].next_seq;
      endif;
    end;
  end;

  rule "descriptor leaves"
    slot[s].state != SLOT_IDLE & slot[s].queued > 0
  ==>
    slot[s].queued := slot[s].queued - 1;
  end;

  -- A completion for the slot stops its walk.
  rule "completion stops the walk"
    slot[s].state = SLOT_WALK & (EARLY_COMPLETION | slot[s].ended)
  ==>
    slot[s].state := SLOT_CANCEL;
    cancel_reads(s);
    for w: walker_t do
      if walker[w].busy & table[walker[w].id].slot = s then
        free_id(walker[w].id);
        undefine walker[w];
        walker[w].busy := false;
      endif;
    end;
  end;

  rule "walk done"
    slot[s].state = SLOT_CANCEL & slot[s].queued = 0 & !slot_job(s)
    & !exists i: id_t do table[i].busy & !table[i].sqe & table[i].slot = s & !table[i].cancelled end
  ==>
    undefine slot[s].request;
    undefine slot[s].next_seq;
    undefine slot[s].left;
    undefine slot[s].expected;
    undefine slot[s].walk_state;
    undefine slot[s].queued;
    undefine slot[s].ended;
    slot[s].state := SLOT_IDLE;
  end;

end;

ruleset i: id_t do

  -- Reads return in any order. A cancelled one is freed at its last beat.
  rule "last beat of a read"
    table[i].busy & !table[i].sqe & !table[i].returned
  ==>
  var s: slot_t;
  begin
    s := table[i].slot;
    if table[i].cancelled then
      free_id(i);
    else
      table[i].returned := true;
      if PENDING_FIFO then
        fifo[fifo_count] := i;
        fifo_count := fifo_count + 1;
      endif;
      if table[i].ending = END_POINTER then
        assert slot[s].request = REQUEST_NONE "turn finds a read already requested";
        slot[s].request := REQUEST_ORDINARY;
      endif;
    endif;
  end;

  -- walk_ctl starts a job for the chunk the slot expects next.
  ruleset w: walker_t do
    rule "job dispatched"
      pending(i) & !walker[w].busy
      & table[i].seq = slot[table[i].slot].expected
      & !slot_job(table[i].slot)
      & (!PENDING_FIFO | fifo[0] = i)
    ==>
    var s: slot_t;
    begin
      s := table[i].slot;
      assert slot[s].state = SLOT_WALK & table[i].generation = slot[s].generation
        "chunk of an old command wakes a walker";
      assert slot[s].walk_state = table[i].seq "walk state lost a save";
      walker[w].busy := true;
      walker[w].id := i;
      walker[w].loaded := slot[s].walk_state;
      slot[s].expected := next_seq(slot[s].expected);
      table[i].running := true;
      if PENDING_FIFO then fifo_remove(i); endif;
    end;

    -- The job emits its descriptors, saves the walk state and frees its ID.
    -- The ID of a split descriptor's first read is kept until the job of the
    -- second read has used it.
    rule "job ends"
      walker[w].busy & walker[w].id = i & slot[table[i].slot].queued < QUEUED_MAX
    ==>
    var s: slot_t;
    begin
      s := table[i].slot;
      slot[s].queued := slot[s].queued + 1;
      slot[s].walk_state := next_seq(walker[w].loaded);
      if table[i].completing then
        for h: id_t do
          if table[h].busy & !table[h].sqe & table[h].slot = s & table[h].held then free_id(h); endif;
        end;
      endif;
      if table[i].ending = END_LAST then
        slot[s].ended := true;
      endif;
      if table[i].ending = END_SPLIT then
        table[i].running := false;
        table[i].held := true;
      else
        free_id(i);
      endif;
      undefine walker[w];
      walker[w].busy := false;
    end;

    -- A bad descriptor ends the walk early with an error descriptor.
    rule "job ends with an error"
      walker[w].busy & walker[w].id = i & slot[table[i].slot].queued < QUEUED_MAX
    ==>
    var s: slot_t;
    begin
      s := table[i].slot;
      slot[s].queued := slot[s].queued + 1;
      slot[s].ended := true;
      free_id(i);
      undefine walker[w];
      walker[w].busy := false;
      cancel_reads(s);
    end;
  end;

end;

-- The SQE read leaves the reserved ID while list reads are in flight. Its ID
-- is freed by the mover, which never waits for a list read.
rule "SQE read arrives"
  SQE_READ & sqe = SQE_NONE
==>
  sqe := SQE_WAITING;
end;

-- The hold times out, and SQE reads wait until a list read has issued or
-- the yield times out in turn.
rule "hold yields"
  YIELD & sqe = SQE_WAITING & !yielding & free_ids() < 3
==>
  yielding := true;
end;

rule "yield times out"
  yielding
==>
  yielding := false;
end;

ruleset i: id_t do
  rule "SQE read issued"
    sqe = SQE_WAITING & !yielding & !table[i].busy & free_ids() >= (list_busy() ? 2 : 1)
  ==>
    table[i].busy := true;
    table[i].sqe := true;
    sqe := SQE_ISSUED;
  end;

  rule "mover frees the SQE read"
    table[i].busy & table[i].sqe
  ==>
    free_id(i);
    sqe := SQE_DONE;
  end;
end;

invariant "one job per slot"
  forall w1: walker_t do forall w2: walker_t do
    w1 = w2 | !walker[w1].busy | !walker[w2].busy
    | table[walker[w1].id].slot != table[walker[w2].id].slot
  end end;

invariant "walker holds a running ID"
  forall w: walker_t do
    !walker[w].busy | table[walker[w].id].busy & table[walker[w].id].running
  end;

invariant "cancelled ID freed once returned"
  forall i: id_t do
    !(table[i].busy & !table[i].sqe & table[i].cancelled & table[i].returned)
  end;

liveness "every ID is freed"
  forall i: id_t do !table[i].busy end;

liveness "every SQE read issues"
  sqe != SQE_WAITING;

liveness "every walk ends"
  forall s: slot_t do slot[s].state = SLOT_IDLE end;
