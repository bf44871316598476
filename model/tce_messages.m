-- Sindoro-TCE message protocol

const
  SLOTS : 2;
  CONTEXTS : 3;
  ROWS : 2;
  REQUEST_QUEUE : 2;

  -- Let overwrites grant row 0 only, to keep the check well inside its time
  -- limit.
  GRANTED_ROWS : 1;

  -- Set a switch to 0 to remove its fix and expect a counterexample.
  FIX_R4 : 1;
  FIX_R7 : 1;
  FIX_FLUSH_FREE : 1;
  FIX_CONTEXT_ORDER : 1;
  FIX_WITHDRAW : 1;

type
  SlotId : 0..SLOTS-1;
  SlotOrNone : 0..SLOTS;
  Ctx : 0..CONTEXTS-1;
  Row : 0..ROWS-1;
  RowCount : 0..ROWS;
  BeatCount : 0..ROWS;
  RowOrNone : 0..ROWS;

  SlotState : enum { FREE, FILL, HELD, DRAIN, CLEAN };
  Op : enum { OP_SWITCH, OP_SAVE, OP_RESTORE, OP_FLUSH };
  Phase : enum { WAIT_START, RUN };
  BeatStage : enum { NONE, SENT };
  ReadStage : enum { UNDECIDED, SKIPPED, QUEUED, ISSUED, RETURNED, WITHDRAWN };

  -- Image rows hold true while they equal the newest image of their context.
  Image : array [Row] of boolean;

  TileRow : record
    ctx : Ctx;
    current : boolean;
    pending : boolean;
  end;

  Slot : record
    state : SlotState;
    ctx : Ctx;
    image : Image;
    next : RowCount;
  end;

  Beat : record
    stage : BeatStage;
    ctx : Ctx;
    current : boolean;
  end;

  Read : record
    stage : ReadStage;
    current : boolean;
  end;

  Command : record
    op : Op;
    out : Ctx;
    in : Ctx;
    phase : Phase;
  end;

  Fetch : record
    active : boolean;
    ctx : Ctx;
    read : array [Row] of Read;
    decided : RowCount;
    tags : RowCount;
    next : RowCount;
  end;

var
  running : Ctx;
  tile : array [Row] of TileRow;
  slot : array [SlotId] of Slot;
  beat : array [SlotId] of array [Row] of Beat;
  count : array [SlotId] of BeatCount;
  beat_ctx : array [SlotId] of Ctx;
  l2 : array [Ctx] of Image;
  busy : boolean;
  cmd : Command;
  fetch : Fetch;
  flushed : array [Ctx] of boolean;

-- Slot queries

function holds(s : SlotId; c : Ctx) : boolean;
begin
  return slot[s].state != FREE & slot[s].ctx = c;
end;

function staged(c : Ctx) : boolean;
begin
  return exists s : SlotId do holds(s, c) endexists;
end;

function slot_of(c : Ctx) : SlotOrNone;
begin
  for s : SlotId do
    if holds(s, c) then
      return s;
    end;
  end;
  return SLOTS;
end;

function reading(s : SlotId) : boolean;
begin
  return slot[s].state = DRAIN & slot[s].next < ROWS;
end;

function truth_count(s : SlotId) : BeatCount;
var n : BeatCount;
begin
  n := 0;
  for r : Row do
    if beat[s][r].stage != NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function beats_of(c : Ctx) : boolean;
begin
  return exists s : SlotId do
           exists r : Row do
             beat[s][r].stage != NONE & beat[s][r].ctx = c
           endexists
         endexists;
end;

function not_current(c : Ctx) : boolean;
begin
  return c = running |
         exists s : SlotId do
           holds(s, c) & (slot[s].state = FILL | slot[s].state = HELD | slot[s].state = DRAIN)
         endexists;
end;

