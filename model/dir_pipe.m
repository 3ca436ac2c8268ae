-- ------------------------------------------------------------------
-- dir_pipe.m   cycle model of the bank pipeline
-- ------------------------------------------------------------------

-- Each rule firing is one clock cycle of one bank, with the request
-- buffer, B0 to B4, the write queue, the B4 register, the busy table and
-- the tracker stock, and one event from the top in that cycle. Every
-- lookup of set 0 compares the words that it decides on in B3 with a
-- reference copy updated in issue order. Set 1 is traffic only, with one
-- way whose words are not modelled. Deadlock is found by rumur's
-- stuttering detection, because a liveness property is too costly here.
--
-- It leaves out these parts of the slice:
--   a write queue of four entries and a request buffer of six (two here,
--   with the write-queue rule scaled to its depth),
--   more than two lookups outstanding at a time,
--   regions of more than one line, and agents' caches,
--   a result path with credits and delay (the top takes each result in
--   the cycle in which it leaves B4, and acks arrive as one event),
--   a RETRY replayed before the stock is refilled (the model holds it,
--   so that a RETRY cannot circle while every tracker is taken),
--   correctable and uncorrectable words, scrub, clears, way enables,
--   configuration, and the initialization sweep.
--
-- The make rule also runs it with two ways in set 0 and no set 1,
-- bounded to 22 cycles, to reach the nru updates.

-- ==================================================================
-- Sizes and switches
-- ==================================================================

const
  AGENTS        : 2;
  REGIONS       : 2;
  WAYS          : 1;
  TRACKERS      : 2;
  GENS          : 2;
  WQ_DEPTH      : 2;
  BUFFER_DEPTH  : 2;
  LOOKUPS       : 2;
  OTHER_SET     : true;

  -- protocol corrections, all false gives the pipeline as first specified
  WQ_HEADROOM   : true;
  NRU_UNSEEN    : true;
  NO_STOCK_HOLD : true;
  WAITER_FLAG   : true;
  HANDOVER      : true;
  IDLE_RELEASE  : true;

-- ==================================================================
-- Types
-- ==================================================================

type
  Agent     : scalarset(AGENTS);
  Region    : scalarset(REGIONS);
  Way       : 0..WAYS-1;
  Tracker   : 0..TRACKERS-1;
  Gen       : 0..GENS-1;
  WayRef    : 0..WAYS;
  BusyRef   : 0..TRACKERS;
  WqRef     : 0..WQ_DEPTH;
  BufRef    : 0..BUFFER_DEPTH;
  LookRef   : 0..LOOKUPS;
  StockRef  : 0..2;

  Groups    : array [Agent] of boolean;

  -- set 0 is modelled word by word, set 1 only as traffic
  SetId     : enum { SET0, SET1 };

  -- one word of set 0, a single line per region
  State : enum { INVALID, SHARED, EXCLUSIVE };
  Entry : record
    state  : State;
    tag    : Region;
    owner  : Agent;
    vector : Groups;
    nru    : boolean;
  end;
  Words : array [Way] of Entry;
  Mask  : array [Way] of boolean;

  -- bank operation
  OpKind  : enum { LOOKUP, COMPLETION };
  Request : enum { RD_S, RD_X, EVICT, OTHER_WRITE, OTHER_SNOOP };
  Op : record
    kind    : OpKind;
    set     : SetId;
    req     : Request;
    agent   : Agent;
    region  : Region;
    replay  : boolean;
    wt      : Tracker;
    wg      : Gen;
    tracker : Tracker;
    waiters : boolean;
  end;

  -- B3 decision, applied in B4
  Kind : enum { DONE, SNOOP, BUSY, COMPLETE };
  Decision : record
    kind    : Kind;
    way     : Way;
    mask    : Mask;
    words   : Words;
    nru_only: boolean;
    final   : Entry;
    recall  : boolean;
    tracker : Tracker;
    gen     : Gen;
    clears  : boolean;
  end;

  -- pipeline register
  Stage : record
    full  : boolean;
    op    : Op;
    view  : Words;
    dec   : Decision;
  end;

  -- write-queue entry and B4 register
  Update : record
    set   : SetId;
    mask  : Mask;
    words : Words;
  end;

  -- busy table entry
  Busy : record
    used     : boolean;
    set      : SetId;
    way      : Way;
    tracker  : Tracker;
    gen      : Gen;
    recall   : boolean;
    reserved : boolean;
    waited   : boolean;
  end;

  -- tracker as the top sees it
  Phase : enum { T_FREE, T_STOCK, T_ACTIVE, T_ACKED, T_SENT, T_HELD };
  TrackerRec : record
    phase : Phase;
    gen   : Gen;
    set   : SetId;
    way   : Way;
    final : Entry;
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  sram        : Words;
  ref         : Words;
  wq          : array [0..WQ_DEPTH-1] of Update;
  wq_count    : WqRef;
  b4reg       : Update;
  buffer      : array [0..BUFFER_DEPTH-1] of Op;
  buf_count   : BufRef;
  b0          : Stage;
  s1          : Stage;
  b2          : Stage;
  b3          : Stage;
  busy        : array [Tracker] of Busy;
  stock       : array [0..1] of Tracker;
  stock_count : StockRef;
  owed        : StockRef;
  trk         : array [Tracker] of TrackerRec;
  cq          : array [0..LOOKUPS-1] of Op;
  cq_count    : LookRef;
  lookups     : LookRef;

