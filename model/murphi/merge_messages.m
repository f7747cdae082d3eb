-- Merge protocol, message level: two links with their boards, receivers,
-- queues and commit crossing, the lateness tracker and the merger.

const
  NL       : 2;     -- links
  NS       : 8;     -- slot numbers wrap here
  HALF     : 4;     -- a is newer than b when (a - b) mod NS is 1 to HALF - 1
  MAXH     : 1;     -- hits per burst
  HITS     : true;  -- boards send hits at all
  QB       : 2;     -- bursts a queue holds
  MAXFAULT : 1;     -- faults per run
  MAXLAG   : 1;     -- real slot runs at most this far ahead of the merge slot
  WAITLAG  : 1;     -- and this far while the merger waits on a link

  -- Protocol fixes found by this model. Setting one to false brings back the
  -- counterexample that is listed for it in the merge document.
  FIX_SETTLE   : true;   -- down only once every commit of the link has crossed
  FIX_REJOIN   : true;   -- a link may rejoin at the merge slot itself while it is undecided
  FIX_SILENT   : true;   -- leave out a link silent for two slot periods, not one that
                         -- merely has no verdict while a newer slot's timer has run out
  FIX_SEQUENCE : true;   -- a break in a live link's header sequence is not a rejoin
  FIX_JOINWAIT : true;   -- an up link that is not live is waited for like a live one
  FIX_IDLE     : true;   -- a live link with nothing queued for IDLE_LIMIT slots goes down
  IDLE_LIMIT   : 1;

  CHECK_LIVE   : false;  -- the liveness runs keep only link loss, silence and skips

  -- Rejoin hold (review finding C4). A trial SOB, the first after a
  -- realignment, marks the link as rejoining and holds its decision for that
  -- slot until the trial ends or the lateness timer runs out. The other three
  -- rules close the holes that the model found in the hold alone.
  REJOIN_HOLD    : false;
  REJOIN_SETTLE  : false;  -- a link that is not live is down only once its commits have crossed
  REJOIN_TIMER   : false;  -- a down link is left out only after the slot's timer or when silent
  REJOIN_OLDEST  : false;  -- with no link live, the oldest queued header sets the merge slot
  CHECK_REJOIN   : false;  -- an on-time trial burst for a slot not yet released is merged

  -- fault kinds a run may draw from
  FAULT_LOSS     : true;
  FAULT_SILENT   : true;
  FAULT_SKIP     : true;
  FAULT_RENUMBER : true;
  FAULT_SOB      : true;   -- damaged SOB number
  FAULT_CRC      : true;   -- bad CRC at the EOB

type
  link_t  : 0..NL-1;
  slot_t  : 0..NS-1;
  cnt_t   : 0..MAXH;
  tm_t    : 0..0;     -- ties only; the pipeline model covers time order
  qidx_t  : 0..QB;
  idle_t  : 0..IDLE_LIMIT;
  fault_t : 0..MAXFAULT;

  burst_t : record
    slot : slot_t;
    dmg  : boolean;
    n    : cnt_t;
    t    : array [0..MAXH-1] of tm_t;
    must : boolean;    -- good, in sequence, from a live link
    late : boolean;    -- the tracker found its SOB late
  end;

  rx_t    : enum { RX_DOWN, RX_IDLE, RX_BURST };
  dec_t   : enum { UNDEC, TAKE, OUT };
  phase_t : enum { DECIDE, STREAM };
  act_t   : enum { A_WAIT, A_TAKE, A_OUT, A_DROP_LATE, A_DROP_OLD, A_RESTART,
                   A_REJOIN, A_SETSLOT, A_GODOWN };

