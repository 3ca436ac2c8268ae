-- ------------------------------------------------------------------
-- dir_msg.m   message model of the directory protocol
-- ------------------------------------------------------------------

-- The model holds one bank and one set, two agents alone in groups 0 and 1,
-- and two trackers. The bank decides each lookup in one step, so the
-- pipeline and its forwarding are left to dir_pipe.m. Requests, responses,
-- snoops and bank results travel as unordered messages, except that bank
-- results reach dispatch in issue order.
--
-- It leaves out these parts of the slice:
--   regions of four lines (two here, one in the two-way run),
--   generations of two bits (one here, so that they wrap sooner),
--   more than one request outstanding in an agent,
--   acks in flight apart from the snoop (the completion queue holds the delay),
--   correctable and uncorrectable words, clears and way enables,
--   nru bits (a victim is the lowest valid way that is not busy),
--   live populations above 1, and GROUP_POP writes for an agent that holds
--   lines or has a request outstanding,
--   ingress queues, credits and the timing of the top.
--
-- The make rule also runs it with two ways, three regions and one line,
-- without live population writes or silent drops, and with DRAIN_CHECK in
-- place of the liveness proof, which would take too long at that size.

-- ==================================================================
-- Sizes and switches
-- ==================================================================

const
  AGENTS        : 2;
  REGIONS       : 2;
  LINES         : 2;
  WAYS          : 1;
  TRACKERS      : 2;
  GENS          : 2;
  RESULT_DEPTH  : AGENTS + TRACKERS;
  MAX_ACKS      : AGENTS * LINES;

  -- agent behaviour
  SILENT_DROP   : true;
  POP_CHANGES   : true;

  -- deadlock by stopping traffic and asking for a drain, not by liveness
  DRAIN_CHECK   : false;

  -- protocol corrections, all false gives the protocol as first specified
  STALE_GRANT   : true;
  WAITER_FLAG   : true;
  HANDOVER      : true;
  IDLE_RELEASE  : true;

-- ==================================================================
-- Types
-- ==================================================================

type
  Agent      : scalarset(AGENTS);
  Region     : scalarset(REGIONS);
  Line       : scalarset(LINES);
  Way        : 0..WAYS-1;
  Tracker    : 0..TRACKERS-1;
  Gen        : 0..GENS-1;
  AckCount   : 0..MAX_ACKS;
  Pop        : 0..1;

  BusyRef    : 0..TRACKERS;
  WayRef     : 0..WAYS;
  ResultRef  : 0..RESULT_DEPTH;
  WaiterRef  : 0..AGENTS;
  CompRef    : 0..TRACKERS;
  StockRef   : 0..2;

  Lines      : array [Line] of boolean;
  Groups     : array [Agent] of boolean;

  -- directory entry, agent a alone in group a
  State : enum { INVALID, SHARED, EXCLUSIVE };
  Entry : record
    state   : State;
    tag     : Region;
    present : Lines;
    owner   : Agent;
    vector  : Groups;
  end;

  -- snoop of one transaction
  Snoop : record
    tag    : Region;
    excl   : boolean;
    lines  : Lines;
    owner  : Agent;
    vector : Groups;
  end;

  -- busy table entry
  Busy : record
    used     : boolean;
    way      : Way;
    tracker  : Tracker;
    gen      : Gen;
    recall   : boolean;
    reserved : boolean;
    waited   : boolean;
  end;

  -- tracker
  Phase : enum { T_FREE, T_STOCK, T_STAMPED, T_ACTIVE, T_DONE, T_HELD };
  TrackerRec : record
    phase     : Phase;
    gen       : Gen;
    requester : Agent;
    way       : Way;
    final     : Entry;
    snoop     : Snoop;
    count     : AckCount;
    snooped   : Groups;
    cfg_wait  : boolean;
  end;

  -- bank results on their way to dispatch, in issue order
  Kind     : enum { DONE, SNOOP, BUSY, RETRY, COMPLETE };
  Response : enum { GRANT_S, GRANT_E, EVICT_OK };
  Result : record
    kind     : Kind;
    req      : Agent;
    tracker  : Tracker;
    gen      : Gen;
    response : Response;
    stocked  : boolean;
    held     : boolean;
    freed    : Tracker;
  end;

  -- conflict queue entry
  Waiter : record
    req     : Agent;
    retry   : boolean;
    tracker : Tracker;
    gen     : Gen;
  end;

  -- agents, each with one request outstanding at most
  Hold     : enum { I, S, E };
  Status   : enum { ONLINE, DRAINING, OFFLINE };
  Op       : enum { RD_S, RD_X, EVICT };
  ReqState : enum { R_IDLE, R_SENT, R_WAIT, R_ANSWERED };
  Request : record
    state    : ReqState;
    op       : Op;
    region   : Region;
    line     : Line;
    stale    : boolean;
    response : Response;
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  dir          : array [Way] of Entry;
  busy         : array [Tracker] of Busy;
  stock        : array [0..1] of Tracker;
  stock_count  : StockRef;
  owed         : StockRef;
  trk          : array [Tracker] of TrackerRec;
  results      : array [0..RESULT_DEPTH-1] of Result;
  result_count : ResultRef;
  cq           : array [0..AGENTS-1] of Waiter;
  cq_count     : WaiterRef;
  compq        : array [0..TRACKERS-1] of Tracker;
  compq_count  : CompRef;
  cache        : array [Agent] of array [Region] of array [Line] of Hold;
  status       : array [Agent] of Status;
  req          : array [Agent] of Request;
  pop          : array [Agent] of Pop;
  cfg_pending  : boolean;
  quiet        : boolean;

  -- oldest waiter of each tracker, and the way owed to it after completion
  first_waiter : array [Tracker] of Agent;
  owed_to      : array [Way] of Agent;

