-- ============================================================================
-- mvm_pipeline.m  Cycle model of the partition walk pipeline
-- ============================================================================

const
  CONTEXT_COUNT      : 2;
  BANK_COUNT         : 2;
  SLOT_COUNT         : 3;
  SEQUENCE_COUNT     : 3;
  QUEUE_DEPTH        : 2;
  LAST_COMMIT        : 2;
  HOP_LIMIT          : 3;
  WAIT_LIMIT         : 2;

  -- variants
  COUNT_FROM_ARRIVAL  : false;
  WRITE_BEFORE_HOP    : false;
  RETURN_IN_ORDER     : true;
  END_RELEASES_FENCE  : true;
  WALK_USES_SNAPSHOT  : true;
  OWED_READ_FIRST     : true;

type
  SlotId        : 0..SLOT_COUNT-1;
  BankId        : 0..BANK_COUNT-1;
  ContextId     : scalarset(CONTEXT_COUNT);
  SequenceId    : 0..SEQUENCE_COUNT-1;
  SequenceCount : 0..SEQUENCE_COUNT;
  Stamp         : 0..LAST_COMMIT;
  HopCount      : 0..HOP_LIMIT;
  QueueIndex    : 0..QUEUE_DEPTH-1;
  QueueCount    : 0..QUEUE_DEPTH;
  WaitCount     : 0..WAIT_LIMIT;
  RowId         : scalarset(2);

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
    slot        : SlotId;
    version     : Version;
    reuse       : boolean;
    head        : HeadEntry;
    age         : WaitCount;
  end;

  Walk : record
    row         : RowId;
    snapshot    : Stamp;
    sequence    : SequenceId;
    pointer     : SlotId;
    hops        : HopCount;
    stale       : array [SlotId] of boolean;
    read_stale  : boolean;
  end;

  IntakeState  : enum { EMPTY, ARRIVED, WAIT_CONTEXT };
  ContextState : enum { FREE, REQUEST, ADDRESS, SRAM, READ_DATA, HOP_RESULT };

  Context : record
    state       : ContextState;
    walk        : Walk;
    data        : Version;
  end;

  BankWrite : record
    valid       : boolean;
    slot        : SlotId;
    version     : Version;
    reuse       : boolean;
  end;

var
  -- memories
  head            : HeadEntry;
  slots           : array [SlotId] of Version;

  -- insert apply
  queue           : array [QueueIndex] of Insert;
  queued          : QueueCount;
  front_lost      : WaitCount;
  fence_sampled   : boolean;
  fence_waits     : array [SequenceId] of boolean;
  bank_write      : array [BankId] of BankWrite;
  insert_taken    : boolean;

  -- intake, walk engine and return
  intake_state    : IntakeState;
  intake          : Walk;
  head_read_owed  : boolean;
  contexts        : array [ContextId] of Context;
  last_grant      : array [BankId] of ContextId;
  done            : array [SequenceId] of boolean;
  busy            : array [SequenceId] of boolean;
  next_in         : SequenceId;
  next_out        : SequenceId;

  -- transaction engine
  dirty           : array [SlotId] of boolean;
  pending         : boolean;
  pending_slot    : SlotId;
  pending_row     : RowId;
  next_commit     : 1..LAST_COMMIT+1;

  -- checker
  read_waited     : boolean;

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

procedure push(kind: InsertKind);
begin
  assert queued < QUEUE_DEPTH "insert queue overflow";
  undefine queue[queued];
  queue[queued].kind := kind;
  queue[queued].age := 0;
  queued := queued + 1;
  insert_taken := true;
end;

-- ============================================================================
-- Transaction engine, at most one insert per cycle
-- ============================================================================

ruleset s: SlotId; r: RowId do
  rule "engine sends version write"
    !insert_taken & !pending & next_commit <= LAST_COMMIT &
    queued < QUEUE_DEPTH & !engine_linked(s) & !dirty[s]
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
    push(VERSION_WRITE);
    queue[queued-1].slot := s;
    queue[queued-1].version := version;
    queue[queued-1].reuse := true;
    pending := true;
    pending_slot := s;
    pending_row := r;
    next_commit := next_commit + 1;
  end;
