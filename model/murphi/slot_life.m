-- Slot life cycle of one port pair, between two partitions, the link unit and the host

const
  NSLOT: 4;
  QDEPTH: 2;       -- slot queue of a partition
  COUNT_MAX: 2;    -- segments at which a batch closes
  LDEPTH: 2;       -- link event FIFO of a partition
  CDEPTH: 2;       -- completion FIFO
  ERRORS: 1;       -- error close table of a partition
  OWED: 1;         -- error closes owed by completed frames of a partition

type
  Slot: 0..NSLOT-1;
  Part: scalarset(2);
  Count: 0..COUNT_MAX;
  Segments: 1..COUNT_MAX;
  Entry: scalarset(NSLOT);   -- host bookkeeping entry, one per batch it can hold
  ErrorEntry: scalarset(ERRORS);

  -- where a slot is, kept beside the design to check it
  Place: enum { FREE, POPPING, SUPPLIED, QUEUED, OPEN, CLOSED, HELD, RELEASING };

  Batch: record
    newest: Slot;
    oldest: Slot;
    count: Segments;     -- not on the release stream, used by the checks only
  end;

  LinkEvent: record
    slot: Slot;
    prev: Slot;
  end;

  ErrorClose: record
    live: boolean;       -- from the bad frame until decided or dropped
    issued: boolean;
    oldest: Slot;
    batch_open: boolean; -- the batch with the bad frame is still open (check only)
  end;

  -- error close waiting in its frame's queue entry
  OwedClose: record
    oldest: Slot;
    batch_open: boolean; -- check only
  end;

  -- issued error close on its way to the decision stage
  ErrorOp: record
    entry: ErrorEntry;
    oldest: Slot;
    batch_open: boolean; -- check only
  end;

  Partition: record
    supply_valid: boolean;
    supply: Slot;
    queue: array [0..QDEPTH-1] of Slot;
    queue_fill: 0..QDEPTH;
    open: Count;
    newest: Slot;
    oldest: Slot;
    links: array [0..LDEPTH-1] of LinkEvent;
    link_fill: 0..LDEPTH;
    close_valid: boolean;
    close: Batch;
    owed: array [0..OWED-1] of OwedClose;       -- in frame order
    owed_fill: 0..OWED;
    errors: array [ErrorEntry] of ErrorClose;
    pipeline: array [0..ERRORS-1] of ErrorOp;  -- decided in issue order
    pipeline_fill: 0..ERRORS;
  end;

  Held: record
    valid: boolean;
    stale: boolean;      -- completed before the last core reset
    batch: Batch;
  end;

var
  part: array [Part] of Partition;

  -- link unit
  next: array [Slot] of Slot;
  free_empty: boolean;
  free_head: Slot;
  free_tail: Slot;
  built: boolean;
  enable: boolean;       -- SLOT_ENABLE
  turn: Part;
  pop_busy: boolean;
  pop_slot: Slot;
  pop_last: boolean;
  pop_next: Slot;
  cpl: array [0..CDEPTH-1] of Batch;
  cpl_fill: 0..CDEPTH;

  -- host
  held: array [Entry] of Held;
  rel_valid: boolean;
  rel_stale: boolean;
  rel: Batch;
  cleanup: boolean;      -- a core reset happened and SLOT_ENABLE is not yet set
  noticed: boolean;      -- the host knows of that reset

  place: array [Slot] of Place;

procedure ResetCore(first: Part);
begin
  for p: Part do
    undefine part[p];
    part[p].supply_valid := false;
    part[p].queue_fill := 0;
    part[p].open := 0;
    part[p].link_fill := 0;
    part[p].close_valid := false;
    part[p].owed_fill := 0;
    for e: ErrorEntry do
      part[p].errors[e].live := false;
    end;
    part[p].pipeline_fill := 0;
  end;

  -- free-list build, every slot in order
  for s: Slot do
    if s < NSLOT - 1 then
      next[s] := s + 1;
    else
      undefine next[s];
    end;
    place[s] := FREE;
  end;
  free_empty := false;
  free_head := 0;
  free_tail := NSLOT - 1;
  built := false;
  enable := false;
  turn := first;
  pop_busy := false;
  undefine pop_slot;
  undefine pop_last;
  undefine pop_next;
  undefine cpl;
  cpl_fill := 0;