-- ==================================================================
-- Queues and masks
-- ==================================================================

function LineCount(m : Lines) : AckCount;
var n : AckCount;
begin
  n := 0;
  for l : Line do
    if m[l] then n := n + 1; endif;
  endfor;
  return n;
end;

function NoLines(m : Lines) : boolean;
begin
  return forall l : Line do !m[l] endforall;
end;

procedure PushResult(x : Result);
begin
  assert result_count < RESULT_DEPTH "result path overflow";
  results[result_count] := x;
  result_count := result_count + 1;
end;

procedure PopResult();
begin
  for i : 0..RESULT_DEPTH-2 do
    if i + 1 < result_count then results[i] := results[i + 1]; endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

procedure PopWaiter();
begin
  for i : 0..AGENTS-2 do
    if i + 1 < cq_count then cq[i] := cq[i + 1]; endif;
  endfor;
  cq_count := cq_count - 1;
  undefine cq[cq_count];
end;

procedure QueueCompletion(t : Tracker);
begin
  trk[t].phase := T_DONE;
  compq[compq_count] := t;
  compq_count := compq_count + 1;
end;

-- ==================================================================
-- Busy table
-- ==================================================================

-- a replay is not held off by the reservation that it waits for
function Exempt(i : Tracker; replay : boolean; wt : Tracker; wg : Gen) : boolean;
begin
  return replay & busy[i].reserved & busy[i].tracker = wt & busy[i].gen = wg;
end;

function BusyOn(w : Way; replay : boolean; wt : Tracker; wg : Gen) : BusyRef;
begin
  for i : Tracker do
    if busy[i].used then
      if busy[i].way = w & !Exempt(i, replay, wt, wg) then return i; endif;
    endif;
  endfor;
  return TRACKERS;
end;

function RecallBusy(replay : boolean; wt : Tracker; wg : Gen) : BusyRef;
begin
  for i : Tracker do
    if busy[i].used then
      if busy[i].recall & !Exempt(i, replay, wt, wg) then return i; endif;
    endif;
  endfor;
  return TRACKERS;
end;

-- ghost record of the oldest waiter
procedure NoteBusy(r : Agent; i : Tracker);
var t : Tracker;
begin
  t := busy[i].tracker;
  if isundefined(first_waiter[t]) & busy[i].gen = trk[t].gen
     & (trk[t].phase = T_STAMPED | trk[t].phase = T_ACTIVE | trk[t].phase = T_DONE) then
    first_waiter[t] := r;
  endif;
  busy[i].waited := true;
