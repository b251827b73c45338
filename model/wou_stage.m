-- SIZES
const
  PEND: 2;                   -- partition AWs without B, standing for PEND_DEPTH
  SLOTS: 2;                  -- entries of each buffer in the stage
  BEATS_MAX: 2;
  WRITES: 4;                 -- writes accepted at the pin in all
  FALLS: 2;                  -- falls of nrst_n or mrst_n in all

  -- COUNT_PROBE runs without resets and claims that fewer than PEND + 5 AWs
  -- can wait for their B at the pin. It must fail, which shows that the
  -- limit of the interface note is reached.
  COUNT_PROBE: false;
  TOTAL: (COUNT_PROBE ? PEND + 2 * SLOTS + 1 : WRITES);
  RESETS: (COUNT_PROBE ? 0 : FALLS);

  -- Variants. All false is the stage of the specification. Each one must fail.
  NRST_DROPS_AW: false;      -- held AWs dropped under nrst_n instead of made null
  OPEN_AFTER_COUNT: false;   -- the stage reopens on its own after its release
  OPEN_ON_AWREADY: false;    -- the W pin also waits for the partition's awready
  KEEP_OKAY: false;          -- held Bs keep OKAY under mrst_n
  NO_FORCED_SLVERR: false;   -- only Bs held while the mrst_n view is asserted turn SLVERR
  NULL_WITHOUT_BEAT: false;  -- a null AW is passed on without a beat of its own
  NO_DISCARD: false;         -- the B of a null AW goes to the pin
  LOST_EARLY: false;         -- a lost AW is answered before the partition's Bs
  UNGATED_FORWARD: false;    -- an AW taken by the partition on the stage's first reset edge is kept

type
  wid_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  beat_t: 0..BEATS_MAX-1;
  beats_t: 1..BEATS_MAX;
  slots_t: 0..SLOTS;
  owed_t: 0..PEND+2;

  expect_t: enum {E_OKAY, E_SLVERR, E_NONE};

  -- ghost record of a write, as the fabric sees it
  write_t: record
    beats: beats_t;
    sent: 0..BEATS_MAX;      -- beats taken at the pin
    expect: expect_t;
    answered: boolean;
    admitted: boolean;
    cleared: boolean;        -- number given up with the ordering state
  end;

  aw_entry_t: record
    id: wid_t;
    null: boolean;
    lost: boolean;
  end;

  w_entry_t: record
    id: wid_t;               -- ghost: the stage sees only wlast
    beat: beat_t;
    null: boolean;           -- the stage's own beat for a null AW
  end;

  b_entry_t: record
    id: wid_t;
    err: boolean;
  end;

  p_entry_t: record
    id: wid_t;
    mal: boolean;            -- malformed AW: a null write of the stage
    got: 0..BEATS_MAX;       -- beats taken
    admit: boolean;          -- waits for admission
    doomed: boolean;         -- SLVERR under mrst_n
    gone: boolean;           -- withdrawn by nrst_n, waits only for admission
  end;

  b_reg_t: record
    valid: boolean;
    id: wid_t;
    err: boolean;
    mal: boolean;            -- ghost
  end;

var
  -- fabric, pins and the top's own mclk reset
  wr: array[wid_t] of write_t;
  f_accepted: count_t;       -- AWs taken at the pin
  f_wnext: count_t;          -- write of the next W beat
  f_wbeat: beat_t;
  n_low: boolean;            -- reset pins
  m_low: boolean;
  resets_left: 0..RESETS;
  reopened: boolean;         -- ghost: the partition left reset after the stage's last reset

  -- stage
  s_nview: boolean;          -- synchronizer outputs, which cut the pins at once
  s_mview: boolean;
  s_nrst: boolean;           -- the stage's logic has acted on the reset
  s_mrst: boolean;
  aw_open: boolean;
  w_open: boolean;
  aw: record count: slots_t; e: array[0..SLOTS-1] of aw_entry_t; end;
  w: record count: slots_t; e: array[0..SLOTS-1] of w_entry_t; end;
  b: record count: slots_t; e: array[0..SLOTS-1] of b_entry_t; end;
  fwd_nob: owed_t;           -- forwarded AWs whose B the partition has not returned
  fwd_open: owed_t;          -- forwarded AWs whose wlast has not been forwarded
  discard: slots_t;          -- partition Bs of null AWs still to drop
  doom: owed_t;              -- partition Bs still to turn into SLVERR
  lost_done: boolean;        -- the lost AW at the head has had its wlast

  -- partition, with admission abstracted; its resets are copies of the stage's
  p_nrst: boolean;
  p_mrst: boolean;
  p_open: boolean;           -- flush handshake over since the last reset
  p: record count: 0..PEND; e: array[0..PEND-1] of p_entry_t; end;
  bv: b_reg_t;               -- partition's B output register
  synced: boolean;           -- next_seq of the stream is known
  next_seq: count_t;

