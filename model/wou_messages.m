-- SIZES
const
  CHANS: 3;
  STREAMS: 2;
  ENTRIES: 2;
  WRITES: 3;                 -- writes per stream
  TOTAL: 4;                  -- writes of all streams together
  COUNT_MAX: 3;              -- 2-bit sequence tracker counters
  LINK_DEPTH: 2;

  -- Variants. Both false is the contract. STALE_FILTER_OFF keeps every
  -- zero event. FILTER_ON_PARK also filters on park and join grants, the
  -- filter of the plan before its review.
  STALE_FILTER_OFF: false;
  FILTER_ON_PARK: false;

type
  chan_t: scalarset(CHANS);
  stream_t: scalarset(STREAMS);
  entry_t: scalarset(ENTRIES);
  seq_t: 0..WRITES-1;
  issue_t: 0..WRITES;
  count_t: 0..COUNT_MAX;
  slot_t: 0..STREAMS*WRITES;

  wid_t: record
    stream: stream_t;
    seq: seq_t;
  end;

  phase_t: enum {
    W_IDLE,                  -- not yet accepted
    W_REQ,                   -- in the request queue
    W_GNT,                   -- grant on its way
    W_BYP,                   -- bypass grant at the partition
    W_HELD,                  -- parked header
    W_REL,                   -- released header
    W_SENT,                  -- on the controller port
    W_ACKED,
    W_NULL                   -- null write finished
  };

  write_t: record
    phase: phase_t;
    chan: chan_t;
    null: boolean;
    first: boolean;
    barrier: entry_t;        -- header index while held
    inbank: 0..2;            -- beats in the bank
    landing: boolean;        -- owns the landing buffer
    lineread: boolean;
  end;

  entry_rec_t: record
    valid: boolean;
    stream: stream_t;
    chan: chan_t;
    owe: array[chan_t] of boolean;
    armed: boolean;
    full: boolean;
    next: entry_t;
    first: seq_t;
  end;

  down_kind_t: enum {D_BYP, D_PARK, D_NULL, D_REL};
  down_t: record
    kind: down_kind_t;
    barrier: entry_t;
    first: boolean;
    read: boolean;
    stream: stream_t;        -- ghost for the stale marking
    line: seq_t;             -- ghost: write whose line was read
  end;

  up_kind_t: enum {U_ZERO, U_FULL, U_DRFREE};
  up_t: record
    kind: up_kind_t;
    stream: stream_t;
    barrier: entry_t;
    stale: boolean;          -- ghost: left before a raise arrived
  end;

  down_link_t: record
    count: 0..LINK_DEPTH;
    msg: array[0..LINK_DEPTH-1] of down_t;
  end;

  up_link_t: record
    count: 0..LINK_DEPTH;
    msg: array[0..LINK_DEPTH-1] of up_t;
  end;

  aw_list_t: record
    count: slot_t;
    id: array[0..STREAMS*WRITES-1] of wid_t;
  end;

var
  -- fabric and writes
  issued: array[stream_t] of issue_t;
  writes: array[stream_t] of array[seq_t] of write_t;

  -- partition
  aw: array[chan_t] of aw_list_t;      -- AW order per port
  count: array[chan_t] of array[stream_t] of count_t;

  -- top
  live: array[stream_t] of array[chan_t] of boolean;
  youngest: array[stream_t] of entry_t;
  entries: array[entry_t] of entry_rec_t;
  landfree: array[chan_t] of boolean;

  -- links
  down: array[chan_t] of down_link_t;
  up: array[chan_t] of up_link_t;

-- LINKS
procedure mark_stale(c: chan_t; s: stream_t);
begin
  for i: 0..LINK_DEPTH-1 do
    if i < up[c].count & up[c].msg[i].kind = U_ZERO & up[c].msg[i].stream = s then
      up[c].msg[i].stale := true;
    endif;
  endfor;
end;

procedure send_down(c: chan_t; m: down_t);
begin
  assert down[c].count < LINK_DEPTH "down link overflow";
  down[c].msg[down[c].count] := m;
  down[c].count := down[c].count + 1;
  if m.kind = D_BYP | m.kind = D_REL | (FILTER_ON_PARK & m.kind = D_PARK) then
    mark_stale(c, m.stream);
  endif;
end;

