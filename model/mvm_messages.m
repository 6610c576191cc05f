-- ============================================================================
-- mvm_messages.m  Insert, fence and walk messages of one partition
-- ============================================================================

const
  SLOT_COUNT     : 3;
  WALK_COUNT     : 2;
  QUEUE_DEPTH    : 3;
  LAST_COMMIT    : 4;
  HOP_LIMIT      : 3;

  -- variants
  ENGINE_FENCES      : true;
  FENCE_AT_FRONT     : true;
  HIT_AT_SNAPSHOT    : true;
  WALK_USES_SNAPSHOT : true;
  END_RELEASES_FENCE : true;
  CHECK_REUSED_SLOT  : true;

type
  SlotId      : scalarset(SLOT_COUNT);
  WalkId      : scalarset(WALK_COUNT);
  Stamp       : 0..LAST_COMMIT;
  HopCount    : 0..HOP_LIMIT;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  QueueCount  : 0..QUEUE_DEPTH;
  Sequence    : 0..QUEUE_DEPTH;
  RowId       : scalarset(2);

  -- The row field is a checker tag. A delta bank stores no row.
  Version : record
    row         : RowId;
    commit      : Stamp;
    next        : SlotId;
    next_valid  : boolean;
  end;

  HeadEntry : record
    valid       : boolean;
    row         : RowId;
    pointer     : SlotId;
  end;

  InsertKind : enum { VERSION_WRITE, HEAD_WRITE, FENCE };

  Insert : record
    kind        : InsertKind;
    sequence    : Sequence;
    slot        : SlotId;
    version     : Version;
    reuse       : boolean;
    head        : HeadEntry;
    sampled     : boolean;
    waits       : array [WalkId] of boolean;
  end;

  WalkMessage : enum { IDLE, HOP };

  Walk : record
    message     : WalkMessage;
    row         : RowId;
    snapshot    : Stamp;
    start       : SlotId;
    pointer     : SlotId;
    hops        : HopCount;
    stale       : array [SlotId] of boolean;
    read_stale  : boolean;
    allowed     : array [Stamp] of boolean;
  end;

var
  head          : HeadEntry;
  slots         : array [SlotId] of Version;
  queue         : array [QueueIndex] of Insert;
  queued        : QueueCount;
  applied       : Sequence;
  walks         : array [WalkId] of Walk;

  -- transaction engine
  dirty         : array [SlotId] of boolean;
  pending       : boolean;
  pending_slot  : SlotId;
  pending_row   : RowId;
  next_commit   : 1..LAST_COMMIT+1;

-- ============================================================================
-- Engine view: the partition state once every queued insert is applied
-- ============================================================================

function engine_head(): HeadEntry;
var entry: HeadEntry;
begin
  entry := head;
  for i: QueueIndex do
    if i < queued then
      if queue[i].kind = HEAD_WRITE then
        entry := queue[i].head;
      end;
    end;
  end;
  return entry;
end;

function engine_head_valid(): boolean;
var entry: HeadEntry;
begin
  entry := engine_head();
  return entry.valid;
end;

function engine_slot(s: SlotId): Version;
var version: Version;
begin
  version := slots[s];
  for i: QueueIndex do
    if i < queued then
      if queue[i].kind = VERSION_WRITE & queue[i].slot = s then
        version := queue[i].version;
      end;
    end;
  end;
  return version;
end;

function engine_linked(s: SlotId): boolean;
var entry: HeadEntry; version: Version; p: SlotId;
begin
  entry := engine_head();
  if !entry.valid then
    return false;
  end;
  p := entry.pointer;
  for step := 1 to SLOT_COUNT do
    if p = s then
      return true;
    end;
    version := engine_slot(p);
    if !version.next_valid then
      return false;
    end;
    p := version.next;
  end;
  return false;
end;

function can_truncate(p: SlotId; to_end: boolean): boolean;
var version: Version;
begin
  if !engine_linked(p) then
    return false;
  end;
  version := engine_slot(p);
  if !version.next_valid then
    return false;
  end;
  if to_end then
    return true;
  end;
  version := engine_slot(version.next);
  return version.next_valid;
end;

procedure mark_dirty_from(first: SlotId);
var version: Version; p: SlotId;
begin
  p := first;
  for step := 1 to SLOT_COUNT do
    dirty[p] := true;
    version := engine_slot(p);
    if !version.next_valid then
      return;
    end;
    p := version.next;
  end;
