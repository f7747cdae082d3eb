-- Merger pipeline, cycle by cycle, as merger.sv builds it: commit pointer
-- crossing, queue EBR with one cycle of read latency, prefetch buffers,
-- per-link decisions, the look-ahead winner register and the output stall.
-- One rule firing is one group_clk cycle; its parameters are what the
-- environment does in that cycle.

const
  NL       : 2;
  QD       : 4;     -- queue entries
  PF       : 2;     -- prefetch entries
  MAXH     : 2;
  NS       : 3;     -- slot numbers wrap here; newer means one ahead
  LC       : 2;     -- worst cycles from a commit to its pointer in group_clk
  SETTLE   : 3;     -- cycles link_up must be low before a link is down
  MAXBURST : 2;     -- bursts a link commits in one run
  LASTH    : 2;     -- hits in the last of them
  LINK_DOWN : true;  -- the environment may take a link down

type
  link_t  : 0..NL-1;
  addr_t  : 0..QD-1;
  ptr_t   : 0..2*QD-1;
  cnt_t   : 0..MAXH;
  tm_t    : 0..1;
  slot_t  : 0..NS-1;
  pfn_t   : 0..PF;
  lc_t    : 0..LC;
  set_t   : 0..SETTLE;

  entry_t : record
    hdr  : boolean;
    slot : slot_t;     -- header
    n    : cnt_t;      -- header
    t    : tm_t;       -- hit
  end;

  pfe_t : record
    e   : entry_t;
    ptr : ptr_t;
  end;

  dec_t   : enum { UNDEC, TAKE, OUT };
  state_t : enum { DECIDE, MARK, STREAM, NEXT };

var
  -- link_clk side, abstracted: the write pointer and the published commit
  mem     : array [link_t] of array [addr_t] of entry_t;
  wr      : array [link_t] of ptr_t;
  cpend   : array [link_t] of ptr_t;      -- commit on its way to group_clk
  cwait   : array [link_t] of lc_t;       -- cycles until it arrives, 0 = none
  bursts  : array [link_t] of 0..MAXBURST;
  up      : array [link_t] of boolean;

  -- group_clk read side
  vis     : array [link_t] of ptr_t;
  fetch   : array [link_t] of ptr_t;
  rdv     : array [link_t] of boolean;
  rdp     : array [link_t] of ptr_t;
  pf      : array [link_t] of array [0..PF-1] of pfe_t;
  pfn     : array [link_t] of pfn_t;
  relok   : array [link_t] of boolean;    -- registered header compare is current
  relsame : array [link_t] of boolean;
  relnew  : array [link_t] of boolean;
  settle  : array [link_t] of set_t;
  caught  : array [link_t] of boolean;    -- registered pointer compare
  drop    : array [link_t] of boolean;    -- skip of a dropped burst, next cycle
  dtarget : array [link_t] of ptr_t;
  moved   : boolean;                      -- merge slot changed last cycle

  -- merger
  st      : state_t;
  s       : slot_t;
  sk      : boolean;
  live    : array [link_t] of boolean;
  dec     : array [link_t] of dec_t;
  rem     : array [link_t] of cnt_t;
  winv    : boolean;
  win     : link_t;

  -- observer
  exp     : array [link_t] of array [0..MAXH-1] of tm_t;
  expn    : array [link_t] of cnt_t;
  got     : array [link_t] of cnt_t;
  lov     : boolean;
  lot     : tm_t;
  lol     : link_t;

function oldest(i: link_t): ptr_t;
begin
  if pfn[i] > 0 then return pf[i][0].ptr; end;
  if rdv[i] then return rdp[i]; end;
  return fetch[i];
end;

function used(i: link_t): ptr_t;
begin
  return (wr[i] + 2*QD - oldest(i)) % (2*QD);
end;

function newer(a: slot_t; b: slot_t): boolean;
begin
  return (a + NS - b) % NS = 1;
end;

function key_less(ta: tm_t; la: link_t; tb: tm_t; lb: link_t): boolean;
begin
  return ta < tb | (ta = tb & la < lb);
