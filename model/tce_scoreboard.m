-- Sindoro-TCE scoreboard pipeline

const
  TILES : 2;
  SLICES : 4;
  PROGRAM : 2;
  VERSIONS : 2;
  SNAPSHOT_START : 2;
  STAGED_READ_DELAY : 3;
  STAGED_LATENCY : 5;
  ZERO_DELAY : 3;
  LAST_CYCLE : 10;

  -- Set a switch to 0 to remove its fix and expect a counterexample.
  FIX_R1 : 1;
  FIX_R2 : 1;
  FIX_GRANT_FIRST : 1;
  FIX_SNAPSHOT_RULE : 1;

  -- Set to 1 to let a lookup that is itself in a replay shadow open a new one.
  RULE5_AS_WRITTEN : 0;

type
  -- Tile t is tile-port row t and holds slices 2t and 2t+1.
  Tile : 0..TILES-1;
  Slice : 0..SLICES-1;
  SliceOrNone : 0..SLICES;
  Half : 0..1;
  RowCount : 0..TILES;
  Version : 0..VERSIONS-1;
  OpIndex : 0..PROGRAM-1;
  OpCount : 0..PROGRAM;
  Cycle : 0..LAST_CYCLE;
  Countdown : 0..STAGED_LATENCY;

  -- Mask bit h names slice 2t+h of the overwritten tile (haz_rows).
  Mask : 1..3;
  Kind : enum { READ, OVERWRITE };
  Op : record
    kind : Kind;
    tile : Tile;
    mask : Mask;
  end;

  Source : enum { STAGED, FETCHED, ZERO };
  Data : enum { OLD, IMAGE, CORE };

  Lookup : record
    valid : boolean;
    op : OpIndex;
    discarded : boolean;
  end;

  Stall : record
    valid : boolean;
    op : OpIndex;
    discarded : boolean;
    stalled : boolean;
  end;

  RowStage : enum { WAITING, FLIGHT, DONE };
  RowRestore : record
    stage : RowStage;
    left : Countdown;
    version : array [Half] of Version;
  end;

  ReadStage : enum { NONE, OUT, BACK, SKIPPED };
  SliceRead : record
    stage : ReadStage;
    version : Version;
  end;

  Flags : array [Slice] of boolean;
  Versions : array [Slice] of Version;

var
  program : array [OpIndex] of Op;
  source : Source;
  enabled : boolean;
  cycle : Cycle;

  pending : Flags;
  version : Versions;
  tile : array [Slice] of Data;
  written : Flags;

  snapshot_next : RowCount;

  input : Lookup;
  result : Stall;
  history : array [Half] of boolean;
  present_next : OpCount;
  executed : OpCount;

  row : array [Tile] of RowRestore;
  read : array [Slice] of SliceRead;
  fetch_issue : SliceOrNone;
  fetch_row : RowCount;

-- Helpers

function slice_of(t : Tile; h : Half) : Slice;
begin
  return 2 * t + h;
end;

function names(o : Op; h : Half) : boolean;
begin
  return o.kind = OVERWRITE & (o.mask = 3 | o.mask = h + 1);
end;

function primary_stall(o : Op) : boolean;
begin
  if !enabled then
    return true;
  end;
  if o.kind = READ then
    return exists h : Half do pending[slice_of(o.tile, h)] endexists;
  end;
  return FIX_SNAPSHOT_RULE = 1 & snapshot_next <= o.tile;
end;

function restore_done() : boolean;
begin
  if source = FETCHED then
    return fetch_row = TILES;
  end;
  return forall t : Tile do row[t].stage = DONE endforall;
end;

-- Restore-port write decision for one slice
procedure restore_write(x : Slice; issued : Version; seen_pending : Flags; seen_version : Versions);
begin
  assert snapshot_next > x / 2 "restore writes a row the snapshot has not considered";
  if (FIX_R2 = 0 | seen_pending[x]) & seen_version[x] = issued then
    assert !written[x] "restore write overwrites the core's result";
    tile[x] := IMAGE;
    pending[x] := false;
  end;
end;

-- Reset state at a switch-in

ruleset s : Source; k0 : Kind; t0 : Tile; m0 : Mask; k1 : Kind; t1 : Tile; m1 : Mask do
  startstate
  begin
    program[0].kind := k0;
    program[0].tile := t0;
    program[0].mask := m0;
    program[1].kind := k1;
    program[1].tile := t1;
    program[1].mask := m1;
    for i : OpIndex do
      if program[i].kind = READ then
        undefine program[i].mask;
      end;
    end;
    source := s;
    enabled := s != ZERO;
    cycle := 0;
    for x : Slice do
      pending[x] := true;
      version[x] := VERSIONS - 1;
      tile[x] := OLD;
      written[x] := false;
    end;
    snapshot_next := 0;
    undefine input;
    input.valid := false;
    undefine result;
    result.valid := false;
    history[0] := false;
    history[1] := false;
    present_next := 0;
    executed := 0;
    for t : Tile do
      if s = FETCHED then
        undefine row[t];
      else
        row[t].stage := WAITING;
        undefine row[t].left;
        undefine row[t].version;
      end;
    end;
    for x : Slice do
      if s = FETCHED then
        read[x].stage := NONE;
        undefine read[x].version;
      else
        undefine read[x];
      end;
    end;
    if s = FETCHED then
      fetch_issue := 0;
      fetch_row := 0;
    else
      undefine fetch_issue;
      undefine fetch_row;
    end;
  end;
end;

-- One engine cycle

