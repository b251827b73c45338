-- SIZES
const
  CHANS: 3;
  STREAMS: 2;
  ENTRIES: 2;
  COUNT_MAX: 3;              -- 2-bit sequence tracker counters
  LOAD_MAX: 2;               -- writes a channel may hold, to bound the run time

  -- The filter drops a zero event when a raise of its stream to its channel
  -- was decided in one of the WINDOW cycles before the event is processed.
  WINDOW: 3;

  -- Same-cycle forwarding that the contract does not state. GRANT_SEES_RELEASE:
  -- a grant treats an entry released in its cycle as gone. ARM_SEES_EVENTS:
  -- arming reads the live set with the cycle's zero-event clears and raises
  -- applied. false reads the registered table.
  GRANT_SEES_RELEASE: true;
  ARM_SEES_EVENTS: true;

type
  -- plain ranges: the cycle rule names "no input" by the first values
  chan_t: 0..CHANS-1;
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  age_t: 1..WINDOW+1;        -- cycles since the last raise, WINDOW+1 is none

  grant_kind_t: enum {G_BYP, G_PARK};
  grant_t: record
    kind: grant_kind_t;
    stream: stream_t;
    barrier: entry_t;
  end;

  release_t: record
    stream: stream_t;
    barrier: entry_t;
  end;

  zero_t: record
    stream: stream_t;
    stale: boolean;          -- ghost: left before a raise arrived
  end;

  entry_rec_t: record
    valid: boolean;
    stream: stream_t;
    chan: chan_t;
    owe: array[chan_t] of boolean;
    armed: boolean;
    full: boolean;
    next: entry_t;
  end;

var
  -- partition, per channel
  count: array[chan_t] of array[stream_t] of count_t;
  held: array[chan_t] of array[entry_t] of count_t;   -- unreleased headers per index
  ack_in: array[chan_t] of stream_t;                  -- ack input register
  zero_out: array[chan_t] of zero_t;                  -- zero event register

  -- crossings, one flop at each end
  grant_out: array[chan_t] of grant_t;
  grant_in: array[chan_t] of grant_t;
  release_out: array[chan_t] of release_t;
  release_in: array[chan_t] of release_t;
  zero_in: array[chan_t] of zero_t;                   -- zero event input register

  -- top
  live: array[stream_t] of array[chan_t] of boolean;
  age: array[stream_t] of array[chan_t] of age_t;
  youngest: array[stream_t] of entry_t;
  entries: array[entry_t] of entry_rec_t;

-- HELPERS
function raise_amount(c: chan_t; s: stream_t): count_t;
var k: count_t;
begin
  k := 0;
  if !isundefined(grant_in[c].stream) then
    if grant_in[c].kind = G_BYP & grant_in[c].stream = s then
      k := k + 1;
    endif;
  endif;
  if !isundefined(release_in[c].stream) then
    if release_in[c].stream = s then
      k := k + held[c][release_in[c].barrier];
    endif;
  endif;
  return k;
end;

function raise_on_wire(c: chan_t; s: stream_t): boolean;
begin
  if !isundefined(grant_out[c].stream) then
    if grant_out[c].kind = G_BYP & grant_out[c].stream = s then
      return true;
    endif;
  endif;
  if !isundefined(release_out[c].stream) then
    if release_out[c].stream = s then
      return true;
    endif;
  endif;
  return false;
end;

-- Writes of s on c not yet acknowledged at the pin, raises on the wire included
function unacked(c: chan_t; s: stream_t): 0..COUNT_MAX*2;
var k: 0..COUNT_MAX*2;
begin
  k := count[c][s];
  if !isundefined(ack_in[c]) then
    if ack_in[c] = s then
      k := k - 1;
    endif;
  endif;
  if raise_on_wire(c, s) then
    k := k + 1;
  endif;
  if raise_amount(c, s) > 0 then
    k := k + 1;
  endif;
  return k;
end;

-- Headers and counts that channel c can still reach, kept within 2 bits
function load(c: chan_t): 0..12;
var k: 0..12;
begin
  k := 0;
  for s: stream_t do
    k := k + count[c][s];
  endfor;
  for b: entry_t do
    k := k + held[c][b];
  endfor;
  if !isundefined(grant_out[c].stream) then k := k + 1; endif;
  if !isundefined(grant_in[c].stream) then k := k + 1; endif;
  return k;
end;