end;

procedure CheckServed(r : Agent; w : Way);
begin
  if !isundefined(owed_to[w]) then
    assert owed_to[w] = r "a newer request overtook the oldest waiter";
  endif;
end;

procedure Stamp(r : Agent; w : Way; recall : boolean; final : Entry; snoop : Snoop;
                handed : boolean; given : Tracker);
var t : Tracker;
    slot : BusyRef;
    x : Result;
begin
  if handed then
    t := given;
    assert trk[t].phase = T_HELD "handed tracker not held";
  else
    t := stock[0];
    if stock_count = 2 then
      stock[0] := stock[1];
    else
      undefine stock[0];
    endif;
    undefine stock[1];
    stock_count := stock_count - 1;
    assert trk[t].phase = T_STOCK "stamped tracker not in stock";
  endif;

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
  busy[slot].way := w;
  busy[slot].tracker := t;
  busy[slot].gen := trk[t].gen;
  busy[slot].recall := recall;
  busy[slot].reserved := false;
  busy[slot].waited := false;

  trk[t].phase := T_STAMPED;
  trk[t].requester := r;
  trk[t].way := w;
  trk[t].final := final;
  trk[t].snoop := snoop;
  trk[t].count := 0;
  for a : Agent do trk[t].snooped[a] := false; endfor;
  trk[t].cfg_wait := false;

  undefine x;
  x.kind := SNOOP;
  x.req := r;
  x.tracker := t;
  x.gen := trk[t].gen;
  x.stocked := !handed;
  PushResult(x);
end;

-- ==================================================================
-- Bank decision for one lookup
-- ==================================================================

procedure Lookup(r : Agent; replay : boolean; wt : Tracker; wg : Gen);
var op : Op;
    rg : Region;
    l : Line;
    hit : WayRef;
    w : WayRef;
    bi : BusyRef;
    fill : WayRef;
    victim : WayRef;
    kind : Kind;
    rsp : Response;
    write : boolean;
    entry : Entry;
    final : Entry;
    recall : boolean;
    snoop : Snoop;
    x : Result;
    handed : boolean;