procedure pop_down(c: chan_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < down[c].count then
      down[c].msg[i] := down[c].msg[i + 1];
    endif;
  endfor;
  down[c].count := down[c].count - 1;
  undefine down[c].msg[down[c].count];
end;

procedure send_up(c: chan_t; m: up_t);
begin
  assert up[c].count < LINK_DEPTH "up link overflow";
  up[c].msg[up[c].count] := m;
  up[c].count := up[c].count + 1;
end;

procedure pop_up(c: chan_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < up[c].count then
      up[c].msg[i] := up[c].msg[i + 1];
    endif;
  endfor;
  up[c].count := up[c].count - 1;
  undefine up[c].msg[up[c].count];
end;

-- A raise of s is on its way to c: a zero event leaving now is stale.
function raise_in_flight(c: chan_t; s: stream_t): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < down[c].count & down[c].msg[i].stream = s then
      if down[c].msg[i].kind = D_BYP | down[c].msg[i].kind = D_REL
         | (FILTER_ON_PARK & down[c].msg[i].kind = D_PARK) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function up_room(c: chan_t): boolean;
begin
  return up[c].count < LINK_DEPTH;
end;

function down_room(c: chan_t): boolean;
begin
  return down[c].count < LINK_DEPTH;
end;

-- CHECKS
-- Order at the controller port
procedure check_order(s: stream_t; n: seq_t; c: chan_t);
begin
  for m: seq_t do
    if m < n & !writes[s][m].null then
      if writes[s][m].chan = c then
        assert writes[s][m].phase = W_SENT | writes[s][m].phase = W_ACKED
          "order: earlier write on the same channel not sent";
      else
        assert writes[s][m].phase = W_ACKED
          "order: earlier write on another channel not acknowledged";
      endif;
    endif;
  endfor;
end;

-- Data and line ownership at a bank read
procedure read_line(s: stream_t; n: seq_t);
begin
  assert writes[s][n].inbank = 2 "data: line read before its beats are in the bank";
  assert !writes[s][n].lineread "ownership: line read twice";
  writes[s][n].lineread := true;
end;

-- TOP
function entries_of(s: stream_t): boolean;
begin
  return !isundefined(youngest[s]);
end;

function other_live(s: stream_t; c: chan_t): boolean;
begin
  for d: chan_t do
    if d != c & live[s][d] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Oldest ungranted request of channel c, if it is next in its stream
function head_ready(c: chan_t; var id: wid_t): boolean;
begin
  for i: 0..STREAMS*WRITES-1 do
    if i < aw[c].count then
      if writes[aw[c].id[i].stream][aw[c].id[i].seq].phase = W_REQ then
        id := aw[c].id[i];
        if id.seq = 0 then
          return true;
        endif;
        return writes[id.stream][id.seq - 1].phase != W_REQ;
      endif;
    endif;
  endfor;
  return false;
end;

function is_new_entry(c: chan_t; id: wid_t): boolean;
var s: stream_t;
begin
  s := id.stream;
  if writes[s][id.seq].null then
    return false;
  endif;
  if !entries_of(s) then
    return other_live(s, c);
  endif;
  return entries[youngest[s]].chan != c;
end;

function owe_empty(b: entry_t): boolean;
begin
  for d: chan_t do
    if entries[b].owe[d] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure free_entry(b: entry_t);
begin
  undefine entries[b];
  entries[b].valid := false;
end;

-- PARTITION
function held_with(c: chan_t; b: entry_t): boolean;
var w: write_t;
begin
  for i: 0..STREAMS*WRITES-1 do
    if i < aw[c].count then
      w := writes[aw[c].id[i].stream][aw[c].id[i].seq];
      if w.phase = W_HELD & w.barrier = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function released_unsent(c: chan_t; s: stream_t): boolean;
begin
  for i: 0..STREAMS*WRITES-1 do
    if i < aw[c].count then
      if aw[c].id[i].stream = s & writes[s][aw[c].id[i].seq].phase = W_REL then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure raise(c: chan_t; s: stream_t; k: count_t);
begin
  assert count[c][s] + k <= COUNT_MAX "counter overflow";
  count[c][s] := count[c][s] + k;
end;

-- INITIAL STATE
startstate
begin
  undefine issued;
  undefine writes;
  undefine aw;
  undefine count;
  undefine live;
  undefine youngest;
  undefine entries;
  undefine landfree;
  undefine down;
  undefine up;
  for s: stream_t do
    issued[s] := 0;
    for n: seq_t do
      writes[s][n].phase := W_IDLE;
    endfor;
    for c: chan_t do
      live[s][c] := false;
    endfor;
  endfor;
  for c: chan_t do
    aw[c].count := 0;
    landfree[c] := true;
    down[c].count := 0;
    up[c].count := 0;
    for s: stream_t do
      count[c][s] := 0;
    endfor;
  endfor;
  for b: entry_t do
    entries[b].valid := false;
  endfor;
end;

-- FABRIC
function total_issued(): 0..STREAMS*WRITES;
var k: 0..STREAMS*WRITES;
begin
  k := 0;
  for s: stream_t do
    k := k + issued[s];
  endfor;
  return k;
end;

ruleset s: stream_t; c: chan_t; null: boolean do
  rule "accept AW"
    issued[s] < WRITES & total_issued() < TOTAL
  ==>
  var n: seq_t;
  begin
    n := issued[s];
    issued[s] := issued[s] + 1;
    writes[s][n].phase := W_REQ;
    writes[s][n].chan := c;
    writes[s][n].null := null;
    aw[c].id[aw[c].count].stream := s;
    aw[c].id[aw[c].count].seq := n;
    aw[c].count := aw[c].count + 1;
  end;
endruleset;

-- TOP: GRANTS
ruleset c: chan_t do
  rule "grant null, bypass or join"
    down_room(c)
  ==>
  var id: wid_t;
  var s: stream_t;
  var m: down_t;
  begin
    if head_ready(c, id) & !is_new_entry(c, id) then
      s := id.stream;
      undefine m;
      m.stream := s;
      if writes[s][id.seq].null then
        m.kind := D_NULL;
      elsif !entries_of(s) then
        m.kind := D_BYP;
        live[s][c] := true;
      else
        m.kind := D_PARK;
        m.barrier := youngest[s];
        m.first := false;
      endif;
      writes[s][id.seq].phase := W_GNT;
      send_down(c, m);
    endif;
  end;
endruleset;

ruleset c: chan_t; b: entry_t do
  rule "grant park under a new entry"
    down_room(c) & !entries[b].valid
  ==>
  var id: wid_t;
  var s: stream_t;
  var m: down_t;
  begin
    if head_ready(c, id) & is_new_entry(c, id) then
      s := id.stream;
      entries[b].valid := true;
      entries[b].stream := s;
      entries[b].chan := c;
      entries[b].full := false;
      entries[b].first := id.seq;
      if entries_of(s) then
        entries[youngest[s]].next := b;
        entries[b].armed := false;
      else
        entries[b].armed := true;
        entries[b].owe := live[s];
      endif;
      youngest[s] := b;
      writes[s][id.seq].phase := W_GNT;
      undefine m;
      m.kind := D_PARK;
      m.barrier := b;
      m.first := true;
      m.stream := s;
      send_down(c, m);
    endif;
  end;
endruleset;

-- TOP: RELEASE
ruleset b: entry_t do
  rule "release"
    entries[b].valid & entries[b].armed & owe_empty(b) & entries[b].full
    & down_room(entries[b].chan)
  ==>
  var c: chan_t;
  var s: stream_t;
  var nxt: entry_t;
  var m: down_t;
  begin
    c := entries[b].chan;
    s := entries[b].stream;
    undefine m;
    m.kind := D_REL;
    m.barrier := b;
    m.stream := s;
    m.read := landfree[c];
    if landfree[c] then
      landfree[c] := false;
      read_line(s, entries[b].first);
      m.line := entries[b].first;
    endif;
    send_down(c, m);
    live[s][c] := true;
    if youngest[s] = b then
      undefine youngest[s];
    endif;
    if isundefined(entries[b].next) then
      free_entry(b);
    else
      nxt := entries[b].next;
      free_entry(b);
      entries[nxt].armed := true;
      entries[nxt].owe := live[s];
    endif;
  end;
endruleset;

-- TOP: EVENTS FROM THE PARTITIONS
ruleset c: chan_t do
  rule "top takes up message"
    up[c].count > 0
  ==>
  var m: up_t;
  begin
    m := up[c].msg[0];
    pop_up(c);
    switch m.kind
    case U_ZERO:
      if !(m.stale & !STALE_FILTER_OFF) then
        live[m.stream][c] := false;
        for b: entry_t do
          if entries[b].valid & entries[b].stream = m.stream & entries[b].armed then
            entries[b].owe[c] := false;
          endif;
        endfor;
      endif;
    case U_FULL:
      assert entries[m.barrier].valid & entries[m.barrier].chan = c
        & !entries[m.barrier].full "unexpected full";
      entries[m.barrier].full := true;
    case U_DRFREE:
      assert !landfree[c] "unexpected landing credit";
      landfree[c] := true;
    endswitch;
  end;
endruleset;

-- PARTITION: MESSAGES FROM THE TOP
ruleset c: chan_t do
  rule "partition takes down message"
    down[c].count > 0
  ==>
  var m: down_t;
  var id: wid_t;
  var found: boolean;
  var k: count_t;
  begin
    m := down[c].msg[0];
    pop_down(c);
    if m.kind = D_REL then
      k := 0;
      for i: 0..STREAMS*WRITES-1 do
        if i < aw[c].count then
          id := aw[c].id[i];
          if writes[id.stream][id.seq].phase = W_HELD
             & writes[id.stream][id.seq].barrier = m.barrier then
            assert id.stream = m.stream "ownership: release marks another stream";
            writes[id.stream][id.seq].phase := W_REL;
            undefine writes[id.stream][id.seq].barrier;
            if m.read & k = 0 then
              assert id.seq = m.line "ownership: landing line of another write";
              writes[id.stream][id.seq].landing := true;
            endif;
            k := k + 1;
          endif;
        endif;
      endfor;
      assert k > 0 "unexpected release";
      raise(c, m.stream, k);
    else
      found := false;
      for i: 0..STREAMS*WRITES-1 do
        if !found & i < aw[c].count then
          id := aw[c].id[i];
          if writes[id.stream][id.seq].phase = W_GNT then
            found := true;
          endif;
        endif;
      endfor;
      assert found "unexpected grant";
      assert id.stream = m.stream "grant for another stream";
      switch m.kind
      case D_NULL:
        assert writes[id.stream][id.seq].null "null grant for a normal write";
        writes[id.stream][id.seq].phase := W_NULL;
      case D_BYP:
        assert !writes[id.stream][id.seq].null "bypass grant for a null write";
        writes[id.stream][id.seq].phase := W_BYP;
        raise(c, id.stream, 1);
      case D_PARK:
        assert !writes[id.stream][id.seq].null "park grant for a null write";
        if m.first then
          assert !held_with(c, m.barrier) "ownership: barrier index has two owners";
        else
          assert held_with(c, m.barrier) "join without its entry";
        endif;
        writes[id.stream][id.seq].phase := W_HELD;
        writes[id.stream][id.seq].barrier := m.barrier;
        writes[id.stream][id.seq].first := m.first;
        writes[id.stream][id.seq].inbank := 0;
        writes[id.stream][id.seq].landing := false;
        writes[id.stream][id.seq].lineread := false;
      endswitch;
    endif;
  end;
endruleset;

-- PARTITION: W PATH
-- The oldest write whose beats are still in the W FIFO moves one beat to
-- the bank once it holds a park grant. Bypass beats leave only to the port.
ruleset c: chan_t do
  rule "park beats to bank"
    up_room(c)
  ==>
  var id: wid_t;
  var p: phase_t;
  var found: boolean;
  var m: up_t;
  begin
    found := false;
    for i: 0..STREAMS*WRITES-1 do
      if !found & i < aw[c].count then
        id := aw[c].id[i];
        p := writes[id.stream][id.seq].phase;
        if p = W_REQ | p = W_GNT | p = W_BYP
           | ((p = W_HELD | p = W_REL) & writes[id.stream][id.seq].inbank < 2) then
          found := true;
        endif;
      endif;
    endfor;
    if found & (p = W_HELD | p = W_REL) then
      writes[id.stream][id.seq].inbank := 2;
      if writes[id.stream][id.seq].first then
        assert p = W_HELD "first write released before full";
        undefine m;
        m.kind := U_FULL;
        m.stream := id.stream;
        m.barrier := writes[id.stream][id.seq].barrier;
        m.stale := false;
        send_up(c, m);
      endif;
    endif;
  end;
endruleset;

-- PARTITION: CONTROLLER PORT
function oldest_released(c: chan_t; var id: wid_t): boolean;
begin
  for i: 0..STREAMS*WRITES-1 do
    if i < aw[c].count then
      id := aw[c].id[i];
      if writes[id.stream][id.seq].phase = W_REL then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

ruleset c: chan_t do
  rule "drain released header"
    up_room(c)
  ==>
  var id: wid_t;
  var m: up_t;
  begin
    if oldest_released(c, id) then
      if writes[id.stream][id.seq].inbank = 2 then
        check_order(id.stream, id.seq, c);
        if writes[id.stream][id.seq].landing then
          writes[id.stream][id.seq].landing := false;
          undefine m;
          m.kind := U_DRFREE;
          m.stream := id.stream;
          m.stale := false;
          send_up(c, m);
        else
          read_line(id.stream, id.seq);
        endif;
        writes[id.stream][id.seq].phase := W_SENT;
      endif;
    endif;
  end;

  rule "send bypass write"
    true
  ==>
  var id: wid_t;
  var rel: wid_t;
  var found: boolean;
  var p: phase_t;
  begin
    if oldest_released(c, rel) then
      if writes[rel.stream][rel.seq].inbank = 2 then
        return;
      endif;
    endif;
    found := false;
    for i: 0..STREAMS*WRITES-1 do
      if !found & i < aw[c].count then
        id := aw[c].id[i];
        p := writes[id.stream][id.seq].phase;
        if p = W_REQ | p = W_GNT | p = W_BYP
           | ((p = W_HELD | p = W_REL) & writes[id.stream][id.seq].inbank < 2) then
          found := true;
        endif;
      endif;
    endfor;
    if found & p = W_BYP & !released_unsent(c, id.stream) then
      check_order(id.stream, id.seq, c);
      writes[id.stream][id.seq].phase := W_SENT;
    endif;
  end;
endruleset;

-- CONTROLLER: ACKNOWLEDGMENTS IN ANY ORDER
ruleset s: stream_t; n: seq_t do
  rule "acknowledge"
    writes[s][n].phase = W_SENT & up_room(writes[s][n].chan)
  ==>
  var c: chan_t;
  var m: up_t;
  begin
    c := writes[s][n].chan;
    writes[s][n].phase := W_ACKED;
    assert count[c][s] > 0 "counter underflow";
    count[c][s] := count[c][s] - 1;
    if count[c][s] = 0 then
      undefine m;
      m.kind := U_ZERO;
      m.stream := s;
      m.stale := raise_in_flight(c, s);
      send_up(c, m);
    endif;
  end;
endruleset;

-- END
function all_done(): boolean;
begin
  if total_issued() < TOTAL then
    return false;
  endif;
  for s: stream_t do
    for n: seq_t do
      if writes[s][n].phase != W_IDLE & writes[s][n].phase != W_ACKED
         & writes[s][n].phase != W_NULL then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- INVARIANTS
function outstanding(c: chan_t; s: stream_t): count_t;
var k: 0..WRITES;
begin
  k := 0;
  for n: seq_t do
    if writes[s][n].phase = W_BYP | writes[s][n].phase = W_REL | writes[s][n].phase = W_SENT then
      if writes[s][n].chan = c then
        k := k + 1;
      endif;
    endif;
  endfor;
  return k;
end;

function landing_owners(c: chan_t): 0..STREAMS*WRITES;
var k: 0..STREAMS*WRITES;
begin
  k := 0;
  for s: stream_t do
    for n: seq_t do
      if writes[s][n].phase = W_REL then
        if writes[s][n].chan = c & writes[s][n].landing then
          k := k + 1;
        endif;
      endif;
    endfor;
  endfor;
  return k;
end;

invariant "counter matches outstanding writes"
  forall c: chan_t do forall s: stream_t do
    count[c][s] = outstanding(c, s)
  endforall endforall;

invariant "one landing owner per channel"
  forall c: chan_t do landing_owners(c) <= 1 endforall;

invariant "no live bit or entry left at the end"
  (all_done() & forall c: chan_t do up[c].count = 0 & down[c].count = 0 endforall) ->
    (forall c: chan_t do
       landfree[c] & forall s: stream_t do !live[s][c] endforall
     endforall
     & forall b: entry_t do !entries[b].valid endforall);

liveness "every accepted write finishes"
  all_done();