var
  -- real time and the boards
  faults  : fault_t;
  boff    : array [link_t] of slot_t;
  bsent   : array [link_t] of boolean;
  bin     : array [link_t] of boolean;
  bn      : array [link_t] of cnt_t;
  blast   : array [link_t] of tm_t;
  bcrc    : array [link_t] of boolean;   -- SOB word damaged, CRC will fail
  frozen  : array [link_t] of boolean;

  -- receivers
  rx      : array [link_t] of rx_t;
  rhas    : array [link_t] of boolean;
  rlast   : array [link_t] of slot_t;
  rsob    : array [link_t] of slot_t;
  ropen   : array [link_t] of burst_t;
  sobpend : array [link_t] of boolean;
  rtrial  : array [link_t] of boolean;   -- open burst is a trial
  tendpend: array [link_t] of boolean;   -- trial end on its way to group_clk

  -- queues, committed part only; qv bursts have crossed into group_clk
  q       : array [link_t] of array [0..QB-1] of burst_t;
  qn      : array [link_t] of qidx_t;
  qv      : array [link_t] of qidx_t;
  gap     : array [link_t] of boolean;

  -- group_clk view of link_up
  upv     : array [link_t] of boolean;

  -- lateness tracker
  tev     : array [link_t] of boolean;
  te      : array [link_t] of slot_t;
  tr      : array [link_t] of slot_t;
  slv     : array [link_t] of boolean;
  sl      : array [link_t] of slot_t;
  quiet   : array [link_t] of 0..2;       -- slot periods since the link's last SOB
  tv      : boolean;
  tslot   : slot_t;
  texp    : boolean;
  arr     : array [link_t] of boolean;
  rj      : array [link_t] of boolean;   -- rejoining, with the trial's slot
  rjs     : array [link_t] of slot_t;
  fv      : boolean;
  fslot   : slot_t;
  vv      : array [slot_t] of boolean;
  vlate   : array [slot_t] of array [link_t] of boolean;

  -- merger
  s       : slot_t;
  sk      : boolean;
  live    : array [link_t] of boolean;
  nh      : array [link_t] of slot_t;
  idle    : array [link_t] of idle_t;
  phase   : phase_t;
  dec     : array [link_t] of dec_t;
  pos     : array [link_t] of cnt_t;

  -- observer
  lov     : boolean;
  loslot  : slot_t;
  lot     : tm_t;
  lol     : link_t;

-- slot arithmetic
function newer(a: slot_t; b: slot_t): boolean;
begin
  return (a + NS - b) % NS >= 1 & (a + NS - b) % NS < HALF;
end;

function dist(a: slot_t; b: slot_t): slot_t;
begin
  return (a + NS - b) % NS;
end;

function bslot(i: link_t): slot_t;
begin
  return boff[i];
end;

-- tracker
procedure finalize();
begin
  vv[tslot] := true;
  for j: link_t do
    vlate[tslot][j] := !arr[j];
    if rx[j] = RX_BURST & ropen[j].slot = tslot then ropen[j].late := !arr[j]; end;
    for k: 0..QB-1 do
      if k < qn[j] then
        if q[j][k].slot = tslot then q[j][k].late := !arr[j]; end;
      end;
    end;
  end;
  fv := true;
  fslot := tslot;
  texp := true;
  undefine arr;
  for j: link_t do
    if rj[j] & rjs[j] = tslot then rj[j] := false; undefine rjs[j]; end;
  end;
end;

-- queue
procedure commit(i: link_t; b: burst_t);
begin
  if qn[i] < QB then
    q[i][qn[i]] := b;
    if gap[i] then q[i][qn[i]].must := false; end;
    qn[i] := qn[i] + 1;
    gap[i] := false;
  else
    -- no room for the header: the burst is lost, and the next header
    -- shows the merger a break in the sequence
    gap[i] := true;
  end;
end;

procedure pop(i: link_t);
begin
  for k: 0..QB-2 do
    if k + 1 < qn[i] then q[i][k] := q[i][k+1]; end;
  end;
  qn[i] := qn[i] - 1;
  qv[i] := qv[i] - 1;
  undefine q[i][qn[i]];
end;

procedure clear_open(i: link_t);
begin
  undefine ropen[i];
  undefine rsob[i];
  bcrc[i] := false;
  if rtrial[i] then tendpend[i] := true; rtrial[i] := false; end;
end;

-- no SOB from the link for two slot periods, and a timer for the merge slot
-- or a newer one has run out
function silent(i: link_t): boolean;
begin
  if quiet[i] < 2 | !fv then return false; end;
  return fslot = s | newer(fslot, s);
end;