begin
  op := req[r].op;
  rg := req[r].region;
  l := req[r].line;
  undefine entry;
  undefine final;
  undefine snoop;
  recall := false;
  write := false;
  w := WAYS;
  bi := TRACKERS;

  -- hit way
  hit := WAYS;
  for v : Way do
    if dir[v].state != INVALID then
      if dir[v].tag = rg then hit := v; endif;
    endif;
  endfor;

  -- outcome of a hit
  if hit != WAYS then
    w := hit;
    bi := BusyOn(hit, replay, wt, wg);
    entry := dir[hit];
    snoop.tag := rg;
    snoop.lines := entry.present;
    if bi != TRACKERS then
      kind := BUSY;
    else
      kind := DONE;
      switch op
      case RD_S:
        if entry.state = SHARED then
          entry.vector[r] := true;
          entry.present[l] := true;
          write := true;
          rsp := GRANT_S;
        elsif entry.owner = r then
          entry.present[l] := true;
          write := true;
          rsp := GRANT_E;
        else
          kind := SNOOP;
          final.state := SHARED;
          final.tag := rg;
          for k : Line do final.present[k] := (k = l); endfor;
          for g : Agent do final.vector[g] := (g = r); endfor;
          snoop.excl := true;
          snoop.owner := entry.owner;
        endif;
      case RD_X:
        if entry.state = EXCLUSIVE & entry.owner = r then
          entry.present[l] := true;
          write := true;
          rsp := GRANT_E;
        else
          kind := SNOOP;
          final.state := EXCLUSIVE;
          final.tag := rg;
          for k : Line do final.present[k] := (k = l); endfor;
          final.owner := r;
          snoop.excl := entry.state = EXCLUSIVE;
          if snoop.excl then snoop.owner := entry.owner; else snoop.vector := entry.vector; endif;
        endif;
      case EVICT:
        rsp := EVICT_OK;
        if entry.state = EXCLUSIVE & entry.owner = r then
          entry.present[l] := false;
          if NoLines(entry.present) then
            undefine entry;
            entry.state := INVALID;
          endif;
          write := true;
        endif;
      endswitch;
    endif;

  elsif op = EVICT then
    kind := DONE;
    rsp := EVICT_OK;

  -- miss rules, with no poisoned word in this model
  else
    final.tag := rg;
    for k : Line do final.present[k] := (k = l); endfor;
    if op = RD_S then
      final.state := SHARED;
      for g : Agent do final.vector[g] := (g = r); endfor;
      rsp := GRANT_S;
    else
      final.state := EXCLUSIVE;
      final.owner := r;
      rsp := GRANT_E;
    endif;

    bi := RecallBusy(replay, wt, wg);
    fill := WAYS;
    victim := WAYS;
    for v : Way do
      if BusyOn(v, replay, wt, wg) = TRACKERS then
        if dir[v].state = INVALID then
          if fill = WAYS then fill := v; endif;
        else
          if victim = WAYS then victim := v; endif;
        endif;
      endif;
    endfor;

    if bi != TRACKERS then
      kind := BUSY;
    elsif fill != WAYS then
      kind := DONE;
      w := fill;
      entry := final;
      write := true;
    elsif victim != WAYS then
      kind := SNOOP;
      w := victim;
      recall := true;
      snoop.tag := dir[victim].tag;
      snoop.lines := dir[victim].present;
      snoop.excl := dir[victim].state = EXCLUSIVE;
      if snoop.excl then
        snoop.owner := dir[victim].owner;
      else
        snoop.vector := dir[victim].vector;
      endif;
    else
      kind := BUSY;
      for v : Way do
        if bi = TRACKERS then bi := BusyOn(v, replay, wt, wg); endif;
      endfor;
    endif;
  endif;

  -- a replay clears its reservation whatever the outcome, and with the
  -- hand-over it takes the reservation's tracker
  handed := false;
  if replay then
    for i : Tracker do
      if busy[i].used then
        if Exempt(i, replay, wt, wg) then
          undefine busy[i];
          busy[i].used := false;
          handed := HANDOVER;
        endif;
      endif;
    endfor;
  endif;

  if kind = SNOOP & stock_count = 0 & !handed then kind := RETRY; endif;

  -- apply
  undefine x;
  x.req := r;
  if handed & kind != SNOOP then x.freed := wt; endif;
  switch kind
  case BUSY:
    NoteBusy(r, bi);
    x.kind := BUSY;
    x.tracker := busy[bi].tracker;
    x.gen := busy[bi].gen;
    PushResult(x);
  case RETRY:
    x.kind := RETRY;
    PushResult(x);
  case DONE:
    if write then
      CheckServed(r, w);
      dir[w] := entry;
    endif;
    x.kind := DONE;
    x.response := rsp;
    PushResult(x);
  case SNOOP:
    CheckServed(r, w);
    Stamp(r, w, recall, final, snoop, handed, wt);
  endswitch;

  -- the way owed to this request is released once it is served
  if kind = DONE | kind = SNOOP then
    for v : Way do
      if !isundefined(owed_to[v]) then
        if owed_to[v] = r then undefine owed_to[v]; endif;
      endif;
    endfor;
  endif;
end;

-- ==================================================================
-- Completion write in the bank
-- ==================================================================

procedure BankComplete(t : Tracker);
var w : Way;
    found : BusyRef;
    waiters : boolean;
    x : Result;
begin
  w := trk[t].way;
  dir[w] := trk[t].final;

  found := TRACKERS;
  for i : Tracker do
    if busy[i].used then
      if busy[i].tracker = t & busy[i].gen = trk[t].gen & !busy[i].reserved then
        found := i;
      endif;
    endif;
  endfor;
  assert found != TRACKERS "completion without its busy entry";

  -- the specified rule counts only waiters already in the conflict queue
  if WAITER_FLAG then
    waiters := busy[found].waited;
  else
    waiters := exists i : 0..AGENTS-1 do
                 i < cq_count & !cq[i].retry & cq[i].tracker = t & cq[i].gen = trk[t].gen
               endexists;
  endif;

  if waiters then
    busy[found].reserved := true;
  else
    undefine busy[found];
    busy[found].used := false;
  endif;

  if !isundefined(first_waiter[t]) then owed_to[w] := first_waiter[t]; endif;

  undefine x;
  x.kind := COMPLETE;
  x.tracker := t;
  x.gen := trk[t].gen;
  x.held := waiters & HANDOVER;
  PushResult(x);