-- ==================================================================
-- Helpers
-- ==================================================================

function Valid(e : Entry) : boolean;
begin
  return e.state != INVALID;
end;

function Invalid() : Entry;
var e : Entry;
begin
  undefine e;
  e.state := INVALID;
  return e;
end;

function Same(e : Entry; f : Entry) : boolean;
begin
  if e.state != f.state then return false; endif;
  switch e.state
  case INVALID:
    return true;
  case SHARED:
    return e.tag = f.tag & e.vector = f.vector & e.nru = f.nru;
  case EXCLUSIVE:
    return e.tag = f.tag & e.owner = f.owner & e.nru = f.nru;
  endswitch;
end;

function SameWords(v : Words; u : Words) : boolean;
begin
  return forall w : Way do Same(v[w], u[w]) endforall;
end;

function NoWays() : Mask;
var m : Mask;
begin
  for w : Way do m[w] := false; endfor;
  return m;
end;

procedure ClearStage(var x : Stage);
begin
  undefine x;
  x.full := false;
end;

procedure ClearBusy(i : Tracker);
begin
  undefine busy[i];
  busy[i].used := false;
end;

-- a replay is not held off by the reservation that it waits for
function Exempt(i : Tracker; op : Op) : boolean;
begin
  return op.replay & busy[i].reserved & busy[i].tracker = op.wt & busy[i].gen = op.wg;
end;

function BusyOn(s : SetId; w : Way; op : Op) : BusyRef;
begin
  for i : Tracker do
    if busy[i].used then
      if busy[i].set = s & busy[i].way = w & !Exempt(i, op) then return i; endif;
    endif;
  endfor;
  return TRACKERS;
end;

function RecallBusy(op : Op) : BusyRef;
begin
  for i : Tracker do
    if busy[i].used then
      if busy[i].set = SET0 & busy[i].recall & !Exempt(i, op) then return i; endif;
    endif;
  endfor;
  return TRACKERS;
end;

-- ==================================================================
-- B3 decision
-- ==================================================================

-- new words after a DONE hit or fill at way w: nru cleared there, and set
-- on every other valid way when none of them has it
procedure Touch(var d : Decision; v : Words; w : Way; e : Entry);
var others : boolean;
begin
  d.words := v;
  d.words[w] := e;
  d.words[w].nru := false;
  others := false;
  for x : Way do
    if x != w & Valid(v[x]) then
      if v[x].nru then others := true; endif;
    endif;
  endfor;
  for x : Way do
    if x != w & Valid(v[x]) & !others then d.words[x].nru := true; endif;
    d.mask[x] := !Same(d.words[x], v[x]);
  endfor;
  d.nru_only := true;
  for x : Way do
    if d.mask[x] then
      if Valid(v[x]) != Valid(d.words[x]) then
        d.nru_only := false;
      elsif Valid(v[x]) then
        if v[x].state != d.words[x].state | v[x].tag != d.words[x].tag then
          d.nru_only := false;
        elsif v[x].state = SHARED then
          if v[x].vector != d.words[x].vector then d.nru_only := false; endif;
        elsif v[x].owner != d.words[x].owner then
          d.nru_only := false;
        endif;
      endif;
    endif;
  endfor;