-- merger decision for one link, first rule that applies
function action(i: link_t): act_t;
var h: burst_t;
begin
  if qv[i] > 0 then h := q[i][0]; end;

  if !live[i] then
    if qv[i] > 0 then
      if !sk then
        if REJOIN_OLDEST & exists j: link_t do qv[j] > 0 & newer(h.slot, q[j][0].slot) end then
          return A_WAIT;
        end;
        return A_SETSLOT;
      end;
      if (FIX_REJOIN & h.slot = s) | newer(h.slot, s) then return A_REJOIN; end;
      return A_DROP_OLD;
    end;
    if REJOIN_HOLD & sk & rj[i] & rjs[i] = s then return A_WAIT; end;
    -- an up link that is not live yet is waited for as a live one would be
    if FIX_JOINWAIT & sk & upv[i] then
      if vv[s] & vlate[s][i] then return A_OUT; end;
      if FIX_SILENT & silent(i) then return A_OUT; end;
      if vv[s] then return A_WAIT; end;
      if !FIX_SILENT then
        if slv[i] & sl[i] = s then return A_WAIT; end;
        if fv & newer(fslot, s) then return A_OUT; end;
      end;
      return A_WAIT;
    end;
    if sk & (!REJOIN_SETTLE | qn[i] = qv[i]) & (!REJOIN_TIMER | vv[s] | silent(i)) then
      return A_OUT;
    end;
    return A_WAIT;
  end;

  if !FIX_SEQUENCE & qv[i] > 0 & h.slot != nh[i] then return A_RESTART; end;

  if vv[s] & vlate[s][i] then
    if qv[i] > 0 & !newer(h.slot, s) then return A_DROP_LATE; end;
    return A_OUT;
  end;

  if qv[i] > 0 then
    if h.slot = s then return A_TAKE; end;
    if newer(h.slot, s) then return A_OUT; end;
    return A_DROP_LATE;
  end;

  if !upv[i] & (!FIX_SETTLE | qn[i] = qv[i]) then return A_GODOWN; end;
  if FIX_SILENT & silent(i) then return A_OUT; end;
  if vv[s] then return A_WAIT; end;
  if !FIX_SILENT then
    if slv[i] & sl[i] = s then return A_WAIT; end;
    if fv & newer(fslot, s) then return A_OUT; end;
  end;
  return A_WAIT;
end;

-- the link's own latest SOB is for this slot or a newer one
function sob_current(i: link_t; x: slot_t): boolean;
begin
  if !slv[i] then return false; end;
  return sl[i] = x | newer(sl[i], x);
end;

procedure restart_decide();
begin
  for j: link_t do dec[j] := UNDEC; end;
end;

procedure emit_hit(i: link_t; t: tm_t);
begin
  if lov & loslot = s then
    assert (t > lot | (t = lot & i >= lol)) "merged output out of time order";
  end;
  lov := true; loslot := s; lot := t; lol := i;
end;

procedure next_slot();
var jump: boolean; best: slot_t; any: boolean; old: slot_t;
begin
  old := s;
  -- every live link shows a newer header: go straight to the oldest one
  jump := true; any := false; best := s;
  for j: link_t do
    if live[j] then
      if qv[j] > 0 then
        if newer(q[j][0].slot, s) then
          if !any | newer(best, q[j][0].slot) then best := q[j][0].slot; end;
          any := true;
        else
          jump := false;
        end;
      else
        jump := false;
      end;
    end;
  end;
  if jump & any & dist(best, s) > 1 then s := best; else s := (s + 1) % NS; end;
  assert newer(s, old) "merge slot moved backwards";
  lov := false; undefine loslot; undefine lot; undefine lol;
  for j: link_t do
    if live[j] & dec[j] = OUT & qv[j] = 0 & upv[j] & !sob_current(j, old) then
      if idle[j] < IDLE_LIMIT then idle[j] := idle[j] + 1; end;
    else
      idle[j] := 0;
    end;
    if FIX_IDLE & idle[j] = IDLE_LIMIT & live[j] then live[j] := false; idle[j] := 0; end;
  end;
  if !exists j: link_t do live[j] end then sk := false; lov := false; end;
  phase := DECIDE;
  restart_decide();
end;

----------------------------------------------------------------------------
-- boards and receivers

