-- ====================================================================
-- svx_messages.m: distributor, engine and merger messages
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

const
  ENGINES    : 2;
  MODULES    : 2;
  TAGS       : 4;
  PIPE_DEPTH : 1;
  NOT_SENT   : MODULES;
  GAP        : 4;

  -- 0 is the design. Any other value selects one broken variant, kept
  -- to see each check fail.
  --   1  bank opened before every engine released it
  --   2  strobe after the last word of stream 0 alone
  --   3  drain not waiting for the work of its bank
  --   4  joining stream also waits for the bank release
  --   5  admission not waiting for the other stream's drop
  --   6  resync drop of the open event only
  --   7  merger without the held word
  --   8  port framing lost on a core reset
  --   9  shared track sent to its own engine only
  BROKEN     : 0;

type
  stream_t : 0..1;
  engine_t : 0..ENGINES-1;
  bank_t   : 0..1;
  module_t : 0..MODULES-1;
  route_t  : 0..MODULES;
  tag_t    : 0..TAGS-1;
  gap_t    : -GAP..GAP;
  lead_t   : -GAP-1..GAP+1;
  drop_t   : 0..GAP+1;
  fill_t   : 0..PIPE_DEPTH;
  queue_t  : 0..2;
  owed_t   : 0..TAGS;

  work_t : record
    bank   : bank_t;
    tag    : tag_t;
    module : module_t;
  end;

  strobe_t : record
    bank : bank_t;
    tag  : tag_t;
  end;

  engine_state_t : record
    fill        : fill_t;
    work        : array [0..PIPE_DEPTH-1] of work_t;
    touched     : array [bank_t] of array [module_t] of boolean;
    entry_tag   : array [bank_t] of array [module_t] of tag_t;
    strobe_fill : queue_t;
    strobes     : array [0..1] of strobe_t;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  -- distributor, with the framing of both streams
  run           : boolean;
  gap           : gap_t;
  open          : array [stream_t] of boolean;
  count         : array [stream_t] of bank_t;
  drop          : array [stream_t] of drop_t;
  in_use        : array [bank_t] of boolean;
  owes          : array [bank_t] of array [engine_t] of boolean;
  ended         : array [bank_t] of array [stream_t] of boolean;
  end_tag       : array [bank_t] of tag_t;

  engine        : array [engine_t] of engine_state_t;

  -- merger, with the framing of its port
  merge_busy    : boolean;
  merge_engine  : engine_t;
  merge_finish  : boolean;
  merge_tag     : tag_t;
  held_valid    : boolean;
  held_engine   : engine_t;
  held_module   : module_t;
  port_open     : boolean;
  port_tag      : tag_t;

  -- checker
  bank_event    : array [bank_t] of tag_t;
  expected      : array [tag_t] of array [engine_t] of array [module_t] of boolean;
  owed_head     : tag_t;
  owed_fill     : owed_t;
  reader_open   : boolean;
  reader_tag    : tag_t;
  frozen        : boolean;

-- ====================================================================
-- Stream positions
-- ====================================================================

-- Tags are kept relative to the current or next event of stream 0,
-- which is tag 0. Every tag in the state steps down by one when that
-- event ends, so states that differ only by a tag offset are one state.
-- gap is the count of events ended on stream 0 less those on stream 1.

function other(s : stream_t) : stream_t;
begin
  return 1 - s;
end;

function tag_of(s : stream_t) : tag_t;
begin
  if s = 0 then
    return 0;
  end;
  return (2 * TAGS - gap) % TAGS;
end;

function down(t : tag_t) : tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

procedure rotate();
var
  moved : array [tag_t] of array [engine_t] of array [module_t] of boolean;