end;

-- ============================================================================
-- Insert stream
-- ============================================================================

function walk_active(w: WalkId): boolean;
begin
  return walks[w].message = HOP;
end;

procedure sample_fence(i: QueueIndex);
begin
  queue[i].sampled := true;
  for w: WalkId do
    queue[i].waits[w] := walk_active(w);
  end;
end;

procedure push(kind: InsertKind);
begin
  assert queued < QUEUE_DEPTH "insert queue overflow";
  undefine queue[queued];
  queue[queued].kind := kind;
  queue[queued].sequence := (applied + queued) % (QUEUE_DEPTH + 1);
  queued := queued + 1;
end;

procedure send_version(s: SlotId; version: Version; reuse: boolean);
begin
  push(VERSION_WRITE);
  queue[queued-1].slot := s;
  queue[queued-1].version := version;
  queue[queued-1].reuse := reuse;
end;

procedure send_head(entry: HeadEntry);
begin
  push(HEAD_WRITE);
  queue[queued-1].head := entry;
end;

procedure send_fence();
begin
  push(FENCE);
  queue[queued-1].sampled := false;
  if !FENCE_AT_FRONT | queued = 1 then
    sample_fence(queued-1);
  end;
end;

-- Checks that inserts leave in stream order, then samples a fence that has
-- just reached the front.
procedure pop();
begin
  assert queue[0].sequence = applied "order: insert applied out of stream order";
  applied := (applied + 1) % (QUEUE_DEPTH + 1);
  for i: QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  if queued > 0 then
    if queue[0].kind = FENCE & !queue[0].sampled then
      sample_fence(0);
    end;
  end;
end;

-- ============================================================================
-- Reference answer for a walk, from its own head pointer
-- ============================================================================

function reference_answer(w: WalkId): Stamp;
var version: Version; p: SlotId;
begin
  p := walks[w].start;
  for step := 1 to HOP_LIMIT do
    version := slots[p];
    if isundefined(version.commit) then
      return 0;
    end;
    if version.commit <= walks[w].snapshot then
      return version.commit;
    end;
    if !version.next_valid then
      return 0;
    end;
    p := version.next;
  end;
  return 0;
end;

procedure note_answer(w: WalkId);
begin
  walks[w].allowed[reference_answer(w)] := true;
end;

-- The walk end checks the result and frees the walk, which also releases
-- any fence that recorded it.
procedure walk_end(w: WalkId; hit: boolean; result: Version);
var outcome: Stamp;
begin
  outcome := 0;
  if hit then
    assert result.row = walks[w].row "ownership: walk returned another row's version";
    outcome := result.commit;
  end;
  if CHECK_REUSED_SLOT then
    assert !walks[w].read_stale "data: walk read a slot reused after its head read";
  end;
  assert walks[w].allowed[outcome] "data: result is not one the specification allows";

  if END_RELEASES_FENCE then
    for i: QueueIndex do
      if i < queued then
        if queue[i].kind = FENCE & queue[i].sampled then
          queue[i].waits[w] := false;
        end;
      end;
    end;
  end;
  undefine walks[w];
  walks[w].message := IDLE;
end;

-- ============================================================================
-- Transaction engine
-- ============================================================================

ruleset s: SlotId; r: RowId do
  rule "engine sends version write"
    !pending & next_commit <= LAST_COMMIT & queued < QUEUE_DEPTH &
    !engine_linked(s) & (!dirty[s] | !ENGINE_FENCES)
  ==>
  var entry: HeadEntry; version: Version;
  begin
    entry := engine_head();
    version.row := r;
    version.commit := next_commit;
    version.next_valid := false;
    if entry.valid & entry.row = r then
      version.next := entry.pointer;
      version.next_valid := true;
    end;
    send_version(s, version, true);
    dirty[s] := false;
    pending := true;
    pending_slot := s;
    pending_row := r;
    next_commit := next_commit + 1;
  end;
end;

rule "engine sends head write"
  pending & queued < QUEUE_DEPTH
==>
var entry: HeadEntry;
begin
  entry := engine_head();
  if entry.valid & entry.row != pending_row then
    mark_dirty_from(entry.pointer);
  end;
  entry.valid := true;
  entry.row := pending_row;
  entry.pointer := pending_slot;
  send_head(entry);
  pending := false;
  undefine pending_slot;
  undefine pending_row;