-- Snapshot slot choice, rules 2 to 4
function snapshot_slot(c : Ctx) : SlotOrNone;
begin
  for s : SlotId do
    if holds(s, c) then
      return s;
    end;
  end;
  for s : SlotId do
    if slot[s].state = FREE then
      return s;
    end;
  end;
  for s : SlotId do
    if slot[s].state = CLEAN then
      return s;
    end;
  end;
  return SLOTS;
end;

-- The running image is kept elsewhere, so RESTORE may drop it.
function saved_elsewhere(c : Ctx) : boolean;
begin
  if staged(c) then
    return forall r : Row do slot[slot_of(c)].image[r] endforall;
  end;
  return !beats_of(c) & forall r : Row do l2[c][r] endforall;
end;

-- Fetch queries, over the rows not yet released

function queued() : RowCount;
var n : RowCount;
begin
  n := 0;
  for r : Row do
    if r >= fetch.next then
      if fetch.read[r].stage = QUEUED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queue_head() : RowOrNone;
begin
  for r : Row do
    if r >= fetch.next then
      if fetch.read[r].stage = QUEUED then
        return r;
      end;
    end;
  end;
  return ROWS;
end;

function head_pending() : boolean;
begin
  for r : Row do
    if r = queue_head() then
      return tile[r].pending;
    end;
  end;
  return false;
end;

function tagged(r : Row) : boolean;
begin
  return fetch.read[r].stage = QUEUED | fetch.read[r].stage = ISSUED |
         fetch.read[r].stage = RETURNED | fetch.read[r].stage = WITHDRAWN;
end;

function tagged_count() : RowCount;
var n : RowCount;
begin
  n := 0;
  for r : Row do
    if r >= fetch.next then
      if tagged(r) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Slot and tile updates

procedure free_slot(s : SlotId);
begin
  slot[s].state := FREE;
  undefine slot[s].ctx;
  undefine slot[s].image;
  undefine slot[s].next;
end;

procedure capture(c : Ctx; var image : Image);
begin
  for r : Row do
    assert !tile[r].pending "snapshot saves a row that was never restored";
    assert tile[r].ctx = c "snapshot saves a row of another context";
    image[r] := tile[r].current;
  end;
end;

procedure fill_slot(s : SlotId; c : Ctx; image : Image);
begin
  for t : SlotId do
    if t != s & holds(t, c) then
      free_slot(t);
    end;
  end;
  slot[s].state := FILL;
  slot[s].ctx := c;
  slot[s].image := image;
  undefine slot[s].next;
end;

procedure staged_restore(s : SlotId; c : Ctx);
begin
  assert slot[s].state != FILL "staged restore from a slot being filled";
  for r : Row do
    assert slot[s].image[r] "staged restore of an old image";
    tile[r].ctx := c;
    tile[r].current := true;
    tile[r].pending := false;
  end;
end;

procedure start_fetch(c : Ctx);
begin
  for r : Row do
    tile[r].pending := true;
    fetch.read[r].stage := UNDECIDED;
    undefine fetch.read[r].current;
  end;
  fetch.active := true;
  fetch.ctx := c;
  fetch.decided := 0;
  fetch.tags := 0;
  fetch.next := 0;
end;

-- Make every other copy of the row stale
procedure core_result(r : Row);
begin
  tile[r].ctx := running;
  tile[r].current := true;
  tile[r].pending := false;
  l2[running][r] := false;
  for s : SlotId do
    if holds(s, running) then
      slot[s].image[r] := false;
    end;
    if beat[s][r].stage != NONE & beat[s][r].ctx = running then
      beat[s][r].current := false;
    end;
  end;
end;

procedure end_command();
begin
  if cmd.op = OP_FLUSH then
    flushed[cmd.out] := true;
  end;
  busy := false;
  undefine cmd;
end;

procedure accept(op : Op; out : Ctx; in : Ctx);
begin
  busy := true;
  cmd.op := op;
  cmd.out := out;
  cmd.in := in;
  cmd.phase := WAIT_START;
  flushed[out] := false;
  flushed[in] := false;