-- LISTS
procedure aw_push(id: wid_t);
begin
  assert aw.count < SLOTS "AW buffer overflow";
  aw.e[aw.count].id := id;
  aw.e[aw.count].null := false;
  aw.e[aw.count].lost := false;
  aw.count := aw.count + 1;
end;

procedure aw_pop();
begin
  for j: 0..SLOTS-2 do
    if j + 1 < aw.count then
      aw.e[j] := aw.e[j + 1];
    endif;
  endfor;
  aw.count := aw.count - 1;
  undefine aw.e[aw.count];
end;

procedure w_push(id: wid_t; beat: beat_t; null: boolean);
begin
  assert w.count < SLOTS "W buffer overflow";
  w.e[w.count].id := id;
  w.e[w.count].beat := beat;
  w.e[w.count].null := null;
  w.count := w.count + 1;
end;

procedure w_pop();
begin
  for j: 0..SLOTS-2 do
    if j + 1 < w.count then
      w.e[j] := w.e[j + 1];
    endif;
  endfor;
  w.count := w.count - 1;
  undefine w.e[w.count];
end;

procedure w_clear();
begin
  undefine w;
  w.count := 0;
end;

procedure b_push(id: wid_t; err: boolean);
begin
  assert b.count < SLOTS "B buffer overflow";
  b.e[b.count].id := id;
  b.e[b.count].err := err;
  b.count := b.count + 1;
end;

procedure b_pop();
begin
  for j: 0..SLOTS-2 do
    if j + 1 < b.count then
      b.e[j] := b.e[j + 1];
    endif;
  endfor;
  b.count := b.count - 1;
  undefine b.e[b.count];
end;

procedure p_append(id: wid_t; mal: boolean);
begin
  assert p.count < PEND "partition takes an AW beyond its pending depth";
  p.e[p.count].id := id;
  p.e[p.count].mal := mal;
  p.e[p.count].got := 0;
  p.e[p.count].admit := true;
  p.e[p.count].doomed := false;
  p.e[p.count].gone := false;
  p.count := p.count + 1;
end;

procedure p_remove(i: 0..PEND-1);
begin
  for j: 0..PEND-1 do
    if j >= i & j + 1 < p.count then
      p.e[j + 1 - 1] := p.e[j + 1];
    endif;
  endfor;
  p.count := p.count - 1;
  undefine p.e[p.count];
end;

-- PARTITION AS SEEN FROM THE STAGE
function p_beats(i: 0..PEND-1): beats_t;
begin
  if p.e[i].mal then
    return 1;
  endif;
  return wr[p.e[i].id].beats;
end;

function p_running(): boolean;
begin
  return p_open & !p_nrst & !p_mrst;
end;

function p_pending(): 0..PEND;
var k: 0..PEND;
begin
  k := 0;
  for i: 0..PEND-1 do
    if i < p.count then
      if !p.e[i].gone then
        k := k + 1;
      endif;
    endif;
  endfor;
  return k;
end;

function p_awready(): boolean;
begin
  return p_running() & p_pending() < PEND;
end;

-- oldest AW that still takes beats, or PEND for none
function p_w_index(): 0..PEND;
begin
  for i: 0..PEND-1 do
    if i < p.count then
      if !p.e[i].gone then
        if p.e[i].got < p_beats(i) then
          return i;
        endif;
      endif;
    endif;
  endfor;
  return PEND;
end;

function p_wready(): boolean;
begin
  return p_running() & p_w_index() < PEND;
end;

-- oldest AW waiting for admission, or PEND for none
function p_admit_index(): 0..PEND;
begin
  for i: 0..PEND-1 do
    if i < p.count then
      if p.e[i].admit then
        return i;
      endif;
    endif;
  endfor;
  return PEND;
end;

-- Bs in AW order, after admission (or doom) and the last beat
function p_answer_ready(): boolean;
begin
  if p.count = 0 then
    return false;
  endif;
  if p.e[0].gone | p.e[0].admit then
    return false;
  endif;
  return p.e[0].got = p_beats(0);
end;

-- STAGE
-- The stage's logic and the partition act on a reset on the same nclk edge,
-- the first after the synchronizer asserts. Until then the registered
-- handshakes between them still complete.
function stage_live(): boolean;
begin
  return !s_nrst & !s_mrst;
end;