end;

-- Truncation rewrites a linked slot in place, either as the chain end or
-- skipping its successor.
ruleset p: SlotId; to_end: boolean do
  rule "engine truncates chain"
    !pending & queued < QUEUE_DEPTH & can_truncate(p, to_end)
  ==>
  var version: Version; successor: Version;
  begin
    version := engine_slot(p);
    successor := engine_slot(version.next);
    if to_end then
      mark_dirty_from(version.next);
      version.next_valid := false;
      undefine version.next;
    else
      dirty[version.next] := true;
      version.next := successor.next;
    end;
    send_version(p, version, false);
  end;
end;

rule "engine deletes head"
  !pending & queued < QUEUE_DEPTH & engine_head_valid()
==>
var entry: HeadEntry;
begin
  entry := engine_head();
  mark_dirty_from(entry.pointer);
  undefine entry;
  entry.valid := false;
  send_head(entry);
end;

rule "engine sends fence"
  ENGINE_FENCES & !pending & queued < QUEUE_DEPTH &
  exists s: SlotId do dirty[s] end
==>
begin
  send_fence();
  for s: SlotId do
    dirty[s] := false;
  end;
end;

-- ============================================================================
-- Insert apply
-- ============================================================================

rule "apply front insert"
  queued > 0 &
  (queue[0].kind != FENCE |
   (queue[0].sampled & forall w: WalkId do !queue[0].waits[w] end))
==>
var s: SlotId;
begin
  switch queue[0].kind
  case VERSION_WRITE:
    s := queue[0].slot;
    slots[s] := queue[0].version;
    for w: WalkId do
      if walk_active(w) then
        if queue[0].reuse then
          walks[w].stale[s] := true;
        end;
        note_answer(w);
      end;
    end;
  case HEAD_WRITE:
    head := queue[0].head;
  case FENCE:
    assert queue[0].sampled "fence applied before it sampled the walks";
  else
    error "insert of unknown kind";
  end;
  pop();
end;

-- ============================================================================
-- Walks
-- ============================================================================

ruleset w: WalkId; r: RowId; snapshot: Stamp do
  rule "head read"
    walks[w].message = IDLE
  ==>
  var none: Version;
  begin
    undefine walks[w];
    walks[w].row := r;
    walks[w].snapshot := snapshot;
    walks[w].read_stale := false;
    for t: Stamp do
      walks[w].allowed[t] := false;
    end;
    if head.valid & head.row = r then
      walks[w].message := HOP;
      walks[w].start := head.pointer;
      walks[w].pointer := head.pointer;
      walks[w].hops := 0;
      for s: SlotId do
        walks[w].stale[s] := false;
      end;
      note_answer(w);
    else
      walks[w].allowed[0] := true;
      undefine none;
      walk_end(w, false, none);
    end;
  end;
end;

-- hit test of a hop
function hits(version: Version; snapshot: Stamp): boolean;
begin
  if !WALK_USES_SNAPSHOT then
    return true;
  elsif HIT_AT_SNAPSHOT then
    return version.commit <= snapshot;
  else
    return version.commit < snapshot;
  end;
end;

ruleset w: WalkId do
  rule "hop"
    walks[w].message = HOP
  ==>
  var version: Version; p: SlotId;
  begin
    p := walks[w].pointer;
    version := slots[p];
    assert !isundefined(version.commit) "walk reached a slot never written";
    if walks[w].stale[p] then
      walks[w].read_stale := true;
    end;
    walks[w].hops := walks[w].hops + 1;
    if hits(version, walks[w].snapshot) then
      walk_end(w, true, version);
    elsif version.next_valid & walks[w].hops < HOP_LIMIT then
      walks[w].pointer := version.next;
    else
      walk_end(w, false, version);
    end;
  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate
begin
  undefine head;
  head.valid := false;
  undefine slots;
  undefine queue;
  queued := 0;
  applied := 0;
  for w: WalkId do
    undefine walks[w];
    walks[w].message := IDLE;
  end;
  for s: SlotId do
    dirty[s] := false;
  end;
  pending := false;
  undefine pending_slot;
  undefine pending_row;
  next_commit := 1;
end;

liveness "partition can drain"
  queued = 0 & forall w: WalkId do walks[w].message = IDLE end;