end;

procedure DecideLookup0(op : Op; v : Words; var d : Decision);
var hit : WayRef;
    bi : BusyRef;
    fill : WayRef;
    victim : WayRef;
    e : Entry;
    a : Agent;
begin
  a := op.agent;
  d.mask := NoWays();
  d.recall := false;
  d.nru_only := false;

  hit := WAYS;
  for w : Way do
    if Valid(v[w]) then
      if v[w].tag = op.region then hit := w; endif;
    endif;
  endfor;

  if hit != WAYS then
    d.way := hit;
    bi := BusyOn(SET0, hit, op);
    e := v[hit];
    if bi != TRACKERS then
      d.kind := BUSY;
      d.tracker := busy[bi].tracker;
      d.gen := busy[bi].gen;
      return;
    endif;
    d.kind := DONE;
    switch op.req
    case RD_S:
      if e.state = SHARED then
        e.vector[a] := true;
        Touch(d, v, hit, e);
      elsif e.owner = a then
        Touch(d, v, hit, e);
      else
        d.kind := SNOOP;
        undefine d.final;
        d.final.state := SHARED;
        d.final.tag := op.region;
        for g : Agent do d.final.vector[g] := (g = a); endfor;
      endif;
    case RD_X:
      if e.state = EXCLUSIVE & e.owner = a then
        Touch(d, v, hit, e);
      else
        d.kind := SNOOP;
        undefine d.final;
        d.final.state := EXCLUSIVE;
        d.final.tag := op.region;
        d.final.owner := a;
      endif;
    case EVICT:
      if e.state = EXCLUSIVE & e.owner = a then
        d.words := v;
        d.words[hit] := Invalid();
        d.mask[hit] := true;
      endif;
    endswitch;
    return;
  endif;

  if op.req = EVICT then
    d.kind := DONE;
    return;
  endif;

  -- miss rules
  undefine e;
  e.tag := op.region;
  if op.req = RD_S then
    e.state := SHARED;
    for g : Agent do e.vector[g] := (g = a); endfor;
  else
    e.state := EXCLUSIVE;
    e.owner := a;
  endif;

  bi := RecallBusy(op);
  fill := WAYS;
  victim := WAYS;
  for w : Way do
    if BusyOn(SET0, w, op) = TRACKERS then
      if !Valid(v[w]) then
        if fill = WAYS then fill := w; endif;
      elsif victim = WAYS then
        victim := w;
      elsif !v[victim].nru & v[w].nru then
        victim := w;
      endif;
    endif;
  endfor;

  if bi != TRACKERS then
    d.kind := BUSY;
  elsif fill != WAYS then
    d.kind := DONE;
    d.way := fill;
    Touch(d, v, fill, e);
  elsif victim != WAYS then
    d.kind := SNOOP;
    d.way := victim;
    d.recall := true;
    d.final := e;
  else
    d.kind := BUSY;
    for w : Way do
      if bi = TRACKERS then bi := BusyOn(SET0, w, op); endif;
    endfor;
  endif;
  if d.kind = BUSY then
    d.tracker := busy[bi].tracker;
    d.gen := busy[bi].gen;
  endif;
end;

