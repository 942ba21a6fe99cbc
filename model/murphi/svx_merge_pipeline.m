-- ====================================================================
-- svx_merge_pipeline.m: engine merge pipeline, cycle by cycle
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

const
  MODULES : 2;
  TAGS    : 4;
  VALUES  : 2;

  -- 0 is the design. Any other value selects one broken variant, kept
  -- to see each check fail.
  --   1  write in flight not forwarded
  --   2  in-flight match on the module alone
  --   3  drain not waiting for the write stage
  --   4  entry live when its tag matches, touched bits unused
  --   5  strobe lost when it arrives during a drain
  BROKEN  : 0;

  -- environment moves on an edge; a layer move also picks the bank
  IDLE    : 0;
  OPEN    : 1;
  FINISH  : 2;
  DROPPED : 3;
  TRACK   : 4;

type
  bank_t   : 0..1;
  module_t : 0..MODULES-1;
  tag_t    : 0..TAGS-1;
  value_t  : 0..VALUES-1;
  action_t : 0..TRACK + MODULES*VALUES*VALUES - 1;
  queue_t  : 0..2;
  phase_t  : enum { FREE, FILLING, ENDED };

  entry_t : record
    tag : tag_t;
    lo  : value_t;
    hi  : value_t;
  end;

  -- one layer of one track between the module map and the commit
  slot_t : record
    valid  : boolean;
    keep   : boolean;
    bank   : bank_t;
    module : module_t;
    tag    : tag_t;
    lo     : value_t;
    hi     : value_t;
  end;

  -- Read data and write in flight, captured on the read edge. The
  -- address compare is registered with them, because neither address
  -- changes before the update.
  capture_t : record
    collided : boolean;
    aliased  : boolean;
    write_lo : value_t;
    write_hi : value_t;
    data     : entry_t;
    current  : boolean;
  end;

  strobe_t : record
    bank : bank_t;
    tag  : tag_t;
  end;

  union_t : record
    valid : boolean;
    lo    : value_t;
    hi    : value_t;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  -- kept through a core reset
  memory      : array [bank_t] of array [module_t] of entry_t;

  -- map is the module map output (I+3), read the layer whose read was
  -- sampled (I+4 to I+6), write the update result (I+7)
  map         : slot_t;
  read        : array [0..2] of slot_t;
  captured    : array [0..2] of capture_t;
  write       : slot_t;
  touched     : array [bank_t] of array [module_t] of boolean;

  -- end-of-event strobes, oldest first
  strobe_fill : queue_t;
  strobes     : array [0..1] of strobe_t;

  -- events, at most one per bank
  phase       : array [bank_t] of phase_t;
  event_tag   : array [bank_t] of tag_t;
  next_bank   : bank_t;

  -- checker
  current     : array [bank_t] of array [module_t] of boolean;
  expected    : array [bank_t] of array [module_t] of union_t;
  frozen      : boolean;

-- ====================================================================
-- Helpers
-- ====================================================================

function min_value(a : value_t; b : value_t) : value_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function max_value(a : value_t; b : value_t) : value_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function down(t : tag_t) : tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