end;

function Popping(s: Slot): boolean;
begin
  if pop_busy then
    return pop_slot = s;
  end;
  return false;
end;

-- the slot that a pop has read is counted as popping, not free
function OnFreeList(s: Slot): boolean;
var
  t: Slot;
begin
  if free_empty | Popping(s) then
    return false;
  end;
  t := free_head;
  for k: 0..NSLOT-1 do
    if t = s then
      return true;
    end;
    if t = free_tail then
      return false;
    end;
    t := next[t];
  end;
  return false;
end;

function FreeListEnds(): boolean;
var
  t: Slot;
begin
  if free_empty then
    return true;
  end;
  t := free_head;
  for k: 0..NSLOT-1 do
    if t = free_tail then
      return true;
    end;
    t := next[t];
  end;
  return false;
end;

function InQueue(p: Part; s: Slot): boolean;
begin
  for k: 0..QDEPTH-1 do
    if k < part[p].queue_fill then
      if part[p].queue[k] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function Supplied(s: Slot): boolean;
begin
  for p: Part do
    if part[p].supply_valid then
      if part[p].supply = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function Queued(s: Slot): boolean;
begin
  for p: Part do
    if InQueue(p, s) then
      return true;
    end;
  end;
  return false;
end;

procedure CloseOpen(p: Part);
begin
  part[p].close_valid := true;
  part[p].close.newest := part[p].newest;
  part[p].close.oldest := part[p].oldest;
  part[p].close.count := part[p].open;
  part[p].open := 0;
  undefine part[p].newest;
  undefine part[p].oldest;
  for k: 0..OWED-1 do
    if k < part[p].owed_fill then
      part[p].owed[k].batch_open := false;
    end;
  end;
  for e: ErrorEntry do
    if part[p].errors[e].live then
      part[p].errors[e].batch_open := false;
    end;
  end;
  for k: 0..ERRORS-1 do
    if k < part[p].pipeline_fill then
      part[p].pipeline[k].batch_open := false;
    end;
  end;
end;

procedure PopOwed(p: Part);
begin
  for k: 0..OWED-1 do
    if k + 1 < part[p].owed_fill then
      part[p].owed[k] := part[p].owed[k + 1];
    end;
  end;
  part[p].owed_fill := part[p].owed_fill - 1;
  undefine part[p].owed[part[p].owed_fill];
end;

-- owed error closes of a batch whose close leaves or is next to leave
procedure DropOwed(p: Part; oldest: Slot);
var
  kept: 0..OWED;
begin
  kept := 0;
  for k: 0..OWED-1 do
    if k < part[p].owed_fill then
      if part[p].owed[k].oldest = oldest then
        assert !part[p].owed[k].batch_open "owed error close dropped while its batch is open";
      else
        part[p].owed[kept] := part[p].owed[k];
        kept := kept + 1;
      end;
    end;
  end;
  for k: 0..OWED-1 do
    if kept <= k & k < part[p].owed_fill then
      undefine part[p].owed[k];
    end;
  end;
  part[p].owed_fill := kept;
end;

procedure FreeError(p: Part; e: ErrorEntry);
begin
  undefine part[p].errors[e];
  part[p].errors[e].live := false;
end;

-- egress holds a close while an error close with its oldest slot is live
function CloseHeld(p: Part): boolean;
begin
  return exists e: ErrorEntry do
    part[p].errors[e].live & part[p].errors[e].oldest = part[p].close.oldest
  endexists;
end;

-- walk a batch from its newest slot, check every segment and move it
procedure MoveBatch(b: Batch; source: Place; target: Place);
var
  s: Slot;