end;

procedure credit(k : SlotId);
begin
  assert count[k] > 0 "credit for a slot without uncommitted beats";
  count[k] := count[k] - 1;
  if count[k] = 0 then
    undefine beat_ctx[k];
    if slot[k].state = DRAIN & slot[k].next = ROWS then
      slot[k].state := CLEAN;
      undefine slot[k].next;
    end;
  end;
end;

-- Untagged credits are charged to the oldest drain, taken here as the lowest-numbered.
function untagged_slot() : SlotId;
begin
  for s : SlotId do
    if slot[s].state = DRAIN & count[s] > 0 then
      return s;
    end;
  end;
  for s : SlotId do
    if count[s] > 0 then
      return s;
    end;
  end;
  return 0;
end;

-- Reset state

startstate
begin
  running := 0;
  for r : Row do
    tile[r].ctx := 0;
    tile[r].current := true;
    tile[r].pending := false;
  end;
  for s : SlotId do
    free_slot(s);
    count[s] := 0;
    undefine beat_ctx[s];
    for r : Row do
      beat[s][r].stage := NONE;
      undefine beat[s][r].ctx;
      undefine beat[s][r].current;
    end;
  end;
  for c : Ctx do
    for r : Row do
      l2[c][r] := true;
    end;
    flushed[c] := false;
  end;
  busy := false;
  undefine cmd;
  fetch.active := false;
  undefine fetch.ctx;
  undefine fetch.read;
  undefine fetch.decided;
  undefine fetch.tags;
  undefine fetch.next;
end;

-- Software commands

ruleset b : Ctx do
  rule "accept SWITCH"
    !busy & b != running
  ==>
  begin
    accept(OP_SWITCH, running, b);
  end;

  rule "accept RESTORE"
    !busy & b != running & saved_elsewhere(running)
  ==>
  begin
    accept(OP_RESTORE, running, b);
  end;

  rule "accept FLUSH"
    !busy
  ==>
  begin
    accept(OP_FLUSH, b, b);
    cmd.phase := RUN;
  end;
end;

rule "accept SAVE"
  !busy
==>
begin
  accept(OP_SAVE, running, running);
end;

-- Migration to another core, or reuse of the number, after a FLUSH
ruleset c : Ctx do
  rule "migrate context"
    !busy & flushed[c] & c != running
  ==>
  begin
    assert !beats_of(c) "context moved while its beats are uncommitted";
    for r : Row do
      l2[c][r] := true;
    end;
    for s : SlotId do
      if holds(s, c) then
        for r : Row do
          slot[s].image[r] := false;
        end;
      end;
    end;
    flushed[c] := false;
  end;
end;

-- Core writes of restored rows, and overwrites that grant a pending row
ruleset r : Row do
  -- Hold core writes until a fetch ends. They change nothing that the fetch
  -- reads, so this only removes interleavings.
  rule "core write"
    !tile[r].pending & tile[r].ctx = running & !fetch.active &
    !(busy & cmd.phase = WAIT_START & (cmd.op = OP_SWITCH | cmd.op = OP_RESTORE))
  ==>
  begin
    core_result(r);
  end;

  rule "overwrite granted"
    fetch.active & r < GRANTED_ROWS & tile[r].pending &
    !(busy & cmd.phase = WAIT_START & (cmd.op = OP_SWITCH | cmd.op = OP_RESTORE))
  ==>
  begin
    core_result(r);
    if fetch.read[r].stage = RETURNED then
      undefine fetch.read[r].current;
    end;
  end;
end;

-- Command start

rule "start SWITCH"
  busy & cmd.phase = WAIT_START & cmd.op = OP_SWITCH &
  (staged(cmd.in) | (snapshot_slot(cmd.out) < SLOTS & !fetch.active))