function pins_cut(): boolean;
begin
  return s_nview | s_mview | n_low;
end;

function beats_match(id: count_t; nb: beats_t): boolean;
begin
  if id >= TOTAL then
    return false;
  endif;
  if isundefined(wr[id].beats) then
    return true;
  endif;
  return wr[id].beats = nb;
end;

function w_last(i: 0..SLOTS-1): boolean;
begin
  if w.e[i].null then
    return true;
  endif;
  return w.e[i].beat = wr[w.e[i].id].beats - 1;
end;

-- INITIAL STATE
startstate
begin
  undefine wr;
  undefine aw;
  undefine w;
  undefine b;
  undefine p;
  undefine bv;
  f_accepted := 0;
  f_wnext := 0;
  f_wbeat := 0;
  n_low := false;
  m_low := false;
  resets_left := RESETS;
  reopened := true;
  s_nview := false;
  s_mview := false;
  s_nrst := false;
  s_mrst := false;
  aw_open := true;
  w_open := true;
  aw.count := 0;
  w.count := 0;
  b.count := 0;
  fwd_nob := 0;
  fwd_open := 0;
  discard := 0;
  doom := 0;
  lost_done := false;
  p_nrst := false;
  p_mrst := false;
  p_open := true;
  p.count := 0;
  bv.valid := false;
  synced := true;
  next_seq := 0;
end;

-- FABRIC AT THE PINS
ruleset nb: beats_t do
  rule "pin takes AW"
    aw_open & !pins_cut() & aw.count < SLOTS & beats_match(f_accepted, nb)
  ==>
  var id: wid_t;
  begin
    assert reopened "reset: the pin takes a transfer before its partition has left reset";
    id := f_accepted;
    if isundefined(wr[id].beats) then
      wr[id].beats := nb;
      wr[id].sent := 0;
    endif;
    wr[id].expect := E_OKAY;
    wr[id].answered := false;
    wr[id].admitted := false;
    wr[id].cleared := false;
    aw_push(id);
    f_accepted := f_accepted + 1;
  end;

  -- W may lead its AW by the beats of the next write
  rule "pin takes W beat"
    w_open & !pins_cut() & w.count < SLOTS & f_wnext <= f_accepted & beats_match(f_wnext, nb)
  ==>
  var id: wid_t;
  begin
    assert reopened "reset: the pin takes a transfer before its partition has left reset";
    id := f_wnext;
    if isundefined(wr[id].beats) then
      wr[id].beats := nb;
      wr[id].sent := 0;
    endif;
    w_push(id, f_wbeat, false);
    wr[id].sent := wr[id].sent + 1;
    if f_wbeat = wr[id].beats - 1 then
      f_wnext := f_wnext + 1;
      f_wbeat := 0;
    else
      f_wbeat := f_wbeat + 1;
    endif;
  end;
endruleset;

rule "pin takes B"
  !n_low & !s_nview & b.count > 0
==>
var id: wid_t;
begin
  id := b.e[0].id;
  assert id < f_accepted "B for an AW that was never accepted";
  assert wr[id].expect != E_NONE "B for an AW that nrst_n withdrew";
  assert !wr[id].answered "two Bs for one AW";
  assert wr[id].sent = wr[id].beats "B before the write's last beat";
  for v: wid_t do
    if v < id & wr[v].expect != E_NONE then
      assert wr[v].answered "B out of AW order";
    endif;
  endfor;
  assert !(wr[id].expect = E_SLVERR & !b.e[0].err) "response: OKAY for a write that mrst_n lost";
  assert !(wr[id].expect = E_OKAY & b.e[0].err) "response: SLVERR for a write that completed";
  wr[id].answered := true;
  b_pop();
end;

-- STAGE
rule "stage opens the AW pin"
  !aw_open & !s_nview & !s_mview & stage_live()
  & (OPEN_AFTER_COUNT | p_awready())
==>
begin
  aw_open := true;
end;

rule "stage opens the W pin"
  !w_open & !s_nview & !s_mview & stage_live()
  & (OPEN_AFTER_COUNT | p_awready() | (p_wready() & !OPEN_ON_AWREADY))
==>
begin
  w_open := true;
end;

rule "stage passes AW on"
  aw_open & stage_live() & aw.count > 0 & p_awready() & !aw.e[0].lost
==>
begin
  p_append(aw.e[0].id, aw.e[0].null);
  if aw.e[0].null & !NO_DISCARD then
    discard := discard + 1;
  endif;
  fwd_open := fwd_open + 1;
  fwd_nob := fwd_nob + 1;
  aw_pop();
end;

rule "stage passes W beat on"
  stage_live() & fwd_open > 0 & w.count > 0 & p_wready()