procedure Decide(op : Op; v : Words; var d : Decision);
var bi : BusyRef;
begin
  undefine d;
  d.clears := false;
  if op.kind = COMPLETION then
    d.kind := COMPLETE;
    d.tracker := op.tracker;
    d.gen := trk[op.tracker].gen;
    d.way := trk[op.tracker].way;
    d.mask := NoWays();
    d.mask[d.way] := true;
    d.nru_only := false;
    if op.set = SET0 then
      d.words[d.way] := trk[op.tracker].final;
      d.words[d.way].nru := false;
    endif;
    return;
  endif;

  if op.replay then
    for i : Tracker do
      if busy[i].used then
        if busy[i].set = op.set & Exempt(i, op) then d.clears := true; endif;
      endif;
    endfor;
  endif;

  if op.set = SET0 then
    DecideLookup0(op, v, d);
  else
    -- set 1 has a single way whose contents are not modelled
    d.way := 0;
    d.mask := NoWays();
    d.nru_only := false;
    d.recall := false;
    bi := BusyOn(SET1, 0, op);
    if bi != TRACKERS then
      d.kind := BUSY;
      d.tracker := busy[bi].tracker;
      d.gen := busy[bi].gen;
    elsif op.req = OTHER_SNOOP then
      d.kind := SNOOP;
    else
      d.kind := DONE;
      d.mask[0] := op.req = OTHER_WRITE;
    endif;
  endif;
end;

-- ==================================================================
-- Top side of the results
-- ==================================================================

procedure Queue(op : Op; waits : boolean; t : Tracker; g : Gen);
var x : Op;
begin
  x := op;
  x.replay := waits;
  if waits then
    x.wt := t;
    x.wg := g;
  else
    undefine x.wt;
    undefine x.wg;
  endif;
  assert cq_count < LOOKUPS "conflict queue overflow";
  cq[cq_count] := x;
  cq_count := cq_count + 1;
end;

procedure FreeTracker(t : Tracker; held : boolean);
var g : Gen;
begin
  g := trk[t].gen;
  undefine trk[t];
  if held then trk[t].phase := T_HELD; else trk[t].phase := T_FREE; endif;
  trk[t].gen := (g + 1) % GENS;
end;

-- ==================================================================
-- B4 update
-- ==================================================================

procedure StampFromStock(var t : Tracker; var ok : boolean);
begin
  ok := stock_count > 0;
  if ok then
    t := stock[0];
    if stock_count = 2 then stock[0] := stock[1]; else undefine stock[0]; endif;
    undefine stock[1];
    stock_count := stock_count - 1;
    assert trk[t].phase = T_STOCK "stamped tracker not in stock";
  endif;
end;

procedure B4Update(x : Stage; queued : WqRef);
var d : Decision;
    op : Op;
    t : Tracker;
    ok : boolean;
    handed : boolean;
    slot : BusyRef;
    write : boolean;
    found : BusyRef;
    waiters : boolean;