==>
var s : SlotId;
var image : Image;
begin
  capture(cmd.out, image);
  if staged(cmd.in) then
    s := slot_of(cmd.in);
    staged_restore(s, cmd.in);
    fill_slot(s, cmd.out, image);
  else
    fill_slot(snapshot_slot(cmd.out), cmd.out, image);
    start_fetch(cmd.in);
  end;
  running := cmd.in;
  cmd.phase := RUN;
end;

rule "start SAVE"
  busy & cmd.phase = WAIT_START & cmd.op = OP_SAVE & snapshot_slot(cmd.out) < SLOTS
==>
var image : Image;
begin
  capture(cmd.out, image);
  fill_slot(snapshot_slot(cmd.out), cmd.out, image);
  cmd.phase := RUN;
end;

rule "start RESTORE"
  busy & cmd.phase = WAIT_START & cmd.op = OP_RESTORE &
  (staged(cmd.in) | !fetch.active)
==>
var s : SlotId;
begin
  if staged(cmd.in) then
    s := slot_of(cmd.in);
    staged_restore(s, cmd.in);
    free_slot(s);
  else
    start_fetch(cmd.in);
  end;
  running := cmd.in;
  cmd.phase := RUN;
end;

-- Command end

rule "end SWITCH or RESTORE"
  busy & cmd.phase = RUN & (cmd.op = OP_SWITCH | cmd.op = OP_RESTORE) &
  (forall s : SlotId do slot[s].state != FILL endforall) &
  (FIX_R4 = 0 | !fetch.active)
==>
begin
  end_command();
end;

rule "end SAVE"
  busy & cmd.phase = RUN & cmd.op = OP_SAVE &
  (forall s : SlotId do slot[s].state != FILL endforall)
==>
begin
  end_command();
end;

rule "end FLUSH"
  busy & cmd.op = OP_FLUSH &
  (!staged(cmd.out) | slot[slot_of(cmd.out)].state = CLEAN)
==>
begin
  if staged(cmd.out) & FIX_FLUSH_FREE = 1 then
    free_slot(slot_of(cmd.out));
  end;
  end_command();
end;

invariant "FLUSH never meets a slot being filled"
  (busy & cmd.op = OP_FLUSH & staged(cmd.out)) -> slot[slot_of(cmd.out)].state != FILL;

-- Snapshot completion
ruleset s : SlotId do
  rule "snapshot written"
    slot[s].state = FILL
  ==>
  begin
    slot[s].state := HELD;
  end;
end;

-- Fetched restore with tagged reads

-- Decide the next row, queueing a read only for a pending row
rule "fetch decides a row"
  fetch.active & fetch.decided < ROWS &
  (!tile[fetch.decided].pending | queued() < REQUEST_QUEUE)
==>
var k : Row;
begin
  k := fetch.decided;
  if tile[k].pending then
    fetch.read[k].stage := QUEUED;
    fetch.tags := fetch.tags + 1;
  else
    fetch.read[k].stage := SKIPPED;
  end;
  fetch.decided := k + 1;
end;

-- Let the L2 take the head of the queue
rule "L2 accepts a read"
  fetch.active & queue_head() < ROWS & (FIX_WITHDRAW = 0 | head_pending())
==>
var k : Row;
begin
  k := queue_head();
  assert tile[k].pending "L2 read accepted for a row that is no longer pending";
  fetch.read[k].stage := ISSUED;
end;

-- Withdraw a head whose row was granted while it waited
rule "queued read withdrawn"
  FIX_WITHDRAW = 1 & fetch.active & queue_head() < ROWS & !head_pending()
==>
begin
  fetch.read[queue_head()].stage := WITHDRAWN;
end;

ruleset r : Row do
  rule "L2 read returns"
    fetch.active & r >= fetch.next & fetch.read[r].stage = ISSUED
  ==>
  begin
    fetch.read[r].stage := RETURNED;
    if tile[r].pending then
      fetch.read[r].current := l2[fetch.ctx][r];
    end;
  end;
end;