ruleset i: link_t do

  rule "SOB"
    !frozen[i] & !bin[i] & !bsent[i] & !sobpend[i] & !tendpend[i]
  ==>
  begin
    bin[i] := true; bsent[i] := true; bn[i] := 0;
    if rx[i] = RX_IDLE then
      rx[i] := RX_BURST;
      rtrial[i] := (REJOIN_HOLD | CHECK_REJOIN) & !rhas[i];
      rsob[i] := bslot(i);
      ropen[i].slot := bslot(i);
      ropen[i].dmg := false; ropen[i].n := 0; ropen[i].must := false;
      ropen[i].late := vv[bslot(i)] & vlate[bslot(i)][i];
      undefine ropen[i].t;
      sobpend[i] := true;
    end;
  end;

  ruleset b: 0..2 do
    rule "SOB with a damaged slot number"
      !CHECK_LIVE & FAULT_SOB & !frozen[i] & !bin[i] & !bsent[i] & !sobpend[i] & !tendpend[i] & faults < MAXFAULT
    ==>
    var x: slot_t;
    begin
      faults := faults + 1;
      x := bslot(i);
      if b = 0 then x := (x + 1) % NS; elsif b = 1 then x := (x + 2) % NS; else x := (x + 4) % NS; end;
      bin[i] := true; bsent[i] := true; bn[i] := 0;
      if rx[i] = RX_IDLE then
        rx[i] := RX_BURST;
        rtrial[i] := (REJOIN_HOLD | CHECK_REJOIN) & !rhas[i];
        rsob[i] := x;
        bcrc[i] := true;
        ropen[i].slot := x;
        ropen[i].dmg := false; ropen[i].n := 0; ropen[i].must := false; ropen[i].late := false;
        undefine ropen[i].t;
        sobpend[i] := true;
      end;
    end;
  end;

  ruleset t: tm_t do
    rule "hit"
      HITS & !CHECK_LIVE & !frozen[i] & bin[i] & bn[i] < MAXH & (bn[i] = 0 | t >= blast[i]) & !sobpend[i]
    ==>
    begin
      bn[i] := bn[i] + 1; blast[i] := t;
      if rx[i] = RX_BURST then
        ropen[i].t[ropen[i].n] := t;
        ropen[i].n := ropen[i].n + 1;
      end;
    end;
  end;

  ruleset bad: boolean do
    rule "EOB"
      !frozen[i] & bin[i] & !sobpend[i] & (!bad | (!CHECK_LIVE & FAULT_CRC & faults < MAXFAULT))
    ==>
    var b: burst_t; good: boolean; expect: slot_t;
    begin
      if bad then faults := faults + 1; end;
      bin[i] := false; undefine bn[i]; undefine blast[i];
      if rx[i] = RX_BURST then
        good := !bad & !bcrc[i];
        if rhas[i] then expect := (rlast[i] + 1) % NS; end;
        b := ropen[i];
        if good then
          -- a good SOB with another number restarts the sequence
          b.must := (rhas[i] & rsob[i] = expect & live[i]) | (rtrial[i] & ropen[i].must);
          commit(i, b);
          rhas[i] := true; rlast[i] := b.slot;
        elsif rhas[i] then
          -- bad burst: the expected slot, damaged, no hits
          b.slot := expect; b.dmg := true; b.n := 0; undefine b.t; b.must := false;
          commit(i, b);
          rlast[i] := expect;
        end;
        rx[i] := RX_IDLE;
        clear_open(i);
      end;
    end;
  end;

  rule "link lost"
    FAULT_LOSS & rx[i] != RX_DOWN & faults < MAXFAULT & !sobpend[i]
  ==>
  begin
    faults := faults + 1;
    rx[i] := RX_DOWN;
    rhas[i] := false; undefine rlast[i];
    clear_open(i);
  end;

  rule "link realigned"
    rx[i] = RX_DOWN & !frozen[i] & !bin[i]
  ==>
  begin
    rx[i] := RX_IDLE;
  end;

  rule "board restarts its slot count"
    !CHECK_LIVE & FAULT_RENUMBER & !frozen[i] & !bin[i] & faults < MAXFAULT
  ==>
  begin
    faults := faults + 1;
    boff[i] := (boff[i] + 2) % NS;
  end;

  rule "board falls silent"
    FAULT_SILENT & !frozen[i] & !bin[i] & faults < MAXFAULT & !exists j: link_t do frozen[j] end
  ==>
  begin
    faults := faults + 1;
    frozen[i] := true;
  end;

  -- crossings into group_clk
  rule "commit crosses"
    qv[i] < qn[i]
  ==>
  begin
    qv[i] := qv[i] + 1;
  end;

  rule "link_up crosses"
    upv[i] != (rx[i] != RX_DOWN)
  ==>
  begin
    upv[i] := rx[i] != RX_DOWN;
    -- the sequence restarts, the last SOB is kept for the idle rule
    if !upv[i] then tev[i] := false; undefine te[i]; undefine tr[i]; end;
  end;

  -- the trial end takes the SOB status path, behind the SOB itself
  rule "trial end crosses"
    tendpend[i] & !sobpend[i]
  ==>
  begin
    tendpend[i] := false;
    rj[i] := false; undefine rjs[i];
  end;

  -- tracker sees the SOB
  -- link_up and the SOB report leave the receiver in group_clk together
  rule "tracker takes SOB"
    sobpend[i] & upv[i] = (rx[i] != RX_DOWN)
  ==>
  var x: slot_t; inseq: boolean;
  begin
    sobpend[i] := false;
    quiet[i] := 0;
    x := rsob[i];
    -- a timer for this slot or a newer one has run out: the burst is late
    if rx[i] = RX_BURST & fv then
      if fslot = x | newer(fslot, x) then ropen[i].late := true; end;
    end;
    -- trial SOB: the slot is owed to the link unless it is released already
    if rtrial[i] then
      if CHECK_REJOIN then ropen[i].must := !sk | x = s | newer(x, s); end;
      if REJOIN_HOLD & upv[i] then
        rj[i] := true; rjs[i] := x;
        if sk & x = s & phase = DECIDE & !live[i] & dec[i] = OUT then dec[i] := UNDEC; end;
      end;
    end;
    inseq := upv[i] & tev[i] & (x = te[i] | x = tr[i]);
    if upv[i] then
      if inseq | !tev[i] then te[i] := (x + 1) % NS; else te[i] := (te[i] + 1) % NS; end;
      tr[i] := (x + 1) % NS;
      tev[i] := true;
      slv[i] := true; sl[i] := x;
    end;
    if inseq & (!tv | newer(x, tslot)) then
      if tv & !texp then finalize(); end;
      tv := true; tslot := x; texp := false;
      vv[x] := false;
      for j: link_t do arr[j] := slv[j] & sl[j] = x; end;
    elsif upv[i] & tv & !texp & x = tslot then
      arr[i] := true;
    end;
  end;