end;

-- the hit a link offers as its head (pos 0) or next (pos 1) in the stream
function offer(i: link_t; pos: 0..1): boolean;
begin
  return dec[i] = TAKE & rem[i] > pos & pfn[i] > pos;
end;

function needs(i: link_t; pos: 0..1): boolean;
begin
  return dec[i] = TAKE & rem[i] > pos;
end;

-- winner among the heads after link w has given up its head; NL means none
-- yet (a bubble) and NL + 1 means the slot is done
function cand(w: 0..NL): 0..NL+1;
var best: 0..NL; bt: tm_t; ok: boolean; any: boolean; pos: 0..1; t: tm_t;
begin
  best := NL; ok := true; any := false;
  for j: link_t do
    if j = w then pos := 1; else pos := 0; end;
    if needs(j, pos) then
      any := true;
      if pfn[j] > pos then
        t := pf[j][pos].e.t;
        if best = NL then best := j; bt := t;
        elsif key_less(t, j, bt, best) then best := j; bt := t;
        end;
      else
        ok := false;
      end;
    end;
  end;
  if !any then return NL + 1; end;
  if !ok then return NL; end;
  return best;
end;

-- Only pointer differences matter, so we turn every pointer of a link back
-- until the oldest entry sits at zero.
procedure rebase(j: link_t);
var r: ptr_t; m: array [addr_t] of entry_t;
begin
  r := oldest(j);
  if r != 0 then
    m := mem[j];
    for k: addr_t do mem[j][k] := m[(k + r) % QD]; end;
    wr[j] := (wr[j] + 2*QD - r) % (2*QD);
    vis[j] := (vis[j] + 2*QD - r) % (2*QD);
    fetch[j] := (fetch[j] + 2*QD - r) % (2*QD);
    if cwait[j] > 0 then cpend[j] := (cpend[j] + 2*QD - r) % (2*QD); end;
    if rdv[j] then rdp[j] := (rdp[j] + 2*QD - r) % (2*QD); end;
    if drop[j] then dtarget[j] := (dtarget[j] + 2*QD - r) % (2*QD); end;
    for k: 0..PF-1 do
      if k < pfn[j] then pf[j][k].ptr := (pf[j][k].ptr + 2*QD - r) % (2*QD); end;
    end;
  end;
end;