end;

-- ==================================================================
-- Dispatch in the top
-- ==================================================================

procedure Activate(t : Tracker);
var n : AckCount;
    k : AckCount;
begin
  k := LineCount(trk[t].snoop.lines);
  n := 0;
  for a : Agent do
    if pop[a] = 1 then
      if trk[t].snoop.excl then
        if trk[t].snoop.owner = a then
          trk[t].snooped[a] := true;
          n := n + k;
        endif;
      elsif trk[t].snoop.vector[a] then
        trk[t].snooped[a] := true;
        n := n + k;
      endif;
    endif;
  endfor;
  trk[t].count := n;
  if n = 0 then
    QueueCompletion(t);
  else
    trk[t].phase := T_ACTIVE;
  endif;
end;

procedure FreeTracker(t : Tracker; held : boolean);
var g : Gen;
begin
  g := trk[t].gen;
  undefine trk[t];
  if held then trk[t].phase := T_HELD; else trk[t].phase := T_FREE; endif;
  trk[t].gen := (g + 1) % GENS;
  undefine first_waiter[t];
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate
begin
  for w : Way do
    undefine dir[w];
    dir[w].state := INVALID;
  endfor;
  for i : Tracker do
    undefine busy[i];
    busy[i].used := false;
    undefine trk[i];
    trk[i].phase := T_STOCK;
    trk[i].gen := 0;
    stock[i] := i;
  endfor;
  stock_count := 2;
  owed := 0;
  undefine results;
  result_count := 0;
  undefine cq;
  cq_count := 0;
  undefine compq;
  compq_count := 0;
  for a : Agent do
    for rg : Region do
      for l : Line do cache[a][rg][l] := I; endfor;
    endfor;
    status[a] := ONLINE;
    pop[a] := 1;
    undefine req[a];
    req[a].state := R_IDLE;
  endfor;
  cfg_pending := false;
  quiet := false;
  undefine first_waiter;
  undefine owed_to;
end;

-- ==================================================================
-- Agents
-- ==================================================================

procedure Send(a : Agent; op : Op; rg : Region; l : Line);
begin
  req[a].state := R_SENT;
  req[a].op := op;
  req[a].region := rg;
  req[a].line := l;
  req[a].stale := false;
end;

ruleset a : Agent; rg : Region; l : Line do

  rule "agent sends RD_S"
    !quiet & status[a] = ONLINE & req[a].state = R_IDLE & cache[a][rg][l] = I
  ==>
  begin
    Send(a, RD_S, rg, l);
  end;

  rule "agent sends RD_X"
    !quiet & status[a] = ONLINE & req[a].state = R_IDLE & cache[a][rg][l] != E
  ==>
  begin
    Send(a, RD_X, rg, l);
  end;

  rule "agent drops a line and sends EVICT"
    !quiet & status[a] = ONLINE & req[a].state = R_IDLE & cache[a][rg][l] != I
  ==>
  begin
    cache[a][rg][l] := I;
    Send(a, EVICT, rg, l);
  end;

  rule "agent drops a line silently"
    SILENT_DROP & !quiet & cache[a][rg][l] != I
  ==>
  begin
    cache[a][rg][l] := I;
  end;

endruleset;

ruleset a : Agent do
  rule "agent takes its response"
    req[a].state = R_ANSWERED
  ==>
  begin
    alias q : req[a] do
    switch q.response
    case GRANT_S:
      assert q.op = RD_S "GRANT_S for a request other than RD_S";
      if !q.stale then cache[a][q.region][q.line] := S; endif;
    case GRANT_E:
      assert q.op != EVICT "GRANT_E for EVICT";
      if !q.stale then cache[a][q.region][q.line] := E; endif;
    case EVICT_OK:
      assert q.op = EVICT "EVICT_OK for a read";
    endswitch;
    undefine q;
    q.state := R_IDLE;
    endalias;
  end;
endruleset;