end;

-- the SOB status path is far shorter than the lateness limit
rule "lateness timer expires"
  tv & !texp & forall i: link_t do !sobpend[i] end
==>
begin
  finalize();
end;

-- Slot numbers are kept relative to the real slot, which is always 0, so a
-- new slot period turns every stored slot number back by one.
function back(x: slot_t): slot_t;
begin
  return (x + NS - 1) % NS;
end;

-- The merger waits for a header that only a new slot period can bring, so a
-- blocked merger must not stop time at the lag bound.
function blocked(): boolean;
begin
  return phase = DECIDE & sk & exists i: link_t do dec[i] = UNDEC end &
         forall i: link_t do dec[i] != UNDEC | action(i) = A_WAIT end;
end;

rule "slot time passes"
  forall i: link_t do qv[i] = qn[i] & !sobpend[i] & !tendpend[i] & !bin[i] end &
  (faults < MAXFAULT | forall i: link_t do bsent[i] | frozen[i] end) &
  (FAULT_SKIP | forall i: link_t do bsent[i] | frozen[i] | rx[i] = RX_DOWN end) &
  (sk -> (dist(1, s) <= MAXLAG | (dist(1, s) <= WAITLAG & blocked()))) &
  (!sk -> forall i: link_t do qv[i] = 0 end)
==>
var ov: array [slot_t] of boolean; ol: array [slot_t] of array [link_t] of boolean;
begin
  for i: link_t do
    if !bsent[i] & !frozen[i] & rx[i] != RX_DOWN & faults < MAXFAULT then
      -- a board that skips a slot is a fault
      faults := faults + 1;
    end;
    bsent[i] := false;
    if quiet[i] < 2 then quiet[i] := quiet[i] + 1; end;
    if rhas[i] then rlast[i] := back(rlast[i]); end;
    for k: 0..QB-1 do
      if k < qn[i] then q[i][k].slot := back(q[i][k].slot); end;
    end;
    if tev[i] then te[i] := back(te[i]); tr[i] := back(tr[i]); end;
    if slv[i] then sl[i] := back(sl[i]); end;
    if rj[i] then rjs[i] := back(rjs[i]); end;
  end;
  if tv then tslot := back(tslot); end;
  if fv then fslot := back(fslot); end;
  if sk then s := back(s); end;
  ov := vv; ol := vlate;
  for x: slot_t do
    vv[back(x)] := ov[x];
    if ov[x] then vlate[back(x)] := ol[x]; else undefine vlate[back(x)]; end;
  end;
  -- The number of the new real slot is reused, and a verdict or timer that
  -- has aged to the far side of the number circle is forgotten, or it would
  -- come back as a future slot.
  if tv & tslot = HALF then
    if !texp then finalize(); end;
    tv := false; undefine tslot; texp := false;
  end;
  if fv & fslot = HALF then fv := false; undefine fslot; end;
  vv[0] := false;
  undefine vlate[0];
  vv[HALF] := false;
  undefine vlate[HALF];