end;

rule "engine sends head write"
  !insert_taken & pending & queued < QUEUE_DEPTH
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
  push(HEAD_WRITE);
  queue[queued-1].head := entry;
  pending := false;
  undefine pending_slot;
  undefine pending_row;
end;

ruleset p: SlotId; to_end: boolean do
  rule "engine truncates chain"
    !insert_taken & !pending & queued < QUEUE_DEPTH & can_truncate(p, to_end)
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
    push(VERSION_WRITE);
    queue[queued-1].slot := p;
    queue[queued-1].version := version;
    queue[queued-1].reuse := false;
  end;
end;

rule "engine deletes head"
  !insert_taken & !pending & queued < QUEUE_DEPTH & engine_head_valid()
==>
var entry: HeadEntry;
begin
  entry := engine_head();
  mark_dirty_from(entry.pointer);
  undefine entry;
  entry.valid := false;
  push(HEAD_WRITE);
  queue[queued-1].head := entry;
end;

rule "engine sends fence"
  !insert_taken & !pending & queued < QUEUE_DEPTH &
  exists s: SlotId do dirty[s] end
==>
begin
  push(FENCE);
  for s: SlotId do
    dirty[s] := false;
  end;
end;

-- ============================================================================
-- Request arrival, at most one per cycle
-- ============================================================================

ruleset r: RowId; snapshot: Stamp do
  rule "request arrives"
    intake_state = EMPTY & !busy[next_in]
  ==>
  begin
    undefine intake;
    intake.row := r;
    intake.snapshot := snapshot;
    intake.sequence := next_in;
    intake.read_stale := false;
    intake_state := ARRIVED;
    busy[next_in] := true;
    next_in := (next_in + 1) % SEQUENCE_COUNT;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

function bank_of(s: SlotId): BankId;
begin
  return s % BANK_COUNT;
end;

function walk_active(q: SequenceId): boolean;
begin
  if intake_state = WAIT_CONTEXT then
    if intake.sequence = q then
      return true;
    end;
  end;
  for c: ContextId do
    if contexts[c].state != FREE then
      if contexts[c].walk.sequence = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function new_walks_held(): boolean;
begin
  if COUNT_FROM_ARRIVAL then
    for i: QueueIndex do
      if i < queued then
        if queue[i].kind = VERSION_WRITE & queue[i].age = WAIT_LIMIT then
          return true;
        end;
      end;
    end;
    return false;
  else
    return front_lost = WAIT_LIMIT;
  end;
end;

-- The walk end checks the result, writes the reorder stash and releases
-- the fence that recorded the walk.
procedure walk_end(walk: Walk; hit: boolean; result: Version);
begin
  if hit then
    assert result.row = walk.row "ownership: walk returned another row's version";
    assert result.commit <= walk.snapshot "data: hit newer than the snapshot";
  end;
  assert !walk.read_stale "data: walk read a slot reused after its head read";
  done[walk.sequence] := true;
  if END_RELEASES_FENCE then
    fence_waits[walk.sequence] := false;
  end;
end;

procedure pop();
begin
  for i: QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  front_lost := 0;
  fence_sampled := false;
  for q: SequenceId do
    fence_waits[q] := false;
  end;
end;

procedure mark_stale(s: SlotId);
begin
  if intake_state = WAIT_CONTEXT then
    intake.stale[s] := true;
  end;
  for c: ContextId do
    if contexts[c].state != FREE then
      contexts[c].walk.stale[s] := true;
    end;
  end;
end;

rule "clock edge"
  true