ruleset a: 0..9; i: link_t; stall: boolean do
  rule "group_clk cycle"
    (a < 9 | i = 0) & (!stall | st = MARK | st = STREAM)
  ==>
  var
    nvis: array [link_t] of ptr_t;
    pop, flush: array [link_t] of boolean;
    target: array [link_t] of ptr_t;
    push: array [link_t] of boolean;
    pushe: array [link_t] of pfe_t;
    c: 0..NL+1; h: entry_t; st_was_next: boolean; take: boolean; emptyq: boolean; done: boolean;
    setslot: boolean; newslot: slot_t;
    b: entry_t; n: cnt_t; free: 0..2*QD; rok, rsame, rnew: array [link_t] of boolean;
    ndrop: array [link_t] of boolean; ntarget: array [link_t] of ptr_t; ncaught: array [link_t] of boolean;
    nmoved: boolean;
  begin
    for j: link_t do
      pop[j] := false; push[j] := false;
      flush[j] := drop[j];
      if drop[j] then target[j] := dtarget[j]; end;
    end;
    setslot := false;
    for j: link_t do ndrop[j] := false; undefine ntarget[j]; end;

    -- commit crossing
    for j: link_t do
      nvis[j] := vis[j];
      if cwait[j] = 1 then nvis[j] := cpend[j]; end;
    end;

    -- EBR read data from the last cycle
    for j: link_t do
      if rdv[j] then
        push[j] := true;
        pushe[j].e := mem[j][rdp[j] % QD];
        pushe[j].ptr := rdp[j];
      end;
    end;

    -- pointer compare, a cycle old when used
    for j: link_t do ncaught[j] := fetch[j] = vis[j]; end;
    st_was_next := st = NEXT;

    -- merger
    switch st
    case DECIDE:
      for j: link_t do
        emptyq := pfn[j] = 0 & !rdv[j] & caught[j];
        if dec[j] = UNDEC & !setslot & !drop[j] & !moved then
          if pfn[j] > 0 then
            h := pf[j][0].e;
            assert h.hdr "hit at the head of a queue while deciding";
          end;
          if !live[j] then
            if pfn[j] > 0 & relok[j] then
              if !sk then
                setslot := true; newslot := h.slot; live[j] := true;
              elsif relsame[j] | relnew[j] then
                live[j] := true;
                if relsame[j] then dec[j] := TAKE; else dec[j] := OUT; end;
              else
                ndrop[j] := true; ntarget[j] := (pf[j][0].ptr + 1 + h.n) % (2*QD);
              end;
            elsif emptyq & sk then
              dec[j] := OUT;
            end;
          else
            if pfn[j] > 0 & relok[j] then
              if relsame[j] then dec[j] := TAKE;
              elsif relnew[j] then dec[j] := OUT;
              else ndrop[j] := true; ntarget[j] := (pf[j][0].ptr + 1 + h.n) % (2*QD);
              end;
            elsif emptyq & !up[j] & settle[j] = SETTLE then
              assert cwait[j] = 0 "link called down with a commit still crossing";
              live[j] := false; dec[j] := OUT;
            end;
          end;
        end;
      end;
      if setslot then
        s := newslot; sk := true;
        for j: link_t do dec[j] := UNDEC; end;
      elsif !exists j: link_t do live[j] end then
        if sk then sk := false; for j: link_t do dec[j] := UNDEC; end; end;
      elsif sk & forall j: link_t do dec[j] != UNDEC end then
        st := MARK;
      end;

    case MARK:
      if !stall then
        lov := false;
        for j: link_t do
          if dec[j] = TAKE then
            pop[j] := true;
            rem[j] := pf[j][0].e.n;
            -- observer copy of the burst
            expn[j] := pf[j][0].e.n; got[j] := 0;
            for k: 0..MAXH-1 do
              if k < expn[j] then
                exp[j][k] := mem[j][(pf[j][0].ptr + 1 + k) % QD].t;
              end;
            end;
          end;
        end;
        winv := false;
        st := STREAM;
      end;

    case STREAM:
      done := false;
      if winv then
        if !stall then
          -- send the winner, look ahead to the next one
          assert got[win] < expn[win] "hit sent twice";
          assert pf[win][0].e.t = exp[win][got[win]] "hit sent out of its burst";
          if lov then
            assert key_less(lot, lol, pf[win][0].e.t, win) | (lot = pf[win][0].e.t & lol = win)
              "merged output out of order";
          end;
          lov := true; lot := pf[win][0].e.t; lol := win;
          got[win] := got[win] + 1;
          pop[win] := true;
          c := cand(win);
          rem[win] := rem[win] - 1;
          if c = NL + 1 then winv := false; done := true;
          elsif c = NL then winv := false;
          else win := c;
          end;
        end;
      else
        c := cand(NL);
        if c = NL + 1 then done := true;
        elsif c < NL then winv := true; win := c;
        end;
      end;
      if done then st := NEXT; end;

    case NEXT:
      for j: link_t do
        if dec[j] = TAKE then assert got[j] = expn[j] "hit of a taken burst lost"; end;
        dec[j] := UNDEC;
        undefine rem[j];
      end;
      undefine exp; undefine expn; undefine got;
      s := (s + 1) % NS;
      st := DECIDE;
    end;

    -- header compare, registered; current only while the head stays
    for j: link_t do
      rok[j] := pfn[j] > 0 & !flush[j] & !pop[j] & st = DECIDE;
      if rok[j] & sk then
        rsame[j] := pf[j][0].e.slot = s;
        rnew[j] := newer(pf[j][0].e.slot, s);
      end;
    end;

    -- prefetch and reads
    for j: link_t do
      if flush[j] then
        fetch[j] := target[j]; rdv[j] := false; undefine rdp[j];
        pfn[j] := 0; undefine pf[j];
      else
        if pop[j] then
          for k: 0..PF-2 do pf[j][k] := pf[j][k+1]; end;
          undefine pf[j][PF-1];
          pfn[j] := pfn[j] - 1;
        end;
        if push[j] then
          pf[j][pfn[j]] := pushe[j];
          pfn[j] := pfn[j] + 1;
        end;
        if fetch[j] != vis[j] & pfn[j] < PF then
          rdv[j] := true; rdp[j] := fetch[j];
          fetch[j] := (fetch[j] + 1) % (2*QD);
          ncaught[j] := false;
        else
          rdv[j] := false; undefine rdp[j];
        end;
      end;

      relok[j] := rok[j];
      if rok[j] & sk then relsame[j] := rsame[j]; relnew[j] := rnew[j];
      else undefine relsame[j]; undefine relnew[j];
      end;
    end;

    -- registered drop, pointer compare and slot change
    nmoved := setslot | st_was_next;
    for j: link_t do
      drop[j] := ndrop[j];
      if ndrop[j] then dtarget[j] := ntarget[j]; else undefine dtarget[j]; end;
    end;
    moved := nmoved;

    -- commit crossing counts down, link_up settle counter
    for j: link_t do
      vis[j] := nvis[j];
      caught[j] := ncaught[j];
      if cwait[j] > 0 then cwait[j] := cwait[j] - 1; end;
      if cwait[j] = 0 then undefine cpend[j]; end;
      if up[j] then settle[j] := 0; elsif settle[j] < SETTLE then settle[j] := settle[j] + 1; end;
    end;

    -- Entries outside the queue keep stale words in the EBR. We clear them,
    -- or every old word would split the state space.
    for j: link_t do
      for k: addr_t do
        if (k + QD - oldest(j) % QD) % QD >= used(j) then undefine mem[j][k]; end;
      end;
    end;

    -- environment: link i commits a burst (a < 8) or goes down (a = 8)
    if a < 8 & up[i] & cwait[i] = 0 & bursts[i] < MAXBURST then
      if a % 4 = 0 then n := 0; elsif a % 4 = 3 then n := 2; else n := 1; end;
      free := QD - used(i);
      if free >= n + 1 & (bursts[i] + 1 < MAXBURST | n <= LASTH) then
        b.hdr := true; b.n := n; undefine b.t;
        if a / 4 = 0 then b.slot := s; else b.slot := (s + 1) % NS; end;
        mem[i][wr[i] % QD] := b;
        for k: 1..MAXH do
          if k <= n then
            b.hdr := false; undefine b.slot; undefine b.n;
            if a % 4 = 1 then b.t := 0; elsif a % 4 = 2 then b.t := 1; else b.t := k - 1; end;
            mem[i][(wr[i] + k) % QD] := b;
          end;
        end;
        wr[i] := (wr[i] + 1 + n) % (2*QD);
        cpend[i] := wr[i];
        cwait[i] := LC;
        bursts[i] := bursts[i] + 1;
      end;
    elsif LINK_DOWN & a = 8 & up[i] then
      -- a commit may still be crossing while link_up falls
      up[i] := false;
    end;

    for j: link_t do rebase(j); end;
  end;
end;

startstate
begin
  for j: link_t do
    undefine mem[j]; wr[j] := 0; undefine cpend[j]; cwait[j] := 0; bursts[j] := 0; up[j] := true;
    vis[j] := 0; fetch[j] := 0; rdv[j] := false; undefine rdp[j];
    undefine pf[j]; pfn[j] := 0;
    relok[j] := false; undefine relsame[j]; undefine relnew[j];
    settle[j] := 0;
    caught[j] := true; drop[j] := false; undefine dtarget[j];
    live[j] := false; dec[j] := UNDEC; undefine rem[j];
  end;
  st := DECIDE; s := 0; sk := false; moved := true;
  winv := false; undefine win;
  undefine exp; undefine expn; undefine got;
  lov := false; undefine lot; undefine lol;
end;

invariant "queue never overfilled"
  forall j: link_t do used(j) <= QD end;