-- INITIAL STATE
startstate
begin
  undefine count;
  undefine held;
  undefine ack_in;
  undefine zero_out;
  undefine grant_out;
  undefine grant_in;
  undefine release_out;
  undefine release_in;
  undefine zero_in;
  undefine live;
  undefine age;
  undefine youngest;
  undefine entries;
  for c: chan_t do
    for s: stream_t do
      count[c][s] := 0;
      live[s][c] := false;
      age[s][c] := WINDOW + 1;
    endfor;
    for b: entry_t do
      held[c][b] := 0;
    endfor;
  endfor;
  for b: entry_t do
    entries[b].valid := false;
  endfor;
end;

-- ONE MCLK CYCLE
-- Inputs: at most one acknowledgment at a controller pin, at most one
-- request at the head of a request queue, at most one ord_full.
ruleset do_ack: boolean; ack_chan: chan_t; ack_stream: stream_t;
        do_req: boolean; req_chan: chan_t; req_stream: stream_t;
        do_full: boolean; full_entry: entry_t do
  rule "cycle"
    (do_ack | (ack_chan = 0 & ack_stream = 0))
    & (do_req | (req_chan = 0 & req_stream = 0))
    & (do_full | full_entry = 0)
    & (!do_ack | count[ack_chan][ack_stream] >
       (isundefined(ack_in[ack_chan]) ? 0 : (ack_in[ack_chan] = ack_stream ? 1 : 0)))
    & (!do_full | (entries[full_entry].valid & !entries[full_entry].full))
  ==>
  var cleared: array[stream_t] of array[chan_t] of boolean;
  var set: array[stream_t] of array[chan_t] of boolean;
  var live_next: array[stream_t] of array[chan_t] of boolean;
  var owe_now: array[entry_t] of array[chan_t] of boolean;
  var release: array[entry_t] of boolean;
  var chan_busy: array[chan_t] of boolean;
  var gone: array[stream_t] of boolean;
  var drop: boolean;
  var empty: boolean;
  var s: stream_t;
  var c: chan_t;
  var b: entry_t;
  var y: entry_t;
  var new_entry: entry_t;
  var new_valid: boolean;
  var arm_new: boolean;
  var grant: grant_t;
  var granted: boolean;
  var other: boolean;
  var next_zero_out: array[chan_t] of zero_t;
  var next_count: array[chan_t] of array[stream_t] of count_t;
  var next_held: array[chan_t] of array[entry_t] of count_t;
  var add: count_t;
  var freed: array[entry_t] of boolean;
  var release_new: array[chan_t] of release_t;
  var young_reg: array[stream_t] of entry_t;
  var no_entry: boolean;
  begin
    young_reg := youngest;
    undefine release_new;
    -- ZERO EVENTS: FILTER AND OWE CLEAR
    for s2: stream_t do
      for c2: chan_t do
        cleared[s2][c2] := false;
        set[s2][c2] := false;
      endfor;
      gone[s2] := false;
    endfor;
    for c2: chan_t do
      if !isundefined(zero_in[c2].stream) then
        s := zero_in[c2].stream;
        drop := age[s][c2] <= WINDOW;
        assert drop -> zero_in[c2].stale "stale window drops a valid zero event";
        assert zero_in[c2].stale -> drop "stale window keeps a stale zero event";
        if !drop then
          cleared[s][c2] := true;
        endif;
      endif;
    endfor;
    for b2: entry_t do
      for c2: chan_t do
        if entries[b2].valid & entries[b2].armed then
          owe_now[b2][c2] := entries[b2].owe[c2] & !cleared[entries[b2].stream][c2];
        else
          owe_now[b2][c2] := false;
        endif;
      endfor;
    endfor;

    -- RELEASE SELECT, one per channel, lower index first
    for c2: chan_t do
      chan_busy[c2] := false;
    endfor;
    for b2: entry_t do
      release[b2] := false;
      freed[b2] := false;
      if entries[b2].valid & entries[b2].armed & entries[b2].full then
        empty := true;
        for c2: chan_t do
          if owe_now[b2][c2] then
            empty := false;
          endif;
        endfor;
        if empty & !chan_busy[entries[b2].chan] then
          release[b2] := true;
          chan_busy[entries[b2].chan] := true;
          set[entries[b2].stream][entries[b2].chan] := true;
          freed[b2] := true;
          if youngest[entries[b2].stream] = b2 then
            gone[entries[b2].stream] := true;
          endif;
          -- order: every earlier write of the stream is acknowledged
          for c2: chan_t do
            assert unacked(c2, entries[b2].stream) = 0
              "order: entry released before earlier writes are acknowledged";
          endfor;
        endif;
      endif;
    endfor;

    -- GRANT of the head request, decided on the registered table
    granted := false;
    new_valid := false;
    undefine grant;
    if do_req & load(req_chan) < LOAD_MAX then
      s := req_stream;
      c := req_chan;
      other := false;
      for c2: chan_t do
        if c2 != c & (live[s][c2] | (GRANT_SEES_RELEASE & set[s][c2])) then
          other := true;
        endif;
      endfor;
      no_entry := isundefined(youngest[s]) | (GRANT_SEES_RELEASE & gone[s]);
      if no_entry then
        if !other then
          granted := true;
          grant.kind := G_BYP;
          grant.stream := s;
          set[s][c] := true;
        endif;
      elsif entries[youngest[s]].chan = c & !(GRANT_SEES_RELEASE & release[youngest[s]]) then
        granted := true;
        grant.kind := G_PARK;
        grant.stream := s;
        grant.barrier := youngest[s];
      endif;
      if !granted & !(no_entry & !other) then
        -- new entry: a free index, or one freed in this cycle
        for b2: entry_t do
          if !new_valid & (!entries[b2].valid | freed[b2]) then
            new_valid := true;
            new_entry := b2;
          endif;
        endfor;
        if new_valid then
          granted := true;
          grant.kind := G_PARK;
          grant.stream := s;
          grant.barrier := new_entry;
        endif;
      endif;
    endif;

    -- LIVE SET for this cycle's arming
    for s2: stream_t do
      for c2: chan_t do
        live_next[s2][c2] := (live[s2][c2] & !cleared[s2][c2]) | set[s2][c2];
      endfor;
    endfor;

    -- TABLE UPDATE: owe clear, release, free, arm successor
    for b2: entry_t do
      if entries[b2].valid & entries[b2].armed then
        for c2: chan_t do
          entries[b2].owe[c2] := owe_now[b2][c2];
        endfor;
      endif;
    endfor;
    for b2: entry_t do
      if release[b2] then
        s := entries[b2].stream;
        c := entries[b2].chan;
        release_new[c].stream := s;
        release_new[c].barrier := b2;
        if !isundefined(entries[b2].next) then
          y := entries[b2].next;
          entries[y].armed := true;
          if ARM_SEES_EVENTS then
            entries[y].owe := live_next[s];
          else
            entries[y].owe := live[s];
          endif;
        endif;
        if youngest[s] = b2 then
          undefine youngest[s];
        endif;
        undefine entries[b2];
        entries[b2].valid := false;
      endif;
    endfor;

    -- TABLE UPDATE: new entry
    if new_valid then
      s := req_stream;
      entries[new_entry].valid := true;
      entries[new_entry].stream := s;
      entries[new_entry].chan := req_chan;
      entries[new_entry].full := false;
      undefine entries[new_entry].next;
      if GRANT_SEES_RELEASE then
        arm_new := isundefined(youngest[s]);
      else
        arm_new := isundefined(young_reg[s]);
      endif;
      if arm_new then
        entries[new_entry].armed := true;
        if ARM_SEES_EVENTS then
          entries[new_entry].owe := live_next[s];
        else
          entries[new_entry].owe := live[s];
        endif;
      else
        entries[new_entry].armed := false;
        undefine entries[new_entry].owe;
        if GRANT_SEES_RELEASE then
          entries[youngest[s]].next := new_entry;
        elsif entries[young_reg[s]].valid then
          entries[young_reg[s]].next := new_entry;
        endif;
      endif;
      youngest[s] := new_entry;
    endif;

    -- ord_full input register
    if do_full then
      if entries[full_entry].valid then
        entries[full_entry].full := true;
      endif;
    endif;

    -- PARTITIONS: counters and zero events
    for c2: chan_t do
      for s2: stream_t do
        add := raise_amount(c2, s2);
        next_count[c2][s2] := count[c2][s2];
        if !isundefined(ack_in[c2]) then
          if ack_in[c2] = s2 then
            next_count[c2][s2] := next_count[c2][s2] - 1;
          endif;
        endif;
        assert next_count[c2][s2] + add <= COUNT_MAX "counter overflow";
        next_count[c2][s2] := next_count[c2][s2] + add;
      endfor;
      for b2: entry_t do
        next_held[c2][b2] := held[c2][b2];
      endfor;
      -- A release and a grant in one cycle: the release is applied first,
      -- because the grant can hold the index that the release has just freed.
      if !isundefined(release_in[c2].stream) then
        assert next_held[c2][release_in[c2].barrier] > 0 "release with no held header";
        next_held[c2][release_in[c2].barrier] := 0;
      endif;
      if !isundefined(grant_in[c2].stream) then
        if grant_in[c2].kind = G_PARK then
          next_held[c2][grant_in[c2].barrier] := next_held[c2][grant_in[c2].barrier] + 1;
        endif;
      endif;
      undefine next_zero_out[c2];
      if !isundefined(ack_in[c2]) then
        s := ack_in[c2];
        if next_count[c2][s] = 0 & raise_amount(c2, s) = 0 then
          next_zero_out[c2].stream := s;
          next_zero_out[c2].stale := raise_on_wire(c2, s) | set[s][c2];
        endif;
      endif;
    endfor;

    -- REGISTERS
    for c2: chan_t do
      zero_in[c2] := zero_out[c2];
      if !isundefined(zero_in[c2].stream) then
        if set[zero_in[c2].stream][c2] then
          zero_in[c2].stale := true;
        endif;
      endif;
      zero_out[c2] := next_zero_out[c2];
      grant_in[c2] := grant_out[c2];
      undefine grant_out[c2];
      release_in[c2] := release_out[c2];
      release_out[c2] := release_new[c2];
      count[c2] := next_count[c2];
      held[c2] := next_held[c2];
      undefine ack_in[c2];
    endfor;
    if granted then
      grant_out[req_chan] := grant;
    endif;
    if do_ack then
      ack_in[ack_chan] := ack_stream;
    endif;
    for s2: stream_t do
      for c2: chan_t do
        live[s2][c2] := live_next[s2][c2];
        if set[s2][c2] then
          age[s2][c2] := 1;
        elsif age[s2][c2] <= WINDOW then
          age[s2][c2] := age[s2][c2] + 1;
        endif;
      endfor;
    endfor;
  end;