begin
  s := b.newest;
  for k: 1..COUNT_MAX do
    if k <= b.count then
      assert place[s] = source "batch holds a slot that is somewhere else";
      place[s] := target;
      if k < b.count then
        s := next[s];
      else
        assert s = b.oldest "batch list does not end at its oldest slot";
      end;
    end;
  end;
end;

-- The partitions are a symmetric type, so a reset may start the alternation with
-- either one.
ruleset first: Part do
  startstate
  begin
    ResetCore(first);
    for h: Entry do
      undefine held[h];
      held[h].valid := false;
    end;
    rel_valid := false;
    undefine rel_stale;
    undefine rel;
    cleanup := true;
    noticed := true;
  end;

  -- core reset, which the host state and a waiting release survive
  rule "core reset"
    true
  ==>
  begin
    ResetCore(first);
    for h: Entry do
      if held[h].valid then
        held[h].stale := true;
      end;
    end;
    if rel_valid then
      rel_stale := true;
    end;
    cleanup := true;
    noticed := false;
  end;
end;

rule "host notices the reset"
  cleanup & !noticed
==>
begin
  noticed := true;
end;

rule "free list built"
  !built
==>
begin
  built := true;
end;

-- pop, which reads the head entry and then moves the head on
rule "pop starts"
  built & enable & !pop_busy & !free_empty
  & exists q: Part do !part[q].supply_valid endexists
==>
begin
  assert place[free_head] = FREE "slot handed out twice";
  place[free_head] := POPPING;
  pop_busy := true;
  pop_slot := free_head;
  pop_last := free_head = free_tail;
  if !pop_last then
    pop_next := next[free_head];
  end;
end;

rule "pop ends"
  pop_busy & exists q: Part do !part[q].supply_valid endexists
==>
var
  p: Part;
begin
  if pop_last then
    free_empty := true;
    undefine free_head;
    undefine free_tail;
  else
    free_head := pop_next;
  end;

  -- alternate between the partitions when both have room
  if forall q: Part do !part[q].supply_valid endforall then
    p := turn;
    for q: Part do
      if q != p then
        turn := q;
      end;
    end;
  else
    for q: Part do
      if !part[q].supply_valid then
        p := q;
      end;
    end;
  end;
  part[p].supply_valid := true;
  part[p].supply := pop_slot;
  place[pop_slot] := SUPPLIED;
  undefine next[pop_slot];

  pop_busy := false;
  undefine pop_slot;
  undefine pop_last;
  undefine pop_next;
end;