begin
  d := x.dec;
  op := x.op;
  handed := false;

  -- replay clears its reservation, and with the hand-over takes its tracker
  if d.clears then
    for i : Tracker do
      if busy[i].used then
        if busy[i].set = op.set & Exempt(i, op) then
          ClearBusy(i);
          handed := HANDOVER;
        endif;
      endif;
    endfor;
  endif;

  -- waiters seen by the bank
  if d.kind = BUSY then
    for i : Tracker do
      if busy[i].used then
        if busy[i].tracker = d.tracker & busy[i].gen = d.gen then busy[i].waited := true; endif;
      endif;
    endfor;
  endif;

  -- stamp a tracker, or RETRY
  if d.kind = SNOOP then
    if handed then
      t := op.wt;
      ok := true;
      assert trk[t].phase = T_HELD "handed tracker not held";
    else
      StampFromStock(t, ok);
    endif;
    if ok then
      slot := TRACKERS;
      for i : Tracker do
        if busy[i].used then
          assert busy[i].tracker != t "busy table names a tracker twice";
        elsif slot = TRACKERS then
          slot := i;
        endif;
      endfor;
      assert slot != TRACKERS "busy table full";
      busy[slot].used := true;
      busy[slot].set := op.set;
      busy[slot].way := d.way;
      busy[slot].tracker := t;
      busy[slot].gen := trk[t].gen;
      busy[slot].recall := d.recall;
      busy[slot].reserved := false;
      busy[slot].waited := false;

      -- the top takes the SNOOP result and activates the tracker
      trk[t].phase := T_ACTIVE;
      trk[t].set := op.set;
      trk[t].way := d.way;
      if op.set = SET0 then trk[t].final := d.final; endif;
      if !handed then owed := owed + 1; endif;
      lookups := lookups - 1;
    else
      -- RETRY
      Queue(op, false, 0, 0);
    endif;
    b4reg.set := op.set;
    b4reg.mask := NoWays();
    undefine b4reg.words;
    return;
  endif;

  -- completion clears or reserves its busy entry
  if d.kind = COMPLETE then
    found := TRACKERS;
    for i : Tracker do
      if busy[i].used then
        if busy[i].tracker = d.tracker & busy[i].gen = d.gen & !busy[i].reserved then
          found := i;
        endif;
      endif;
    endfor;
    assert found != TRACKERS "completion without its busy entry";
    if WAITER_FLAG then
      waiters := busy[found].waited;
    else
      waiters := op.waiters;
    endif;
    if waiters then busy[found].reserved := true; else ClearBusy(found); endif;
    assert trk[d.tracker].phase = T_SENT "completion for a tracker not completing";
    FreeTracker(d.tracker, waiters & HANDOVER);
  endif;

  if d.kind = BUSY then
    Queue(op, true, d.tracker, d.gen);
  endif;
  if d.kind = DONE then
    lookups := lookups - 1;
  endif;
  if handed & d.kind != SNOOP then trk[op.wt].phase := T_FREE; endif;

  -- B4 register, write queue and reference
  write := exists w : Way do d.mask[w] endexists;
  b4reg.set := op.set;
  b4reg.mask := d.mask;
  if op.set = SET0 then b4reg.words := d.words; else undefine b4reg.words; endif;
  if write & d.nru_only & queued > 0 then
    -- the nru-only update is dropped
    if NRU_UNSEEN then b4reg.mask := NoWays(); endif;
  elsif write then
    assert wq_count < WQ_DEPTH "write queue overflow";
    wq[wq_count] := b4reg;
    wq_count := wq_count + 1;
    if op.set = SET0 then
      for w : Way do
        if d.mask[w] then ref[w] := d.words[w]; endif;
      endfor;
    endif;
  endif;
  for w : Way do
    if !b4reg.mask[w] then undefine b4reg.words[w]; endif;
  endfor;
end;

-- ==================================================================
-- Issue rules
-- ==================================================================

-- as specified, a lookup waits for a tracker in stock, and holds up every
-- operation behind it in the request buffer
function StockFree() : boolean;
begin
  return NO_STOCK_HOLD | stock_count > 0;
end;

function WqRoom() : boolean;
begin
  if WQ_HEADROOM then return wq_count < WQ_DEPTH - 1; endif;
  return wq_count < WQ_DEPTH;
end;

-- the head of the request buffer may issue this cycle
function CanIssue() : boolean;
var op : Op;
begin
  op := buffer[0];
  if b0.full then
    if b0.op.set = op.set then return false; endif;
  endif;
  if op.kind = COMPLETION then return true; endif;
  return StockFree() & WqRoom();
end;

-- ==================================================================
-- One clock cycle
-- ==================================================================

procedure Cycle();
var n0 : Stage;
    n1 : Stage;
    n2 : Stage;
    n3 : Stage;
    old4 : Update;
    wrote : boolean;
    queued : WqRef;