begin
  for e : engine_t do
    for i : 0..PIPE_DEPTH-1 do
      if i < engine[e].fill then
        engine[e].work[i].tag := down(engine[e].work[i].tag);
      end;
    end;
    for b : bank_t do
      for m : module_t do
        if engine[e].touched[b][m] then
          engine[e].entry_tag[b][m] := down(engine[e].entry_tag[b][m]);
        end;
      end;
    end;
    for i : 0..1 do
      if i < engine[e].strobe_fill then
        engine[e].strobes[i].tag := down(engine[e].strobes[i].tag);
      end;
    end;
  end;
  for b : bank_t do
    if !isundefined(end_tag[b]) then
      end_tag[b] := down(end_tag[b]);
    end;
    if !isundefined(bank_event[b]) then
      bank_event[b] := down(bank_event[b]);
    end;
  end;
  if !isundefined(merge_tag) then
    merge_tag := down(merge_tag);
  end;
  if !isundefined(port_tag) then
    port_tag := down(port_tag);
  end;
  if !isundefined(owed_head) then
    owed_head := down(owed_head);
  end;
  if !isundefined(reader_tag) then
    reader_tag := down(reader_tag);
  end;
  for t : tag_t do
    moved[down(t)] := expected[t];
  end;
  expected := moved;
end;

-- events opened by stream a less events ended by stream b
function lead(a : stream_t; b : stream_t) : lead_t;
var
  difference : lead_t;
begin
  difference := 0;
  if a != b then
    if a = 0 then
      difference := gap;
    else
      difference := -gap;
    end;
  end;
  if open[a] then
    difference := difference + 1;
  end;
  return difference;
end;

procedure advance(s : stream_t);
begin
  if s = 0 then
    gap := gap + 1;
    rotate();
  else
    gap := gap - 1;
  end;
end;

-- ====================================================================
-- Engine queries
-- ====================================================================