ruleset present : boolean; issue : boolean; response : SliceOrNone; enable : boolean do
  rule "cycle"
    (present -> present_next < PROGRAM) &
    (issue -> (source = FETCHED & fetch_issue < SLICES)) &
    (response < SLICES -> (source = FETCHED & read[response].stage = OUT)) &
    (enable -> !enabled)
  ==>
  var o : Op;
  var primary : boolean;
  var shadow : boolean;
  var stalled : boolean;
  var rewind : boolean;
  var next_result : Stall;
  var seen_pending : Flags;
  var seen_version : Versions;
  var x : Slice;
  var visible : Stall;
  begin
    -- Consider snapshot row
    if snapshot_next < TILES & cycle = SNAPSHOT_START + snapshot_next then
      for h : Half do
        assert tile[slice_of(snapshot_next, h)] = OLD "snapshot reads a row the incoming context has written";
      end;
      snapshot_next := snapshot_next + 1;
    end;

    -- Discard the lookups behind a stall that the core sees now
    visible := result;
    rewind := visible.valid & visible.stalled & !visible.discarded;
    if rewind & input.valid then
      input.discarded := true;
    end;

    -- Evaluate the registered lookup
    seen_pending := pending;
    seen_version := version;
    undefine next_result;
    next_result.valid := false;
    if input.valid then
      o := program[input.op];
      primary := primary_stall(o);
      shadow := history[0] | history[1];
      stalled := primary | (FIX_R1 = 1 & shadow);
      if FIX_R1 = 1 then
        assert !input.discarded | stalled "a discarded lookup was not stalled";
      end;

      -- Grant pending overwritten slices
      if !stalled | (FIX_R1 = 0 & !primary) then
        for h : Half do
          x := slice_of(o.tile, h);
          if names(o, h) & pending[x] then
            pending[x] := false;
            version[x] := (version[x] + 1) % VERSIONS;
          end;
        end;
      end;

      -- Execute the operation in program order
      if !stalled & !input.discarded then
        assert input.op = executed "operation executes out of program order";
        for h : Half do
          x := slice_of(o.tile, h);
          if o.kind = READ then
            assert tile[x] != OLD "operation reads a slice that was never restored";
            assert (written[x] & tile[x] = CORE) | (!written[x] & tile[x] = IMAGE) "operation reads stale data";
          elsif names(o, h) then
            tile[x] := CORE;
            written[x] := true;
          end;
        end;
        executed := executed + 1;
      end;

      next_result.valid := true;
      next_result.op := input.op;
      next_result.discarded := input.discarded;
      next_result.stalled := stalled;
      history[1] := history[0];
      history[0] := primary & (RULE5_AS_WRITTEN = 1 | !shadow);
    else
      history[1] := history[0];
      history[0] := false;
    end;

    -- Grants of this cycle win over restore writes of this cycle.
    if FIX_GRANT_FIRST = 1 then
      seen_pending := pending;
      seen_version := version;
    end;

    -- Staged restore and zero fill
    if source != FETCHED then
      for t : Tile do
        if row[t].stage = FLIGHT then
          if row[t].left = 0 then
            for h : Half do
              restore_write(slice_of(t, h), row[t].version[h], seen_pending, seen_version);
            end;
            row[t].stage := DONE;
            undefine row[t].left;
            undefine row[t].version;
          else
            row[t].left := row[t].left - 1;
          end;
        elsif row[t].stage = WAITING & source = STAGED & cycle = t + STAGED_READ_DELAY then
          row[t].stage := FLIGHT;
          row[t].left := STAGED_LATENCY - 1;
          for h : Half do
            row[t].version[h] := version[slice_of(t, h)];
          end;
        elsif row[t].stage = WAITING & source = ZERO & cycle = t + ZERO_DELAY then
          for h : Half do
            restore_write(slice_of(t, h), version[slice_of(t, h)], seen_pending, seen_version);
          end;
          row[t].stage := DONE;
        end;
      end;
    end;

    -- Fetched restore
    if source = FETCHED then
      if response < SLICES then
        read[response].stage := BACK;
      end;
      if fetch_row < TILES &
         (forall h : Half do
            read[slice_of(fetch_row, h)].stage = BACK | read[slice_of(fetch_row, h)].stage = SKIPPED
          endforall) &
         snapshot_next > fetch_row then
        for h : Half do
          x := slice_of(fetch_row, h);
          if read[x].stage = BACK then
            restore_write(x, read[x].version, seen_pending, seen_version);
          end;
          read[x].stage := NONE;
          undefine read[x].version;
        end;
        fetch_row := fetch_row + 1;
      end;
      if fetch_issue < SLICES then
        x := fetch_issue;
        if FIX_R2 = 1 & !pending[x] then
          read[x].stage := SKIPPED;
          fetch_issue := fetch_issue + 1;
        elsif issue then
          read[x].stage := OUT;
          read[x].version := version[x];
          fetch_issue := fetch_issue + 1;
        end;
      end;
    end;

    -- Present the next lookup and replay on a stall
    undefine input;
    input.valid := false;
    if present then
      input.valid := true;
      input.op := present_next;
      input.discarded := rewind;
      present_next := present_next + 1;
    end;
    if rewind then
      present_next := visible.op;
    end;
    result := next_result;

    -- Operating system enables the context after its trap
    if enable then
      enabled := true;
    end;

    if cycle < LAST_CYCLE then
      cycle := cycle + 1;
    end;
  end;
end;

-- Progress

invariant "restore never runs ahead of the snapshot"
  source = FETCHED -> fetch_row <= snapshot_next;

liveness "the program and the restore finish"
  executed = PROGRAM & restore_done() & forall x : Slice do !pending[x] endforall;