==>
var i: 0..PEND-1;
var last: boolean;
begin
  i := p_w_index();
  last := w_last(0);
  assert p.e[i].id = w.e[0].id & p.e[i].got = w.e[0].beat "data: a beat of one write is taken by another";
  assert last = (w.e[0].beat = p_beats(i) - 1) "data: wlast on the wrong beat";
  p.e[i].got := p.e[i].got + 1;
  if last then
    fwd_open := fwd_open - 1;
  endif;
  w_pop();
end;

rule "stage drops a beat of a lost AW"
  !s_nrst & aw.count > 0 & w.count > 0 & fwd_open = 0
  & aw.e[0].lost & !lost_done
==>
begin
  assert w.e[0].id = aw.e[0].id "data: a beat of one write is taken by another";
  if w_last(0) then
    lost_done := true;
  endif;
  w_pop();
end;

-- A lost AW that is also null leaves without a B
rule "stage answers a lost AW"
  !s_nrst & aw.count > 0 & aw.e[0].lost & lost_done
  & (aw.e[0].null | (b.count < SLOTS & (fwd_nob = 0 | LOST_EARLY)))
==>
begin
  if !aw.e[0].null then
    b_push(aw.e[0].id, true);
  endif;
  aw_pop();
  lost_done := false;
end;

rule "stage takes B from the partition"
  stage_live() & bv.valid & (b.count < SLOTS | discard > 0)
==>
var forced: boolean;
begin
  assert fwd_nob > 0 "ownership: a B from the partition for no forwarded AW";
  fwd_nob := fwd_nob - 1;
  forced := s_mview & !KEEP_OKAY;
  if doom > 0 then
    forced := forced | (!NO_FORCED_SLVERR & !KEEP_OKAY);
    doom := doom - 1;
  endif;
  if discard > 0 then
    assert bv.mal "ownership: a discarded B belongs to a write that is not null";
    discard := discard - 1;
  else
    b_push(bv.id, bv.err | forced);
  endif;
  undefine bv;
  bv.valid := false;
end;

-- PARTITION
rule "partition reopens"
  !p_open & !p_nrst & !p_mrst & p_admit_index() = PEND
==>
begin
  p_open := true;
  reopened := true;
end;

rule "admission takes a write"
  !m_low & !p_mrst & p_admit_index() < PEND
==>
var i: 0..PEND-1;
var id: wid_t;
begin
  i := p_admit_index();
  id := p.e[i].id;
  assert !wr[id].admitted "sequence: a number passes admission twice";
  if synced then
    assert id >= next_seq "sequence: a number passes admission after its stream moved on";
    assert id <= next_seq "sequence: a number is missing, so its stream stops";
  else
    for v: wid_t do
      if v < id & !wr[v].admitted then
        wr[v].cleared := true;
      endif;
    endfor;
  endif;
  synced := true;
  next_seq := id + 1;
  wr[id].admitted := true;
  p.e[i].admit := false;
  if p.e[i].gone then
    p_remove(i);
  endif;
end;

rule "partition answers"
  !p_nrst & !bv.valid & p_answer_ready()
==>
begin
  bv.valid := true;
  bv.id := p.e[0].id;
  bv.err := p.e[0].mal | p.e[0].doomed;
  bv.mal := p.e[0].mal;
  p_remove(0);
end;

-- RESETS
-- A pin falls, the stage's synchronizer asserts and cuts the pins, and on the
-- next nclk edge the stage's logic and the partition act on it. On release
-- the partition follows the stage.
rule "nrst_n falls"
  !n_low & !s_nview & !s_nrst & !p_nrst & resets_left > 0
==>
begin
  n_low := true;
  resets_left := resets_left - 1;
  for v: wid_t do
    if v < f_accepted then
      if wr[v].expect != E_NONE & !wr[v].answered then
        wr[v].expect := E_NONE;
      endif;
    endif;
  endfor;
  if f_accepted < TOTAL then
    undefine wr[f_accepted];
  endif;
  f_wnext := f_accepted;
  f_wbeat := 0;
end;

rule "mrst_n falls"
  !m_low & !s_mview & !s_mrst & !p_mrst & resets_left > 0
==>
begin
  m_low := true;
  resets_left := resets_left - 1;
  synced := false;
  undefine next_seq;
end;

rule "stage sees nrst_n"
  n_low & !s_nview
==>
begin
  s_nview := true;
  reopened := false;
end;

rule "stage sees mrst_n"
  m_low & !s_mview