procedure clear_slot(var slot : slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

-- A dead entry keeps its tag, which a later event may reuse. Its ranges
-- are dropped from the state because nothing may read them, and the
-- stale check fires before a merge could use them.
procedure forget(b : bank_t; m : module_t);
begin
  undefine memory[b][m].lo;
  undefine memory[b][m].hi;
end;

-- Tags are kept relative to the next event, which is tag 0. Every tag
-- in the state steps down by one when an event opens, so states that
-- differ only by a tag offset are one state.
procedure rotate();
begin
  for b : bank_t do
    for m : module_t do
      memory[b][m].tag := down(memory[b][m].tag);
    end;
    if phase[b] != FREE then
      event_tag[b] := down(event_tag[b]);
    end;
  end;
  if map.valid then
    map.tag := down(map.tag);
  end;
  for i : 0..2 do
    if read[i].valid then
      read[i].tag := down(read[i].tag);
      if !isundefined(captured[i].data.tag) then
        captured[i].data.tag := down(captured[i].data.tag);
      end;
    end;
  end;
  if write.valid then
    write.tag := down(write.tag);
  end;
  for i : 0..1 do
    if i < strobe_fill then
      strobes[i].tag := down(strobes[i].tag);
    end;
  end;
end;

function bank_work(b : bank_t) : boolean;
begin
  if map.valid & map.bank = b then
    return true;
  end;
  for i : 0..2 do
    if read[i].valid & read[i].bank = b then
      return true;
    end;
  end;
  return write.valid & write.bank = b & BROKEN != 3;
end;

-- a layer enters the module map four edges after the one before
function can_enter() : boolean;
begin
  return !map.valid & !read[0].valid & !read[1].valid;
end;

-- the oldest event still taking tracks
function oldest_filling() : bank_t;
begin
  if phase[next_bank] = FILLING then
    return next_bank;
  end;
  return 1 - next_bank;
end;

function drain_reads() : boolean;
begin
  if strobe_fill = 0 then
    return false;
  end;
  if bank_work(strobes[0].bank) then
    return false;
  end;
  for m : module_t do
    if touched[strobes[0].bank][m] then
      return true;
    end;
  end;
  return false;
end;

function drain_module() : module_t;
begin
  for m : module_t do
    if touched[strobes[0].bank][m] then
      return m;
    end;
  end;
  return 0;
end;

-- the update on this edge uses undefined read data
function unknown_used() : boolean;
begin
  if !read[2].valid then
    return false;
  end;
  if !read[2].keep then
    return false;
  end;
  return captured[2].collided & BROKEN = 1;
end;

function quiet() : boolean;
begin
  return phase[0] = FREE & phase[1] = FREE & !map.valid
       & !read[0].valid & !read[1].valid & !read[2].valid & !write.valid;
end;

-- ====================================================================
-- Drain checks
-- ====================================================================

procedure drain_word(b : bank_t; t : tag_t; m : module_t; data : capture_t);
begin
  assert !data.collided "data: drain read undefined data";
  assert data.current "stale: drained an entry of an earlier event";
  assert data.data.tag = t "data: drained entry carries another tag";
  assert expected[b][m].valid "data: drained a module without a window";
  assert data.data.lo = expected[b][m].lo & data.data.hi = expected[b][m].hi "data: drained entry differs from the union";
  expected[b][m].valid := false;
  undefine expected[b][m].lo;
  undefine expected[b][m].hi;
end;

procedure drain_done(b : bank_t);
begin
  for m : module_t do
    assert !expected[b][m].valid "data: window never drained";
  end;
end;

-- ====================================================================
-- Start
-- ====================================================================

procedure clear_core();
begin
  clear_slot(map);
  for i : 0..2 do
    clear_slot(read[i]);
    undefine captured[i];
  end;
  clear_slot(write);
  for b : bank_t do
    for m : module_t do
      touched[b][m] := false;
      current[b][m] := false;
      forget(b, m);
      expected[b][m].valid := false;
      undefine expected[b][m].lo;
      undefine expected[b][m].hi;
    end;
    phase[b] := FREE;
    undefine event_tag[b];
  end;
  strobe_fill := 0;
  undefine strobes;
  next_bank := 0;
end;

startstate "power-up"
begin
  for b : bank_t do
    for m : module_t do
      memory[b][m].tag := 0;
    end;
  end;
  clear_core();
  frozen := false;
end;

-- ====================================================================
-- Clock edge
-- ====================================================================

-- guess_lo, guess_hi and guess_tag give undefined read data its value
-- where an update uses it
ruleset action : action_t; target : bank_t; guess_lo : value_t; guess_hi : value_t; guess_tag : boolean do
  rule "clock edge"
    (action = IDLE & target = 0
     | (action = OPEN & target = 0 & !frozen & phase[next_bank] = FREE)
     | (action = FINISH & target = 0 & (phase[0] = FILLING | phase[1] = FILLING))
     | (action >= DROPPED & !frozen & phase[target] = FILLING & can_enter()))
    & ((guess_lo = 0 & guess_hi = 0 & !guess_tag) | unknown_used())
  ==>
  var
    next_map   : slot_t;
    next_write : slot_t;
    capture    : capture_t;
    source     : capture_t;
    hit        : boolean;
    live       : boolean;
    index      : 0..MODULES*VALUES*VALUES-1;
    b          : bank_t;
    m          : module_t;
    reads      : boolean;
    committing : boolean;
  begin
    committing := write.valid & write.keep;

    -- read sampled for the layer leaving the module map
    undefine capture;
    if map.valid & map.keep then
      b := map.bank;
      m := map.module;
      capture.collided := committing & write.bank = b & write.module = m;
      capture.aliased := BROKEN = 2 & committing & write.bank != b & write.module = m;
      if capture.collided | capture.aliased then
        capture.write_lo := write.lo;
        capture.write_hi := write.hi;
      end;
      if !capture.collided & (touched[b][m] | BROKEN = 4) then
        -- read data of a dead entry is never used, so it is not kept
        capture.data := memory[b][m];
        capture.current := current[b][m];
      end;
      cover "dead entry with the event's tag read" !touched[b][m] & memory[b][m].tag = map.tag;
      cover "write in flight to the other bank" committing & write.bank != b & write.module = m;
    end;

    -- update, with the write in flight in place of the read data
    clear_slot(next_write);
    if read[2].valid then
      next_write := read[2];
      if read[2].keep then
        b := read[2].bank;
        m := read[2].module;
        source := captured[2];
        hit := (source.collided & BROKEN != 1) | source.aliased;
        if hit then
          source.data.lo := source.write_lo;
          source.data.hi := source.write_hi;
          source.data.tag := read[2].tag;
          source.current := source.collided;
        elsif source.collided then
          source.data.lo := guess_lo;
          source.data.hi := guess_hi;
          if guess_tag then
            source.data.tag := read[2].tag;
          else
            source.data.tag := (read[2].tag + 1) % TAGS;
          end;
        end;

        if BROKEN = 4 then
          live := hit | source.data.tag = read[2].tag;
        else
          live := touched[b][m] | source.aliased;
        end;

        if live then
          -- undefined read data is left to the data check at the drain
          if !source.collided | hit then
            assert source.current "stale: merged an entry not written by this event";
          end;
          cover "write in flight forwarded to a live entry" hit;
          next_write.lo := min_value(read[2].lo, source.data.lo);
          next_write.hi := max_value(read[2].hi, source.data.hi);
        end;
      end;
    end;

    -- drain read of the first touched module; its word is checked here
    -- rather than on the next edge
    reads := drain_reads();
    if reads then
      b := strobes[0].bank;
      m := drain_module();
      undefine source;
      source.collided := committing & write.bank = b & write.module = m;
      if !source.collided then
        source.data := memory[b][m];
        source.current := current[b][m];
      end;
      drain_word(b, strobes[0].tag, m, source);
      cover "drain beside a commit to the other bank" committing & write.bank != b;
      touched[b][m] := false;
      current[b][m] := false;
      forget(b, m);
    end;

    -- drain finished and bank released
    if strobe_fill > 0 & !reads & !bank_work(strobes[0].bank) then
      drain_done(strobes[0].bank);
      phase[strobes[0].bank] := FREE;
      undefine event_tag[strobes[0].bank];
      strobes[0] := strobes[1];
      undefine strobes[1];
      strobe_fill := strobe_fill - 1;
    end;

    -- commit
    if committing then
      memory[write.bank][write.module].tag := write.tag;
      memory[write.bank][write.module].lo := write.lo;
      memory[write.bank][write.module].hi := write.hi;
      touched[write.bank][write.module] := true;
      current[write.bank][write.module] := true;
    end;

    -- new layer at the module map
    clear_slot(next_map);
    if action >= DROPPED then
      next_map.valid := true;
      next_map.bank := target;
      next_map.tag := event_tag[target];
      next_map.keep := action >= TRACK;
      if action >= TRACK then
        index := action - TRACK;
        next_map.module := index / (VALUES * VALUES);
        next_map.lo := min_value((index / VALUES) % VALUES, index % VALUES);
        next_map.hi := max_value((index / VALUES) % VALUES, index % VALUES);
        m := next_map.module;
        if expected[target][m].valid then
          expected[target][m].lo := min_value(expected[target][m].lo, next_map.lo);
          expected[target][m].hi := max_value(expected[target][m].hi, next_map.hi);
        else
          expected[target][m].valid := true;
          expected[target][m].lo := next_map.lo;
          expected[target][m].hi := next_map.hi;
        end;
      end;
    end;

    -- shift
    write := next_write;
    read[2] := read[1];
    captured[2] := captured[1];
    read[1] := read[0];
    captured[1] := captured[0];
    read[0] := map;
    captured[0] := capture;
    map := next_map;

    -- events
    if action = OPEN then
      phase[next_bank] := FILLING;
      event_tag[next_bank] := 0;
      next_bank := 1 - next_bank;
      rotate();
    end;
    if action = FINISH then
      b := oldest_filling();
      phase[b] := ENDED;
      if !(BROKEN = 5 & reads) then
        strobes[strobe_fill].bank := b;
        strobes[strobe_fill].tag := event_tag[b];
        strobe_fill := strobe_fill + 1;
      end;
    end;
  end;
end;

-- ====================================================================
-- Reset and checking modes
-- ====================================================================

-- The write on the reset edge may land or not, so both are explored.
ruleset lands : boolean do
  rule "core reset"
    !frozen & (lands | (write.valid & write.keep))
  ==>
  begin
    if lands & write.valid & write.keep then
      memory[write.bank][write.module].tag := write.tag;
    end;
    cover "reset on a commit edge" write.valid & write.keep;
    clear_core();
  end;
end;

-- Once frozen, no reset fires and no track or event starts, so every
-- path settles. Only a quiescent state may leave the mode, so the
-- deadlock check flags a settled state that is not quiescent.
rule "frozen"
  !frozen
==>
begin
  frozen := true;
end;

rule "thawed"
  frozen & quiet()
==>
begin
  frozen := false;
end;