begin
  old4 := b4reg;

  -- B0 issue
  ClearStage(n0);
  if buf_count > 0 & CanIssue() then
    n0.full := true;
    n0.op := buffer[0];
    for i : 0..BUFFER_DEPTH-2 do
      if i + 1 < buf_count then buffer[i] := buffer[i + 1]; endif;
    endfor;
    buf_count := buf_count - 1;
    undefine buffer[buf_count];
  endif;

  -- SRAM read, or a write-queue write in a cycle without a lookup read
  ClearStage(n1);
  wrote := false;
  if b0.full then
    n1 := b0;
  endif;
  if b0.full & b0.op.kind = LOOKUP then
    if b0.op.set = SET0 then n1.view := sram; endif;
  elsif wq_count > 0 then
    if wq[0].set = SET0 then
      for w : Way do
        if wq[0].mask[w] then sram[w] := wq[0].words[w]; endif;
      endfor;
    endif;
    wrote := true;
  endif;

  -- B2 correction and write-queue forwarding
  ClearStage(n2);
  if s1.full then
    n2 := s1;
    if s1.op.kind = LOOKUP & s1.op.set = SET0 then
      for i : 0..WQ_DEPTH-1 do
        if i < wq_count then
          if wq[i].set = SET0 then
            for w : Way do
              if wq[i].mask[w] then n2.view[w] := wq[i].words[w]; endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- B3 select with B4 forwarding, decided on the busy table as registered
  ClearStage(n3);
  if b2.full then
    n3 := b2;
    if b2.op.kind = LOOKUP & b2.op.set = SET0 & old4.set = SET0 then
      for w : Way do
        if old4.mask[w] then n3.view[w] := old4.words[w]; endif;
      endfor;
    endif;
    Decide(n3.op, n3.view, n3.dec);
  endif;

  -- write-queue entry written this cycle leaves as the B4 update enters
  queued := wq_count;
  if wrote then
    for i : 0..WQ_DEPTH-2 do
      if i + 1 < wq_count then wq[i] := wq[i + 1]; endif;
    endfor;
    wq_count := wq_count - 1;
    undefine wq[wq_count];
  endif;

  -- B4 update
  if b3.full then
    B4Update(b3, queued);
  else
    b4reg.set := SET0;
    b4reg.mask := NoWays();
    undefine b4reg.words;
  endif;

  -- a lookup decides on the effect of every older operation
  if n3.full & n3.op.kind = LOOKUP & n3.op.set = SET0 then
    assert SameWords(n3.view, ref) "lookup missed an older update";
  endif;

  -- B4 needs only the decision
  if n3.full then
    undefine n3.view;
    for w : Way do
      if !n3.dec.mask[w] then undefine n3.dec.words[w]; endif;
    endfor;
  endif;

  b0 := n0;
  s1 := n1;
  b2 := n2;
  b3 := n3;
  if b2.full then
    if b2.op.set = SET1 | b2.op.kind = COMPLETION then undefine b2.view; endif;
  endif;
end;

-- ==================================================================
-- Start, after the initialization sweep
-- ==================================================================

startstate
begin
  for w : Way do
    sram[w] := Invalid();
    ref[w] := Invalid();
  endfor;
  undefine wq;
  wq_count := 0;
  undefine b4reg;
  b4reg.set := SET0;
  b4reg.mask := NoWays();
  undefine buffer;
  buf_count := 0;
  ClearStage(b0);
  ClearStage(s1);
  ClearStage(b2);
  ClearStage(b3);
  for i : Tracker do
    ClearBusy(i);
    undefine trk[i];
    trk[i].phase := T_STOCK;
    trk[i].gen := 0;
    stock[i] := i;
  endfor;
  stock_count := 2;
  owed := 0;
  undefine cq;
  cq_count := 0;
  lookups := 0;
end;

-- ==================================================================
-- Top side, one event a cycle
-- ==================================================================

function CompletionWaiting() : boolean;
begin
  return exists t : Tracker do trk[t].phase = T_ACKED endexists;
end;

-- The model holds a RETRY until the stock is refilled, so that a RETRY
-- cannot circle through the bank while every tracker is taken.
function Released(op : Op) : boolean;
begin
  if !op.replay then return stock_count > 0; endif;
  if trk[op.wt].gen != op.wg then return true; endif;
  return IDLE_RELEASE
         & (trk[op.wt].phase = T_FREE | trk[op.wt].phase = T_STOCK | trk[op.wt].phase = T_HELD);
end;

function ReplayWaiting() : boolean;
begin
  return cq_count > 0 & Released(cq[0]);
end;

procedure Append(op : Op);
begin
  buffer[buf_count] := op;
  buf_count := buf_count + 1;
end;

rule "cycle, no event"
begin
  Cycle();
end;