-- The agent invalidates and acks at once. The acks in flight are not
-- modelled apart, because the completion that they release can be
-- delayed in the completion queue instead.
ruleset t : Tracker; a : Agent do
  rule "agent takes a snoop and acks it"
    trk[t].phase = T_ACTIVE & trk[t].snooped[a]
  ==>
  var rg : Region;
      k : AckCount;
  begin
    assert status[a] != OFFLINE "snoop for an agent taken offline";
    rg := trk[t].snoop.tag;
    for l : Line do
      if trk[t].snoop.lines[l] then
        cache[a][rg][l] := I;

        -- a grant that this snoop overtook must not be kept
        if STALE_GRANT & a != trk[t].requester & req[a].state != R_IDLE then
          if req[a].op != EVICT & req[a].region = rg & req[a].line = l then
            req[a].stale := true;
          endif;
        endif;
      endif;
    endfor;
    trk[t].snooped[a] := false;

    k := LineCount(trk[t].snoop.lines);
    assert trk[t].count >= k "ack beyond the expected count";
    trk[t].count := trk[t].count - k;
    if trk[t].count = 0 then QueueCompletion(t); endif;
  end;
endruleset;

-- ==================================================================
-- Tracker pool
-- ==================================================================

ruleset t : Tracker do
  rule "pool grants its lowest free tracker"
    owed > 0 & trk[t].phase = T_FREE
    & forall u : Tracker do u >= t | trk[u].phase != T_FREE endforall
  ==>
  begin
    assert stock_count < 2 "grant to a full stock";
    stock[stock_count] := t;
    stock_count := stock_count + 1;
    owed := owed - 1;
    trk[t].phase := T_STOCK;
  end;
endruleset;

-- ==================================================================
-- Bank
-- ==================================================================

ruleset a : Agent do
  rule "bank looks up a new request"
    req[a].state = R_SENT
  ==>
  begin
    req[a].state := R_WAIT;
    Lookup(a, false, 0, 0);
  end;
endruleset;

-- The specified release compares generations only, so a waiter whose
-- tracker wrapped to the same generation while it queued waits forever.
function Released(w : Waiter) : boolean;
begin
  if w.retry then return true; endif;
  if trk[w.tracker].gen != w.gen then return true; endif;
  return IDLE_RELEASE
         & (trk[w.tracker].phase = T_FREE | trk[w.tracker].phase = T_STOCK
            | trk[w.tracker].phase = T_HELD);
end;

rule "bank looks up the conflict-queue head"
  cq_count > 0 & Released(cq[0])
==>
var w : Waiter;
begin
  w := cq[0];
  PopWaiter();
  if w.retry then
    Lookup(w.req, false, 0, 0);
  else
    Lookup(w.req, true, w.tracker, w.gen);
  endif;
end;

rule "bank writes a completion"
  compq_count > 0
==>
var t : Tracker;
begin
  t := compq[0];
  for i : 0..TRACKERS-2 do
    if i + 1 < compq_count then compq[i] := compq[i + 1]; endif;
  endfor;
  compq_count := compq_count - 1;
  undefine compq[compq_count];
  BankComplete(t);
end;

-- ==================================================================
-- Dispatch
-- ==================================================================

rule "dispatch takes a result"
  result_count > 0
==>
var x : Result;
    t : Tracker;
    r : Agent;
begin
  x := results[0];
  PopResult();
  if !isundefined(x.freed) then
    assert trk[x.freed].phase = T_HELD "released tracker not held";
    trk[x.freed].phase := T_FREE;
  endif;
  switch x.kind
  case DONE:
    assert req[x.req].state = R_WAIT "response for a request not waiting";
    req[x.req].state := R_ANSWERED;
    req[x.req].response := x.response;
  case SNOOP:
    assert trk[x.tracker].phase = T_STAMPED "snoop result for an unstamped tracker";
    if x.stocked then owed := owed + 1; endif;
    Activate(x.tracker);
  case BUSY, RETRY:
    cq[cq_count].req := x.req;
    cq[cq_count].retry := x.kind = RETRY;
    if x.kind = BUSY then
      cq[cq_count].tracker := x.tracker;
      cq[cq_count].gen := x.gen;
    endif;
    cq_count := cq_count + 1;
  case COMPLETE:
    t := x.tracker;
    assert trk[t].phase = T_DONE "completion for a tracker still counting";
    assert trk[t].count = 0 "response before every ack";
    assert forall a : Agent do !trk[t].snooped[a] endforall "response before every snoop";
    r := trk[t].requester;
    assert req[r].state = R_WAIT "completion for a request not waiting";
    req[r].state := R_ANSWERED;
    if trk[t].final.state = SHARED then
      req[r].response := GRANT_S;
    else
      req[r].response := GRANT_E;
    endif;
    FreeTracker(t, x.held);
  endswitch;