ruleset p: Part do
  -- slot supply into the slot queue
  rule "slot queued"
    part[p].supply_valid & part[p].queue_fill < QDEPTH
  ==>
  begin
    assert place[part[p].supply] = SUPPLIED "supplied slot is somewhere else";
    place[part[p].supply] := QUEUED;
    part[p].queue[part[p].queue_fill] := part[p].supply;
    part[p].queue_fill := part[p].queue_fill + 1;
    part[p].supply_valid := false;
    undefine part[p].supply;
  end;

  -- joining or opening packet takes the queue head
  rule "segment takes a slot"
    part[p].queue_fill > 0 & part[p].link_fill < LDEPTH
    & (part[p].open < COUNT_MAX - 1 | !part[p].close_valid)
  ==>
  var
    s: Slot;
    e: LinkEvent;
  begin
    s := part[p].queue[0];
    for k: 0..QDEPTH-1 do
      if k + 1 < part[p].queue_fill then
        part[p].queue[k] := part[p].queue[k + 1];
      end;
    end;
    part[p].queue_fill := part[p].queue_fill - 1;
    undefine part[p].queue[part[p].queue_fill];
    assert place[s] = QUEUED "queued slot is somewhere else";
    place[s] := OPEN;

    e.slot := s;
    if part[p].open = 0 then
      e.prev := s;
      part[p].oldest := s;
    else
      e.prev := part[p].newest;
    end;
    part[p].newest := s;
    part[p].open := part[p].open + 1;
    part[p].links[part[p].link_fill] := e;
    part[p].link_fill := part[p].link_fill + 1;

    if part[p].open = COUNT_MAX then
      CloseOpen(p);
    end;
  end;

  -- mismatch, age or install closes the open batch
  rule "batch closes"
    part[p].open > 0 & !part[p].close_valid
  ==>
  begin
    CloseOpen(p);
  end;

  -- A bad frame completes after every close decided before it, so the error close
  -- that it owes names either the open batch, with no close waiting, or the batch
  -- whose close waits. The frame queue entry keeps it whatever the table holds.
  rule "bad frame in the open batch"
    part[p].open > 0 & !part[p].close_valid & part[p].owed_fill < OWED
  ==>
  begin
    part[p].owed[part[p].owed_fill].oldest := part[p].oldest;
    part[p].owed[part[p].owed_fill].batch_open := true;
    part[p].owed_fill := part[p].owed_fill + 1;
  end;

  rule "bad frame in the closing batch"
    part[p].close_valid & part[p].owed_fill < OWED
  ==>
  begin
    part[p].owed[part[p].owed_fill].oldest := part[p].close.oldest;
    part[p].owed[part[p].owed_fill].batch_open := false;
    part[p].owed_fill := part[p].owed_fill + 1;
  end;

  -- Owed error closes are dropped on the same terms as waiting table entries, all
  -- at once, because the frame queue compares every entry.
  rule "owed error closes dropped"
    part[p].close_valid
    & exists k: 0..OWED-1 do
        k < part[p].owed_fill & part[p].owed[k].oldest = part[p].close.oldest
      endexists
  ==>
  begin
    DropOwed(p, part[p].close.oldest);
  end;

  ruleset e: ErrorEntry do
    -- oldest owed error close moves into a free table entry
    rule "owed error close enters the table"
      part[p].owed_fill > 0 & !part[p].errors[e].live
    ==>
    begin
      part[p].errors[e].live := true;
      part[p].errors[e].issued := false;
      part[p].errors[e].oldest := part[p].owed[0].oldest;
      part[p].errors[e].batch_open := part[p].owed[0].batch_open;
      PopOwed(p);
    end;

    -- waiting error closes issue in any order
    rule "error close issued"
      part[p].errors[e].live & !part[p].errors[e].issued
    ==>
    begin
      part[p].errors[e].issued := true;
      part[p].pipeline[part[p].pipeline_fill].entry := e;
      part[p].pipeline[part[p].pipeline_fill].oldest := part[p].errors[e].oldest;
      part[p].pipeline[part[p].pipeline_fill].batch_open := part[p].errors[e].batch_open;
      part[p].pipeline_fill := part[p].pipeline_fill + 1;
    end;

    -- A close event held by a waiting error close is already decided and has
    -- closed that error close's batch, so the error close is dropped.
    rule "error close dropped"
      part[p].errors[e].live & !part[p].errors[e].issued & part[p].close_valid
      & part[p].errors[e].oldest = part[p].close.oldest
    ==>
    begin
      assert !part[p].errors[e].batch_open "error close dropped while its batch is open";
      FreeError(p, e);
    end;
  end;

  -- Error close decided, acting only on an open batch with that oldest slot. Its
  -- table entry is freed by index.
  rule "error close decided"
    part[p].pipeline_fill > 0
  ==>
  var
    op: ErrorOp;
  begin
    op := part[p].pipeline[0];
    if part[p].open > 0 & part[p].oldest = op.oldest then
      assert op.batch_open "error close hit a newer batch that reuses the slot";
      assert !part[p].close_valid "error close found a close waiting";
      CloseOpen(p);
    end;
    FreeError(p, op.entry);
    for k: 0..ERRORS-1 do
      if k + 1 < part[p].pipeline_fill then
        part[p].pipeline[k] := part[p].pipeline[k + 1];
      end;
    end;
    part[p].pipeline_fill := part[p].pipeline_fill - 1;
    undefine part[p].pipeline[part[p].pipeline_fill];
  end;

  -- link event writes the new segment's entry
  rule "link event"
    part[p].link_fill > 0
  ==>
  var
    e: LinkEvent;
  begin
    e := part[p].links[0];
    for k: 0..LDEPTH-1 do
      if k + 1 < part[p].link_fill then
        part[p].links[k] := part[p].links[k + 1];
      end;
    end;
    part[p].link_fill := part[p].link_fill - 1;
    undefine part[p].links[part[p].link_fill];
    assert place[e.slot] = OPEN | place[e.slot] = CLOSED "link event for a slot outside a batch";
    if e.prev != e.slot then
      next[e.slot] := e.prev;
    end;
  end;

  -- A close event becomes a completion after every earlier link event, and egress
  -- holds it while an error close for the same batch is live.
  rule "close event"
    part[p].close_valid & part[p].link_fill = 0 & cpl_fill < CDEPTH
    & !CloseHeld(p)
  ==>
  begin
    MoveBatch(part[p].close, OPEN, CLOSED);

    -- An owed error close would otherwise outlive its batch and could close a newer
    -- one that reuses the slot.
    DropOwed(p, part[p].close.oldest);

    cpl[cpl_fill] := part[p].close;
    cpl_fill := cpl_fill + 1;
    part[p].close_valid := false;
    undefine part[p].close;
  end;