-- Release in row order. The port drops a row that is no longer pending,
-- because its grant changed the version.
rule "fetched row released"
  fetch.active & fetch.next < ROWS &
  (fetch.read[fetch.next].stage = SKIPPED | fetch.read[fetch.next].stage = RETURNED |
   fetch.read[fetch.next].stage = WITHDRAWN)
==>
var k : Row;
begin
  k := fetch.next;
  assert fetch.ctx = running "restore beat of a context that no longer runs";
  if fetch.read[k].stage = RETURNED & tile[k].pending then
    assert fetch.read[k].current "fetched restore of an old image";
    tile[k].ctx := fetch.ctx;
    tile[k].current := true;
    tile[k].pending := false;
  else
    assert !tile[k].pending "row released without a write while still pending";
  end;
  if tagged(k) then
    fetch.tags := fetch.tags - 1;
  end;
  undefine fetch.read[k];
  if k = ROWS - 1 then
    assert fetch.tags = 0 "fetch ends with tags in use";
    fetch.active := false;
    undefine fetch.ctx;
    undefine fetch.read;
    undefine fetch.decided;
    undefine fetch.tags;
    undefine fetch.next;
  else
    fetch.next := k + 1;
  end;
end;

-- Drains with tagged commits

-- Hold drain steps while a fetch runs. They never touch the fetched context,
-- so this only removes interleavings.
ruleset s : SlotId do
  rule "drain starts"
    !fetch.active & slot[s].state = HELD & count[s] = 0 &
    (forall t : SlotId do !reading(t) endforall) &
    (FIX_CONTEXT_ORDER = 0 |
     forall t : SlotId do count[t] = 0 | beat_ctx[t] != slot[s].ctx endforall)
  ==>
  begin
    slot[s].state := DRAIN;
    slot[s].next := 0;
  end;

  rule "drain reads a row"
    !fetch.active & reading(s)
  ==>
  var k : Row;
  begin
    k := slot[s].next;
    assert beat[s][k].stage = NONE "beat entry still in use";
    assert count[s] = 0 | beat_ctx[s] = slot[s].ctx "slot holds beats of two contexts";
    beat[s][k].stage := SENT;
    beat[s][k].ctx := slot[s].ctx;
    beat[s][k].current := slot[s].image[k];
    count[s] := count[s] + 1;
    beat_ctx[s] := slot[s].ctx;
    slot[s].next := k + 1;
  end;

  ruleset r : Row do
    rule "beat committed"
      !fetch.active & beat[s][r].stage = SENT
    ==>
    begin
      l2[beat[s][r].ctx][r] := beat[s][r].current;
      beat[s][r].stage := NONE;
      undefine beat[s][r].ctx;
      undefine beat[s][r].current;
      if FIX_R7 = 1 then
        credit(s);
      else
        credit(untagged_slot());
      end;
    end;
  end;
end;

-- Ownership and data

invariant "a context holds at most one slot"
  forall s : SlotId do
    forall t : SlotId do
      (s != t & slot[s].state != FREE & slot[t].state != FREE) -> slot[s].ctx != slot[t].ctx
    endforall
  endforall;

invariant "a context outside NOT_CURRENT is complete in L2"
  forall c : Ctx do
    !not_current(c) -> (!beats_of(c) & forall r : Row do l2[c][r] endforall)
  endforall;

invariant "tagged counts match the beats"
  FIX_R7 = 0 | forall s : SlotId do count[s] = truth_count(s) endforall;

invariant "the running context owns every restored row"
  forall r : Row do !tile[r].pending -> (tile[r].ctx = running & tile[r].current) endforall;

invariant "tags in use match the reads that hold them"
  fetch.active -> fetch.tags = tagged_count();

-- Progress

liveness "every command ends"
  !busy;

liveness "every fetch ends"
  !fetch.active;

liveness "every drain ends"
  forall s : SlotId do
    count[s] = 0 & slot[s].state != HELD & slot[s].state != DRAIN
  endforall;