endruleset;

-- PROPERTIES
-- Deadlock freedom as invariants: every owe bit and live bit still has a
-- zero event coming, every waiting entry will be armed by its predecessor,
-- and every held header will be released by its own entry.
function zero_coming(c: chan_t; s: stream_t): boolean;
begin
  if count[c][s] > 0 | raise_on_wire(c, s) | raise_amount(c, s) > 0 then
    return true;
  endif;
  if !isundefined(zero_out[c].stream) then
    if zero_out[c].stream = s & !zero_out[c].stale then
      return true;
    endif;
  endif;
  if !isundefined(zero_in[c].stream) then
    if zero_in[c].stream = s & !zero_in[c].stale then
      return true;
    endif;
  endif;
  return false;
end;

function has_predecessor(b: entry_t): boolean;
begin
  for b2: entry_t do
    if entries[b2].valid & b2 != b then
      if !isundefined(entries[b2].next) then
        if entries[b2].next = b then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function release_coming(c: chan_t; b: entry_t): boolean;
begin
  if !isundefined(release_out[c].stream) then
    if release_out[c].barrier = b then
      return true;
    endif;
  endif;
  if !isundefined(release_in[c].stream) then
    if release_in[c].barrier = b then
      return true;
    endif;
  endif;
  return false;
end;

invariant "every owed channel still sends a zero event"
  forall b: entry_t do forall c: chan_t do
    (entries[b].valid & entries[b].armed) ->
      (entries[b].owe[c] -> zero_coming(c, entries[b].stream))
  endforall endforall;

invariant "every live bit is still cleared"
  forall s: stream_t do forall c: chan_t do
    live[s][c] -> zero_coming(c, s)
  endforall endforall;

invariant "every waiting entry has a predecessor"
  forall b: entry_t do
    (entries[b].valid & !entries[b].armed) -> has_predecessor(b)
  endforall;

invariant "every held header belongs to its entry"
  forall c: chan_t do forall b: entry_t do
    held[c][b] > 0 -> ((entries[b].valid & entries[b].chan = c) | release_coming(c, b))
  endforall endforall;