==>
var
  old_slots     : array [SlotId] of Version;
  requested     : array [ContextId] of boolean;
  granted       : array [ContextId] of boolean;
  write_bank    : BankId;
  write_wins    : boolean;
  head_written  : boolean;
  held          : boolean;
  read_ready    : boolean;
  free_context  : boolean;
  chosen        : ContextId;
  requesters    : 0..CONTEXT_COUNT;
  was_free      : array [ContextId] of boolean;
  returned      : boolean;
  version       : Version;
  walk          : Walk;
  none          : Version;
begin
  old_slots := slots;
  held := new_walks_held();
  undefine none;

  -- version writes reach the banks
  for b: BankId do
    if bank_write[b].valid then
      slots[bank_write[b].slot] := bank_write[b].version;
      if bank_write[b].reuse then
        mark_stale(bank_write[b].slot);
      end;
      assert queued > 0 & queue[0].kind = VERSION_WRITE "bank write without its insert";
      pop();
      undefine bank_write[b];
      bank_write[b].valid := false;
    end;
  end;

  -- front insert
  head_written := false;
  write_wins := false;
  if queued > 0 then
    switch queue[0].kind
    case HEAD_WRITE:
      -- A head read that lost the port at the last edge is owed it now, so
      -- the head write waits one edge.
      if !(head_read_owed & OWED_READ_FIRST) then
        head := queue[0].head;
        head_written := true;
        pop();
      end;
    case FENCE:
      if !fence_sampled then
        fence_sampled := true;
        for q: SequenceId do
          fence_waits[q] := walk_active(q);
        end;
      end;
      if forall q: SequenceId do !fence_waits[q] end then
        pop();
      end;
    case VERSION_WRITE:
      write_bank := bank_of(queue[0].slot);
      if !bank_write[write_bank].valid then
        write_wins := true;
        for c: ContextId do
          if contexts[c].state = REQUEST & bank_of(contexts[c].walk.pointer) = write_bank then
            write_wins := WRITE_BEFORE_HOP;
          end;
        end;
      end;
    else
      error "insert of unknown kind";
    end;
  end;

  -- ages of queued version writes
  if COUNT_FROM_ARRIVAL then
    for i: QueueIndex do
      if i < queued then
        if queue[i].kind = VERSION_WRITE & queue[i].age < WAIT_LIMIT then
          queue[i].age := queue[i].age + 1;
        end;
      end;
    end;
  end;

  -- bank arbiters
  for c: ContextId do
    was_free[c] := contexts[c].state = FREE;
    requested[c] := contexts[c].state = REQUEST;
    granted[c] := false;
  end;
  for b: BankId do
    requesters := 0;
    for c: ContextId do
      if requested[c] & bank_of(contexts[c].walk.pointer) = b then
        requesters := requesters + 1;
        chosen := c;
      end;
    end;
    if requesters > 0 & !(write_wins & write_bank = b) then
      if requesters > 1 & !isundefined(last_grant[b]) then
        for c: ContextId do
          if requested[c] & c != last_grant[b] then
            chosen := c;
          end;
        end;
      end;
      granted[chosen] := true;
      last_grant[b] := chosen;
    end;
    if requesters = 1 then
      assert granted[chosen] "issue spacing: uncontended hop not granted";
    end;
  end;

  -- version write takes a free bank or counts a loss
  if queued > 0 then
    if queue[0].kind = VERSION_WRITE & !bank_write[bank_of(queue[0].slot)].valid then
      if write_wins then
        bank_write[write_bank].valid := true;
        bank_write[write_bank].slot := queue[0].slot;
        bank_write[write_bank].version := queue[0].version;
        bank_write[write_bank].reuse := queue[0].reuse;
      elsif front_lost < WAIT_LIMIT then
        front_lost := front_lost + 1;
      end;
    end;
  end;

  -- hop loop
  for c: ContextId do
    switch contexts[c].state
    case FREE:
    case REQUEST:
      if granted[c] then
        contexts[c].state := ADDRESS;
      end;
    case ADDRESS:
      contexts[c].data := old_slots[contexts[c].walk.pointer];
      assert !isundefined(contexts[c].data.commit) "walk reached a slot never written";
      if contexts[c].walk.stale[contexts[c].walk.pointer] then
        contexts[c].walk.read_stale := true;
      end;
      contexts[c].state := SRAM;
    case SRAM:
      contexts[c].state := READ_DATA;
    case READ_DATA:
      contexts[c].state := HOP_RESULT;
    case HOP_RESULT:
      version := contexts[c].data;
      contexts[c].walk.hops := contexts[c].walk.hops + 1;
      if version.commit <= contexts[c].walk.snapshot | !WALK_USES_SNAPSHOT then
        walk_end(contexts[c].walk, true, version);
        undefine contexts[c];
        contexts[c].state := FREE;
      elsif version.next_valid & contexts[c].walk.hops < HOP_LIMIT then
        contexts[c].walk.pointer := version.next;
        undefine contexts[c].data;
        contexts[c].state := REQUEST;
      else
        walk_end(contexts[c].walk, false, none);
        undefine contexts[c];
        contexts[c].state := FREE;
      end;
    else
      error "context in unknown state";
    end;
  end;

  -- context allocation, taking a context freed before this edge
  if intake_state = WAIT_CONTEXT & !held then
    free_context := false;
    for c: ContextId do
      if !free_context & was_free[c] then
        free_context := true;
        chosen := c;
      end;
    end;
    if free_context then
      contexts[chosen].state := REQUEST;
      contexts[chosen].walk := intake;
      undefine contexts[chosen].data;
      undefine intake;
      intake_state := EMPTY;
    end;
  end;

  -- head-table read, after any head write of this edge
  read_ready := intake_state = ARRIVED & !held;
  head_read_owed := read_ready & head_written;
  if read_ready & !head_written then
    walk := intake;
    if head.valid & head.row = walk.row then
      walk.pointer := head.pointer;
      walk.hops := 0;
      for s: SlotId do
        walk.stale[s] := false;
      end;
      intake := walk;
      intake_state := WAIT_CONTEXT;
    else
      walk_end(walk, false, none);
      undefine intake;
      intake_state := EMPTY;
    end;
  end;

  -- head read progress
  if read_ready & intake_state = ARRIVED then
    assert !read_waited "progress: head read starved for two edges";
  end;
  read_waited := read_ready & intake_state = ARRIVED;

  -- reorder return
  if RETURN_IN_ORDER then
    if done[next_out] then
      done[next_out] := false;
      busy[next_out] := false;
      next_out := (next_out + 1) % SEQUENCE_COUNT;
    end;
  else
    returned := false;
    for q: SequenceId do
      if done[q] & !returned then
        assert q = next_out "order: result returned ahead of an older request";
        returned := true;
        done[q] := false;
        busy[q] := false;
        next_out := (next_out + 1) % SEQUENCE_COUNT;
      end;
    end;
  end;

  insert_taken := false;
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
  front_lost := 0;
  fence_sampled := false;
  for q: SequenceId do
    fence_waits[q] := false;
    done[q] := false;
    busy[q] := false;
  end;
  for b: BankId do
    undefine bank_write[b];
    bank_write[b].valid := false;
    undefine last_grant[b];
  end;
  insert_taken := false;
  intake_state := EMPTY;
  undefine intake;
  head_read_owed := false;
  for c: ContextId do
    undefine contexts[c];
    contexts[c].state := FREE;
  end;
  next_in := 0;
  next_out := 0;
  for s: SlotId do
    dirty[s] := false;
  end;
  pending := false;
  undefine pending_slot;
  undefine pending_row;
  next_commit := 1;
  read_waited := false;
end;

-- The circular wait of a fence on a walk that waits for a context, while a
-- version write behind that fence holds context allocation.
invariant "deadlock: fence, held allocation and waiting walk"
  !(queued > 0 & intake_state = WAIT_CONTEXT & new_walks_held() &
    queue[0].kind = FENCE & fence_sampled & fence_waits[intake.sequence]);

liveness "partition can drain"
  queued = 0 & forall q: SequenceId do !busy[q] end;