==>
begin
  s_mview := true;
  reopened := false;
  for v: wid_t do
    if v < f_accepted then
      if wr[v].expect = E_OKAY & !wr[v].answered
         & !(b.count > 0 & b.e[0].id = v & !s_nview) then
        wr[v].expect := E_SLVERR;
      endif;
    endif;
  endfor;
  if !KEEP_OKAY then
    for j: 0..SLOTS-1 do
      if j < b.count & (j > 0 | s_nview) then
        b.e[j].err := true;
      endif;
    endfor;
  endif;
end;

rule "stage and partition enter nrst_n"
  s_nview & !s_nrst
==>
var i: slots_t;
begin
  if UNGATED_FORWARD & aw_open & stage_live() & aw.count > 0 & p_awready() then
    if !aw.e[0].lost then
      p_append(aw.e[0].id, aw.e[0].null);
    endif;
  endif;
  s_nrst := true;
  aw_open := false;
  w_open := false;
  undefine b;
  b.count := 0;
  fwd_nob := 0;
  fwd_open := 0;
  discard := 0;
  doom := 0;
  lost_done := false;
  w_clear();
  if s_mrst | NRST_DROPS_AW then
    undefine aw;
    aw.count := 0;
  else
    for j: 0..SLOTS-1 do
      if j < aw.count then
        aw.e[j].null := true;
        if !NULL_WITHOUT_BEAT then
          w_push(aw.e[j].id, 0, true);
        endif;
      endif;
    endfor;
  endif;

  p_nrst := true;
  p_open := false;
  undefine bv;
  bv.valid := false;
  i := 0;
  while i < p.count do
    if p.e[i].admit then
      p.e[i].gone := true;
      undefine p.e[i].mal;
      undefine p.e[i].got;
      undefine p.e[i].doomed;
      i := i + 1;
    else
      p_remove(i);
    endif;
  endwhile;
end;

rule "stage and partition enter mrst_n"
  s_mview & !s_mrst
==>
var i: 0..PEND;
begin
  s_mrst := true;
  aw_open := false;
  w_open := false;
  doom := fwd_nob;
  if s_nrst then
    undefine aw;
    aw.count := 0;
    w_clear();
    lost_done := false;
  else
    for j: 0..SLOTS-1 do
      if j < aw.count then
        aw.e[j].lost := true;
      endif;
    endfor;
  endif;

  p_mrst := true;
  p_open := false;
  i := 0;
  while i < p.count do
    p.e[i].admit := false;
    if p.e[i].gone then
      p_remove(i);
    else
      p.e[i].doomed := true;
      i := i + 1;
    endif;
  endwhile;
end;

rule "nrst_n rises"
  n_low & s_nrst
==>
begin
  n_low := false;
end;

rule "mrst_n rises"
  m_low & s_mrst
==>
begin
  m_low := false;
end;

rule "stage leaves nrst_n"
  !n_low & s_nrst
==>
begin
  s_nview := false;
  s_nrst := false;
end;

rule "stage leaves mrst_n"
  !m_low & s_mrst
==>
begin
  s_mview := false;
  s_mrst := false;
end;

rule "partition leaves nrst_n"
  !s_nrst & p_nrst
==>
begin
  p_nrst := false;
end;

rule "partition leaves mrst_n"
  !s_mrst & p_mrst
==>
begin
  p_mrst := false;
end;

-- END
function all_done(): boolean;
begin
  if f_accepted < TOTAL | f_wnext < TOTAL then
    return false;
  endif;
  if n_low | m_low | s_nview | s_mview | s_nrst | s_mrst | p_nrst | p_mrst then
    return false;
  endif;
  if !aw_open | !w_open | !p_open then
    return false;
  endif;
  if aw.count > 0 | w.count > 0 | b.count > 0 | p.count > 0 | bv.valid then
    return false;
  endif;
  for v: wid_t do
    if wr[v].expect != E_NONE & !wr[v].answered then
      return false;
    endif;
  endfor;
  return true;
end;

function waiting(): count_t;
var k: count_t;
begin
  k := 0;
  for v: wid_t do
    if v < f_accepted then
      if wr[v].expect != E_NONE & !wr[v].answered then
        k := k + 1;
      endif;
    endif;
  endfor;
  return k;
end;

-- INVARIANTS
invariant "count: more AWs wait for their B than the interface note allows"
  waiting() <= PEND + 2 * SLOTS + 1 - (COUNT_PROBE ? 1 : 0);

invariant "sequence: a number is missing, so its stream stops"
  all_done() & synced ->
    forall v: wid_t do wr[v].admitted | wr[v].cleared endforall;

liveness "every accepted AW is answered or withdrawn, and the stage reopens"
  all_done();