function bank_work(e : engine_t; b : bank_t) : boolean;
begin
  for i : 0..PIPE_DEPTH-1 do
    if i < engine[e].fill then
      if engine[e].work[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function bank_held(e : engine_t; b : bank_t) : boolean;
begin
  if bank_work(e, b) then
    return true;
  end;
  for m : module_t do
    if engine[e].touched[b][m] then
      return true;
    end;
  end;
  for i : 0..1 do
    if i < engine[e].strobe_fill then
      if engine[e].strobes[i].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- every item of bank b in engine e carries one tag
function bank_consistent(e : engine_t; b : bank_t) : boolean;
var
  seen : boolean;
  tag  : tag_t;
begin
  seen := false;
  for i : 0..PIPE_DEPTH-1 do
    if i < engine[e].fill then
      if engine[e].work[i].bank = b then
        if seen & engine[e].work[i].tag != tag then
          return false;
        end;
        seen := true;
        tag := engine[e].work[i].tag;
      end;
    end;
  end;
  for m : module_t do
    if engine[e].touched[b][m] then
      if seen & engine[e].entry_tag[b][m] != tag then
        return false;
      end;
      seen := true;
      tag := engine[e].entry_tag[b][m];
    end;
  end;
  for i : 0..1 do
    if i < engine[e].strobe_fill then
      if engine[e].strobes[i].bank = b then
        if seen & engine[e].strobes[i].tag != tag then
          return false;
        end;
        seen := true;
        tag := engine[e].strobes[i].tag;
      end;
    end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  for e : engine_t do
    if engine[e].fill != 0 | engine[e].strobe_fill != 0 then
      return false;
    end;
    for b : bank_t do
      if bank_held(e, b) then
        return false;
      end;
    end;
  end;
  return !open[0] & !open[1] & drop[0] = 0 & drop[1] = 0
       & !in_use[0] & !in_use[1] & !merge_busy & !port_open;
end;

-- ====================================================================
-- Request port reader
-- ====================================================================

procedure read_word(t : tag_t; last : boolean);
begin
  if reader_open then
    assert t = reader_tag "order: word of another event inside an open event";
  end;
  reader_open := !last;
  if last then
    undefine reader_tag;
  else
    reader_tag := t;
  end;
end;

procedure send_request(e : engine_t; m : module_t; t : tag_t; last : boolean);
begin
  read_word(t, last);

  assert expected[t][e][m] "data: request without a window of its event";
  expected[t][e][m] := false;

  port_open := !last;
  if last then
    undefine port_tag;
  else
    port_tag := t;
  end;
end;

procedure send_empty(t : tag_t);
begin
  assert !reader_open "order: empty word after requests";
  read_word(t, true);
  port_open := false;
  undefine port_tag;
end;

procedure event_left(t : tag_t);
begin
  for e : engine_t do
    for m : module_t do
      assert !expected[t][e][m] "data: window of the event never requested";
    end;
  end;
  assert owed_fill > 0 "order: event left that never ended";
  owed_fill := owed_fill - 1;
  if owed_fill = 0 then
    undefine owed_head;
  else
    owed_head := (owed_head + 1) % TAGS;
  end;
end;

-- ====================================================================
-- Distributor actions
-- ====================================================================

-- stream s may open its next event
function admitted(s : stream_t) : boolean;
var
  joining : boolean;
begin
  -- Neither stream opens an event before both have finished the resync
  -- drop, because each reset would otherwise add two events of lead.
  if drop[s] != 0 | (drop[other(s)] != 0 & BROKEN != 5) then
    return false;
  end;

  -- The bank is taken by the stream that opens the event first, so the
  -- stream that joins it must not wait for its release.
  joining := lead(other(s), s) > 0;
  if BROKEN = 4 then
    return !in_use[count[s]] & (run | joining);
  end;
  if joining then
    return true;
  end;
  return run & (!in_use[count[s]] | BROKEN = 1);
end;

procedure send_strobe(b : bank_t; t : tag_t);
var
  slot : 0..1;
begin
  for e : engine_t do
    assert engine[e].strobe_fill < 2 "message: third strobe at an engine";
    for i : 0..1 do
      if i < engine[e].strobe_fill then
        assert engine[e].strobes[i].bank != b "message: second strobe for a pending bank";
      end;
    end;
    slot := engine[e].strobe_fill;
    cover "second strobe queued at an engine" slot = 1;
    engine[e].strobes[slot].bank := b;
    engine[e].strobes[slot].tag := t;
    engine[e].strobe_fill := engine[e].strobe_fill + 1;
    assert !owes[b][e] "message: strobe for a bank not yet released";
    owes[b][e] := true;
  end;

  if owed_fill = 0 then
    owed_head := t;
  else
    assert t = (owed_head + owed_fill) % TAGS "order: events ended out of tag order";
  end;
  assert owed_fill < TAGS "order: tag reused while owed";
  owed_fill := owed_fill + 1;
  cover "three events owed to the port" owed_fill = 3;

  for s : stream_t do
    ended[b][s] := false;
  end;
  undefine end_tag[b];
end;

procedure release(e : engine_t; b : bank_t);
var
  busy : boolean;
begin
  assert owes[b][e] "message: release of a bank not owed";
  owes[b][e] := false;
  busy := false;
  for f : engine_t do
    if owes[b][f] then
      busy := true;
    end;
  end;
  if !busy then
    in_use[b] := false;
    undefine bank_event[b];
  end;
end;

-- ====================================================================
-- Engine and merger actions
-- ====================================================================

procedure clear_engine(e : engine_t);
begin
  engine[e].fill := 0;
  undefine engine[e].work;
  for b : bank_t do
    for m : module_t do
      engine[e].touched[b][m] := false;
    end;
  end;
  undefine engine[e].entry_tag;
  engine[e].strobe_fill := 0;
  undefine engine[e].strobes;
end;

procedure clear_merger();
begin
  merge_busy := false;
  merge_engine := 0;
  merge_finish := false;
  undefine merge_tag;
  held_valid := false;
  undefine held_engine;
  undefine held_module;
end;

procedure clear_checker();
begin
  for t : tag_t do
    for e : engine_t do
      for m : module_t do
        expected[t][e][m] := false;
      end;
    end;
  end;
  undefine owed_head;
  owed_fill := 0;
end;

-- merger takes one word of engine e
procedure merge_word(e : engine_t; t : tag_t; m : module_t; last : boolean; empty : boolean);
begin
  if !merge_busy then
    merge_busy := true;
    merge_tag := t;
    assert owed_fill > 0 "order: request word of an event not ended";
    assert t = owed_head "order: events leave out of tag order";
    assert !reader_open "order: new event before the closing word";
  else
    assert t = merge_tag "data: request word of another event";
  end;

  -- One word is held back so that last can go on the final request.
  if BROKEN = 7 then
    if !empty then
      send_request(e, m, t, last & e = ENGINES-1);
    elsif last & e = ENGINES-1 then
      send_empty(t);
    end;
  elsif !empty then
    if held_valid then
      assert held_engine < e | (held_engine = e & held_module < m) "order: sectors or modules out of order";
      send_request(held_engine, held_module, merge_tag, false);
    end;
    held_valid := true;
    held_engine := e;
    held_module := m;
  end;

  if last then
    if e = ENGINES-1 then
      merge_finish := true;
    else
      merge_engine := e + 1;
    end;
  end;
end;

-- ====================================================================
-- Start
-- ====================================================================

startstate "power-up"
begin
  run := false;
  gap := 0;
  for s : stream_t do
    open[s] := false;
    count[s] := 0;
    drop[s] := 0;
  end;
  for b : bank_t do
    in_use[b] := false;
    for e : engine_t do
      owes[b][e] := false;
    end;
    for s : stream_t do
      ended[b][s] := false;
    end;
    undefine end_tag[b];
    undefine bank_event[b];
  end;
  for e : engine_t do
    clear_engine(e);
  end;
  clear_merger();
  port_open := false;
  undefine port_tag;
  clear_checker();
  reader_open := false;
  undefine reader_tag;
  frozen := false;
end;

-- ====================================================================
-- Software and reset
-- ====================================================================

rule "run set"
  !run & !frozen
==>
begin
  run := true;
end;

-- Software clears run and no reset follows. The streams then send only
-- last words, so every path ends, and the deadlock check flags any end
-- that is not quiescent.
rule "frozen"
  !frozen
==>
begin
  run := false;
  frozen := true;
end;

rule "quiescent"
  frozen & quiet()
==>
begin
end;

rule "core reset"
  !frozen
==>
begin
  -- resync drop from the framing state
  for s : stream_t do
    if BROKEN = 6 then
      if open[s] then
        drop[s] := 1;
      else
        drop[s] := 0;
      end;
    else
      if lead(other(s), s) > lead(s, s) then
        drop[s] := lead(other(s), s);
      else
        drop[s] := lead(s, s);
      end;
    end;
    count[s] := 0;
    cover "resync drop of two events" drop[s] = 2;
  end;

  run := false;
  for b : bank_t do
    in_use[b] := false;
    for e : engine_t do
      owes[b][e] := false;
    end;
    for s : stream_t do
      ended[b][s] := false;
    end;
    undefine end_tag[b];
    undefine bank_event[b];
  end;

  -- touched vectors clear, so every merge entry is dead
  for e : engine_t do
    clear_engine(e);
  end;

  clear_merger();
  if BROKEN = 8 then
    port_open := false;
    undefine port_tag;
  end;
  clear_checker();
end;

-- ====================================================================
-- Track streams
-- ====================================================================

-- A route gives, per engine, the module of the window or NOT_SENT. A
-- word sent to no engine is an empty word.
ruleset s : stream_t; route0 : route_t; route1 : route_t; last : boolean do
  rule "word dispatched"
    drop[s] = 0
    & (open[s] | admitted(s))
    & (!frozen | last)
    & (route0 = NOT_SENT | engine[0].fill < PIPE_DEPTH)
    & (route1 = NOT_SENT | engine[1].fill < PIPE_DEPTH)
    & (route0 != NOT_SENT | route1 != NOT_SENT | last)
  ==>
  var
    b     : bank_t;
    t     : tag_t;
    route : route_t;
    slot  : 0..PIPE_DEPTH-1;
  begin
    b := count[s];
    t := tag_of(s);

    -- admission
    if !open[s] then
      cover "event joined while run is clear" !run & lead(other(s), s) > 0;
      if lead(other(s), s) > 0 then
        assert in_use[b] "ownership: joined a bank that no event holds";
        assert bank_event[b] = t "data: streams use one bank for different events";
      else
        for e : engine_t do
          assert !bank_held(e, b) "ownership: bank opened while an engine still holds it";
        end;
        in_use[b] := true;
        bank_event[b] := t;
      end;
    end;

    -- dispatch
    for e : engine_t do
      if e = 0 then
        route := route0;
      else
        route := route1;
      end;
      if route != NOT_SENT then
        expected[t][e][route] := true;
      end;
      if BROKEN = 9 & route0 != NOT_SENT & e = 1 then
        route := NOT_SENT;
      end;
      if route != NOT_SENT then
        slot := engine[e].fill;
        engine[e].work[slot].bank := b;
        engine[e].work[slot].tag := t;
        engine[e].work[slot].module := route;
        engine[e].fill := engine[e].fill + 1;
      end;
    end;

    -- end of event
    if last then
      assert !ended[b][s] "message: second last word in one bank";
      if s = 0 then
        end_tag[b] := t;
      end;
      ended[b][s] := true;
      open[s] := false;
      advance(s);
      count[s] := 1 - count[s];
      if ended[b][0] & (ended[b][1] | BROKEN = 2) then
        send_strobe(b, end_tag[b]);
      end;
    else
      open[s] := true;
    end;
  end;
end;

ruleset s : stream_t; last : boolean do
  rule "word dropped"
    drop[s] > 0 & (!frozen | last)
  ==>
  begin
    if last then
      drop[s] := drop[s] - 1;
      open[s] := false;
      advance(s);
    else
      open[s] := true;
    end;
  end;
end;

-- ====================================================================
-- Engines
-- ====================================================================

ruleset e : engine_t do

  rule "update committed"
    engine[e].fill > 0
  ==>
  var
    work : work_t;
  begin
    work := engine[e].work[0];
    for i : 0..PIPE_DEPTH-1 do
      if i + 1 < engine[e].fill then
        engine[e].work[i] := engine[e].work[i+1];
      end;
    end;
    engine[e].fill := engine[e].fill - 1;
    undefine engine[e].work[engine[e].fill];

    if engine[e].touched[work.bank][work.module] then
      assert engine[e].entry_tag[work.bank][work.module] = work.tag "ownership: update merged into another event";
    else
      engine[e].touched[work.bank][work.module] := true;
      engine[e].entry_tag[work.bank][work.module] := work.tag;
    end;
  end;

  -- The engine's request output meets the merger directly: a drain step
  -- fires only when the merger takes from this engine.
  rule "drain word"
    engine[e].strobe_fill > 0
    & (BROKEN = 3 | !bank_work(e, engine[e].strobes[0].bank))
    & merge_engine = e
    & !merge_finish
    & !(port_open & !merge_busy)
  ==>
  var
    b     : bank_t;
    found : boolean;
    more  : boolean;
    m     : module_t;
    t     : tag_t;
  begin
    b := engine[e].strobes[0].bank;

    found := false;
    more := false;
    for n : module_t do
      if engine[e].touched[b][n] then
        if found then
          more := true;
        else
          found := true;
          m := n;
        end;
      end;
    end;

    if found then
      t := engine[e].entry_tag[b][m];
      assert t = engine[e].strobes[0].tag "data: drained entry of another event";
      engine[e].touched[b][m] := false;
      undefine engine[e].entry_tag[b][m];
      merge_word(e, t, m, !more, false);
    else
      merge_word(e, engine[e].strobes[0].tag, 0, true, true);
    end;

    -- bank released with the final word
    if !more then
      release(e, b);
      engine[e].strobes[0] := engine[e].strobes[1];
      undefine engine[e].strobes[1];
      engine[e].strobe_fill := engine[e].strobe_fill - 1;
    end;
  end;

end;

-- ====================================================================
-- Merger
-- ====================================================================

rule "closing word"
  port_open & !merge_busy
==>
begin
  assert reader_open "order: closing word for an event not open";
  cover "closing word after a reset" true;
  read_word(port_tag, true);
  port_open := false;
  undefine port_tag;
end;

rule "event finished on the port"
  merge_finish
==>
begin
  if held_valid then
    send_request(held_engine, held_module, merge_tag, true);
  elsif BROKEN != 7 then
    send_empty(merge_tag);
  end;
  event_left(merge_tag);
  clear_merger();
end;

-- ====================================================================
-- Properties
-- ====================================================================

invariant "ownership: one event per bank"
  forall e : engine_t do
    forall b : bank_t do
      bank_consistent(e, b)
    end
  end;

invariant "ownership: free bank held by no engine"
  forall b : bank_t do
    in_use[b] | forall e : engine_t do !bank_held(e, b) end
  end;

invariant "framing: streams at most two events apart"
  lead(0, 1) <= 2 & lead(1, 0) <= 2;