end;

-- host takes a completion and owns its slots
ruleset h: Entry do
  rule "completion to host"
    cpl_fill > 0 & !held[h].valid
  ==>
  begin
    MoveBatch(cpl[0], CLOSED, HELD);
    held[h].valid := true;
    held[h].stale := false;
    held[h].batch := cpl[0];
    for k: 0..CDEPTH-1 do
      if k + 1 < cpl_fill then
        cpl[k] := cpl[k + 1];
      end;
    end;
    cpl_fill := cpl_fill - 1;
    undefine cpl[cpl_fill];
  end;

  -- a host that has not yet seen the reset may still release a stale batch
  rule "host releases"
    held[h].valid & !rel_valid & (!held[h].stale | !noticed)
  ==>
  begin
    if !held[h].stale then
      MoveBatch(held[h].batch, HELD, RELEASING);
    end;
    rel_valid := true;
    rel_stale := held[h].stale;
    rel := held[h].batch;
    undefine held[h];
    held[h].valid := false;
  end;

  rule "host drops a stale batch"
    held[h].valid & held[h].stale & noticed
  ==>
  begin
    undefine held[h];
    held[h].valid := false;
  end;
end;

-- host sets SLOT_ENABLE once it holds nothing from before the reset
rule "host sets SLOT_ENABLE"
  noticed & built & !(rel_valid & rel_stale)
  & forall h: Entry do !(held[h].valid & held[h].stale) endforall
==>
begin
  enable := true;
  cleanup := false;
  noticed := false;
end;

-- release, discarded before SLOT_ENABLE and else spliced onto the free list
rule "release"
  rel_valid & built & (!enable | !pop_busy)
==>
begin
  if enable then
    assert !rel_stale "release from before the core reset reached the free list";
    MoveBatch(rel, RELEASING, FREE);
    if free_empty then
      free_head := rel.newest;
      free_tail := rel.oldest;
      free_empty := false;
    else
      next[rel.oldest] := free_head;
      free_head := rel.newest;
    end;
  end;
  rel_valid := false;
  undefine rel_stale;
  undefine rel;
end;

-- every slot is in exactly the one place that the checks record
invariant "free list holds exactly the free slots"
  FreeListEnds() & forall s: Slot do (place[s] = FREE) = OnFreeList(s) endforall;

invariant "supply, queue and pop registers hold exactly their slots"
  forall s: Slot do
    (place[s] = POPPING) = Popping(s)
    & (place[s] = SUPPLIED) = Supplied(s)
    & (place[s] = QUEUED) = Queued(s)
  endforall;

liveness "every slot can return to the free list with supply running"
  enable & forall s: Slot do place[s] = FREE endforall;