end;

-- ==================================================================
-- Live population writes
-- ==================================================================

procedure PopWrite(a : Agent; p : Pop);
begin
  pop[a] := p;
  cfg_pending := true;
  for t : Tracker do
    if trk[t].phase = T_ACTIVE | trk[t].phase = T_DONE then trk[t].cfg_wait := true; endif;
  endfor;
end;

ruleset a : Agent do
  rule "GROUP_POP write takes an idle agent offline"
    POP_CHANGES & !quiet & !cfg_pending & status[a] = ONLINE & req[a].state = R_IDLE
    & forall rg : Region do forall l : Line do cache[a][rg][l] = I endforall endforall
  ==>
  begin
    status[a] := DRAINING;
    PopWrite(a, 0);
  end;

  rule "GROUP_POP write brings an agent online"
    POP_CHANGES & !quiet & !cfg_pending & status[a] = OFFLINE
  ==>
  begin
    status[a] := ONLINE;
    PopWrite(a, 1);
  end;
endruleset;

rule "CFG_ACK for the GROUP_POP write"
  cfg_pending
  & forall t : Tracker do isundefined(trk[t].cfg_wait) | !trk[t].cfg_wait endforall
==>
begin
  cfg_pending := false;
  for a : Agent do
    if status[a] = DRAINING then status[a] := OFFLINE; endif;
  endfor;
end;

-- ==================================================================
-- Properties
-- ==================================================================

function Covers(a : Agent; rg : Region; l : Line; exclusive : boolean) : boolean;
begin
  return exists w : Way do
           dir[w].state != INVALID
           & dir[w].tag = rg
           & dir[w].present[l]
           & ((dir[w].state = EXCLUSIVE & dir[w].owner = a)
              | (!exclusive & dir[w].state = SHARED & dir[w].vector[a]))
         endexists;
end;

invariant "ownership: an exclusive copy is the only copy"
  forall a : Agent do forall rg : Region do forall l : Line do
    cache[a][rg][l] = E ->
      forall b : Agent do b = a | cache[b][rg][l] = I endforall
  endforall endforall endforall;

invariant "ownership: an exclusive copy is the entry's owner"
  forall a : Agent do forall rg : Region do forall l : Line do
    cache[a][rg][l] = E -> Covers(a, rg, l, true)
  endforall endforall endforall;

invariant "coverage: every held line is in its entry"
  forall a : Agent do forall rg : Region do forall l : Line do
    cache[a][rg][l] != I -> Covers(a, rg, l, false)
  endforall endforall endforall;

invariant "coverage: an agent not online holds nothing"
  forall a : Agent do status[a] = ONLINE |
    forall rg : Region do forall l : Line do cache[a][rg][l] = I endforall endforall
  endforall;

invariant "entry: a valid entry has a present line"
  forall w : Way do dir[w].state = INVALID | !NoLines(dir[w].present) endforall;

-- ==================================================================
-- Deadlock
-- ==================================================================

-- With DRAIN_CHECK the agents may stop at any point, after which a state
-- with work left and no rule enabled is a deadlock for rumur, and the
-- costly liveness proof is skipped.
rule "agents stop sending"
  DRAIN_CHECK & !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & result_count = 0 & cq_count = 0 & compq_count = 0 & !cfg_pending
  & forall a : Agent do req[a].state = R_IDLE endforall
==>
begin
end;

liveness "every request is answered"
  DRAIN_CHECK | forall a : Agent do req[a].state = R_IDLE endforall;