ruleset a : Agent; r : Region; q : Request do
  rule "cycle, new lookup of set 0"
    (q = RD_S | q = RD_X | q = EVICT)
    & lookups < LOOKUPS & !CompletionWaiting() & !ReplayWaiting()
  ==>
  var op : Op;
  begin
    Cycle();
    if buf_count < BUFFER_DEPTH then
      undefine op;
      op.kind := LOOKUP;
      op.set := SET0;
      op.req := q;
      op.agent := a;
      op.region := r;
      op.replay := false;
      Append(op);
      lookups := lookups + 1;
    endif;
  end;
endruleset;

ruleset q : Request do
  rule "cycle, new lookup of set 1"
    OTHER_SET & (q = OTHER_WRITE | q = OTHER_SNOOP)
    & lookups < LOOKUPS & !CompletionWaiting() & !ReplayWaiting()
  ==>
  var op : Op;
  begin
    Cycle();
    if buf_count < BUFFER_DEPTH then
      undefine op;
      op.kind := LOOKUP;
      op.set := SET1;
      op.req := q;
      op.replay := false;
      Append(op);
      lookups := lookups + 1;
    endif;
  end;
endruleset;

rule "cycle, replay of the conflict-queue head"
  ReplayWaiting() & !CompletionWaiting()
==>
var op : Op;
begin
  Cycle();
  if buf_count < BUFFER_DEPTH & cq_count > 0 then
    op := cq[0];
    for i : 0..LOOKUPS-2 do
      if i + 1 < cq_count then cq[i] := cq[i + 1]; endif;
    endfor;
    cq_count := cq_count - 1;
    undefine cq[cq_count];
    Append(op);
  endif;
end;

procedure SendCompletion(t : Tracker);
var op : Op;
begin
  if buf_count < BUFFER_DEPTH then
    undefine op;
    op.kind := COMPLETION;
    op.set := trk[t].set;
    op.tracker := t;
    op.replay := false;
    if !WAITER_FLAG then
      op.waiters := exists i : 0..LOOKUPS-1 do
                      i < cq_count & cq[i].replay & cq[i].wt = t & cq[i].wg = trk[t].gen
                    endexists;
    endif;
    Append(op);
    trk[t].phase := T_SENT;
  else
    trk[t].phase := T_ACKED;
  endif;
end;

ruleset t : Tracker do
  rule "cycle, last ack of a tracker"
    trk[t].phase = T_ACTIVE
  ==>
  begin
    Cycle();
    SendCompletion(t);
  end;

  rule "cycle, completion sent"
    trk[t].phase = T_ACKED
  ==>
  begin
    Cycle();
    SendCompletion(t);
  end;

  rule "cycle, tracker granted"
    owed > 0 & trk[t].phase = T_FREE
    & forall u : Tracker do u >= t | trk[u].phase != T_FREE endforall
  ==>
  begin
    Cycle();
    assert stock_count < 2 "grant to a full stock";
    stock[stock_count] := t;
    stock_count := stock_count + 1;
    owed := owed - 1;
    trk[t].phase := T_STOCK;
  end;
endruleset;

-- ==================================================================
-- Properties
-- ==================================================================

-- the macros overlaid by the write queue hold every update
function StoredAsIssued() : boolean;
var e : Entry;
begin
  for w : Way do
    e := sram[w];
    for i : 0..WQ_DEPTH-1 do
      if i < wq_count then
        if wq[i].set = SET0 & wq[i].mask[w] then e := wq[i].words[w]; endif;
      endif;
    endfor;
    if !Same(e, ref[w]) then return false; endif;
  endfor;
  return true;
end;

invariant "no update is lost"
  StoredAsIssued();

invariant "busy table names each tracker once"
  forall i : Tracker do forall j : Tracker do
    i = j | !busy[i].used | !busy[j].used | busy[i].tracker != busy[j].tracker
  endforall endforall;

invariant "busy table names each way once"
  forall i : Tracker do forall j : Tracker do
    i = j | !busy[i].used | !busy[j].used
    | busy[i].set != busy[j].set | busy[i].way != busy[j].way
  endforall endforall;

invariant "a region is in one way"
  forall i : Way do forall j : Way do
    i = j | !Valid(ref[i]) | !Valid(ref[j]) | ref[i].tag != ref[j].tag
  endforall endforall;