end;

----------------------------------------------------------------------------
-- merger

ruleset i: link_t do
  rule "merger decides"
    phase = DECIDE & dec[i] = UNDEC & action(i) != A_WAIT
  ==>
  var a: act_t;
  begin
    a := action(i);
    switch a
    case A_TAKE:
      dec[i] := TAKE; pos[i] := 0;
    case A_OUT:
      dec[i] := OUT;
    case A_DROP_LATE, A_DROP_OLD:
      assert !(q[i][0].must & !q[i][0].late) "committed hit of a live link dropped";
      if !FIX_SEQUENCE & a = A_DROP_LATE then nh[i] := (q[i][0].slot + 1) % NS; end;
      pop(i);
    case A_RESTART:
      -- the merge slot stays, so stale headers of other links cannot rewind it
      live[i] := false;
      if !exists j: link_t do live[j] end then sk := false; lov := false; restart_decide(); end;
    case A_REJOIN:
      live[i] := true; idle[i] := 0;
      if !FIX_SEQUENCE then nh[i] := q[i][0].slot; end;
    case A_SETSLOT:
      sk := true; s := q[i][0].slot; live[i] := true; idle[i] := 0;
      if !FIX_SEQUENCE then nh[i] := q[i][0].slot; end;
      restart_decide();
    case A_GODOWN:
      live[i] := false;
      if !REJOIN_TIMER then dec[i] := OUT; end;
      if !exists j: link_t do live[j] end then sk := false; lov := false; restart_decide(); end;
    end;
  end;
end;

rule "slot released"
  phase = DECIDE & sk & forall i: link_t do dec[i] != UNDEC end
==>
begin
  if exists i: link_t do dec[i] = TAKE end then
    phase := STREAM;
    for i: link_t do
      if !FIX_SEQUENCE & dec[i] = TAKE then nh[i] := (s + 1) % NS; end;
    end;
  else
    next_slot();
  end;
end;

rule "merger sends a hit"
  phase = STREAM & exists i: link_t do dec[i] = TAKE & pos[i] < q[i][0].n end
==>
var w: link_t; found: boolean;
begin
  found := false;
  for i: link_t do
    if dec[i] = TAKE & pos[i] < q[i][0].n then
      if !found then
        w := i; found := true;
      elsif q[i][0].t[pos[i]] < q[w][0].t[pos[w]] then
        w := i;
      end;
    end;
  end;
  emit_hit(w, q[w][0].t[pos[w]]);
  pos[w] := pos[w] + 1;
end;

rule "slot done"
  phase = STREAM & forall i: link_t do dec[i] != TAKE | pos[i] = q[i][0].n end
==>
begin
  for i: link_t do
    if dec[i] = TAKE then pop(i); undefine pos[i]; end;
  end;
  next_slot();
end;

----------------------------------------------------------------------------

startstate
begin
  faults := 0;
  for i: link_t do
    boff[i] := 0; bsent[i] := false; bin[i] := false; undefine bn[i]; undefine blast[i];
    bcrc[i] := false; frozen[i] := false;
    rx[i] := RX_IDLE; rhas[i] := false; undefine rlast[i];
    rtrial[i] := false; tendpend[i] := false; rj[i] := false; undefine rjs[i];
    clear_open(i); sobpend[i] := false;
    undefine q[i]; qn[i] := 0; qv[i] := 0; gap[i] := false;
    upv[i] := true;
    tev[i] := false; undefine te[i]; undefine tr[i]; slv[i] := false; undefine sl[i]; quiet[i] := 0;
    live[i] := false; undefine nh[i]; idle[i] := 0;
    dec[i] := UNDEC; undefine pos[i];
  end;
  undefine arr;
  tv := false; undefine tslot; texp := false;
  fv := false; undefine fslot;
  for x: slot_t do vv[x] := false; end;
  undefine vlate;
  undefine s; sk := false; phase := DECIDE;
  lov := false; undefine loslot; undefine lot; undefine lol;
end;

-- A slot whose release rule is enabled, or whose hits are streaming, moves
-- on in a step or two, so we prove that one of these states is always
-- reachable. This needs no history variable.
liveness "a slot is always released again"
  !CHECK_LIVE | phase = STREAM |
  (phase = DECIDE & sk & forall i: link_t do dec[i] != UNDEC end);
