-- Sebastopol-MSHR protocol at the level of messages

const
  MSHR_COUNT: 2;
  LINE_COUNT: 2;
  SECTOR_COUNT: 2;
  PARK_COUNT: 2;
  BUFFER_COUNT: 1;
  FILL_COUNT: 3;
  STORE_SLOTS: 1;
  LOAD_SLOTS: 1;
  STORE_LIMIT: 2;
  LOAD_LIMIT: 2;
  OP_COUNT: 3;
  RESET_LIMIT: 0;

  -- design rules, each of which can be taken out to show its case
  CLOSE_AT_READ: true;
  HOLD_FOR_MATCHES: true;
  COMPARE_UPDATES: true;
  RESET_WITH_PARTNERS: true;
  HOLD_ABOVE_DEPTH: true;
  HOLD_FOR_WAITING: true;
  RECOMPARE_ON_WAIT: true;
  IDLE_AFTER_HOLD: 2;           -- 0 never, 1 after the hold, 2 and no stale request waits
  L1_KEEP: 2;                   -- 0 none, 1 for the hold, 2 and late writes pass on to L2
  STORE_IDLE: true;

type
  mshr_t: scalarset(MSHR_COUNT);
  line_t: scalarset(LINE_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  park_t: scalarset(PARK_COUNT);
  buffer_t: scalarset(BUFFER_COUNT);
  fill_t: scalarset(FILL_COUNT);
  op_t: scalarset(OP_COUNT);
  value_t: 0..STORE_LIMIT;

  SectorState: enum {idle, requested, closed, merging, merged};

  Sector: record
    state: SectorState;
    pending: boolean;
    staged: boolean;
    staged_value: value_t;
    merged_value: value_t;
  end;

  Mshr: record
    valid: boolean;
    line: line_t;
    sector: array[sector_t] of Sector;
  end;

  ParkEntry: record
    valid: boolean;
    ready: boolean;
    mshr: mshr_t;
    sector: sector_t;
    op: op_t;
    expected: value_t;
  end;

  BufferEntry: record
    valid: boolean;
    mshr: mshr_t;
    sector: sector_t;
    value: value_t;
  end;

  Fill: record
    valid: boolean;
    mshr: mshr_t;
    sector: sector_t;
    line: line_t;
    value: value_t;
  end;

  OpKind: enum {load_op, store_op};
  OpState: enum {op_free, op_presented, op_waiting, op_looked, op_parked, op_staged, op_late};

  -- value is the store's data, or for a load the newest store it must see
  Op: record
    state: OpState;
    kind: OpKind;
    line: line_t;
    sector: sector_t;
    value: value_t;
    stale: boolean;
    found: boolean;
    mshr: mshr_t;
    seen: SectorState;
    updated: boolean;
    entry: park_t;
  end;

var
  mshr: array[mshr_t] of Mshr;
  park: array[park_t] of ParkEntry;
  buffer: array[buffer_t] of BufferEntry;
  fill: array[fill_t] of Fill;
  op: array[op_t] of Op;
  store_queue: array[0..STORE_SLOTS-1] of op_t;
  store_count: 0..STORE_SLOTS;
  load_queue: array[0..LOAD_SLOTS-1] of op_t;
  load_count: 0..LOAD_SLOTS;
  late_busy: boolean;
  late_op: op_t;
  l1_valid: array[line_t] of array[sector_t] of boolean;
  l1_value: array[line_t] of array[sector_t] of value_t;
  l2_value: array[line_t] of array[sector_t] of value_t;
  cold: array[line_t] of boolean;
  reference: array[line_t] of array[sector_t] of value_t;
  stores_issued: 0..STORE_LIMIT;
  loads_issued: 0..LOAD_LIMIT;
  resets_done: 0..RESET_LIMIT;


-- helpers

procedure ClearSector(var s: Sector);
begin
  s.state := idle;
  s.pending := false;
  s.staged := false;
  undefine s.staged_value;
  undefine s.merged_value;
end;

procedure ClearMshr(var m: Mshr);
begin
  m.valid := false;
  undefine m.line;
  for s: sector_t do
    ClearSector(m.sector[s]);
  endfor;
end;

procedure ClearPark(var p: ParkEntry);
begin
  p.valid := false;
  p.ready := false;
  undefine p.mshr;
  undefine p.sector;
  undefine p.op;
  undefine p.expected;
end;

procedure ClearBuffer(var b: BufferEntry);
begin
  b.valid := false;
  undefine b.mshr;
  undefine b.sector;
  undefine b.value;
end;

procedure ClearFill(var f: Fill);
begin
  f.valid := false;
  undefine f.mshr;
  undefine f.sector;
  undefine f.line;
  undefine f.value;
end;

procedure ClearLookup(var o: Op);
begin
  o.found := false;
  undefine o.mshr;
  undefine o.seen;
  o.updated := false;
  undefine o.entry;
end;

procedure ClearOp(var o: Op);
begin
  o.state := op_free;
  undefine o.kind;
  undefine o.line;
  undefine o.sector;
  undefine o.value;
  o.stale := false;
  ClearLookup(o);
end;

function ImageValue(l: line_t; s: sector_t): value_t;
begin
  if l1_valid[l][s] then
    return l1_value[l][s];
  else
    return l2_value[l][s];
  endif;
end;

-- The LSU's lookup of a miss is at most LSU_DEPTH old when it is accepted, and
-- RETIRE_HOLD > LSU_DEPTH. So the hold can run out only when no miss looked up
-- before the line's last L1 write is still waiting to be accepted.
function HoldCanExpire(l: line_t): boolean;
begin
  if !HOLD_ABOVE_DEPTH then
    return true;
  endif;
  return !exists o: op_t do
    op[o].state = op_presented & op[o].line = l & op[o].stale
  endexists;
end;

-- only a request that may have missed before the line's last L1 write counts
function WaitingOnLine(l: line_t): boolean;
begin
  return exists o: op_t do
    op[o].state = op_waiting & op[o].line = l & op[o].stale
  endexists;
end;

function MatchedBeyondCam(m: mshr_t): boolean;
begin
  return exists o: op_t do
    op[o].state = op_looked & op[o].found & op[o].mshr = m
  endexists;
end;

function ParkedOn(m: mshr_t; s: sector_t): boolean;
begin
  return exists p: park_t do
    park[p].valid & park[p].mshr = m & park[p].sector = s
  endexists;
end;

function StoreLate(o: op_t): boolean;
begin
  return op[o].seen = merged |
         (CLOSE_AT_READ & (op[o].seen = closed | op[o].seen = merging));
end;

function LateOn(l: line_t; s: sector_t): boolean;
begin
  if late_busy then
    if op[late_op].line = l & op[late_op].sector = s then
      return true;
    endif;
  endif;
  return exists o: op_t do
    op[o].state = op_looked & op[o].kind = store_op & op[o].line = l & op[o].sector = s &
    op[o].found & StoreLate(o)
  endexists;
end;

function LateOnLine(l: line_t): boolean;
begin
  return exists s: sector_t do LateOn(l, s) endexists;
end;

-- an earlier store to the same bytes that the LSU must wait for
function OrderBlocked(l: line_t; s: sector_t): boolean;
begin
  return exists o: op_t do
    op[o].state != op_free & op[o].kind = store_op & op[o].line = l & op[o].sector = s &
    (op[o].state = op_presented |
     (STORE_IDLE & (op[o].state = op_waiting | op[o].state = op_looked | op[o].state = op_late)))
  endexists;
end;

-- an L1 write restarts the line's hold, so earlier misses become stale
procedure MarkStale(l: line_t);
begin
  cold[l] := false;
  for o: op_t do
    if op[o].state = op_presented | op[o].state = op_waiting then
      if op[o].line = l then
        op[o].stale := true;
      endif;
    endif;
  endfor;
end;

-- tag lookup in the L1 array, where a hit completes at once and a miss is presented
procedure TagLookup(o: op_t);
var l: line_t; s: sector_t;
begin
  l := op[o].line;
  s := op[o].sector;
  if l1_valid[l][s] then
    if op[o].kind = store_op then
      assert l1_value[l][s] <= op[o].value "store hit older than the L1 data";
      l1_value[l][s] := op[o].value;
    else
      assert l1_value[l][s] >= op[o].value "load hit returned data older than a preceding store";
    endif;
    ClearOp(op[o]);
  else
    op[o].state := op_presented;
    op[o].stale := false;
    ClearLookup(op[o]);
  endif;
end;

procedure CamLookup(o: op_t);
begin
  ClearLookup(op[o]);
  for m: mshr_t do
    if mshr[m].valid then
      if mshr[m].line = op[o].line then
        op[o].found := true;
        op[o].mshr := m;
        op[o].seen := mshr[m].sector[op[o].sector].state;
      endif;
    endif;
  endfor;
end;

procedure PopStore();
begin
  for i: 0..STORE_SLOTS-1 do
    if i + 1 < store_count then
      store_queue[i] := store_queue[i + 1];
    endif;
  endfor;
  undefine store_queue[store_count - 1];
  store_count := store_count - 1;
end;

procedure PopLoad();
begin
  for i: 0..LOAD_SLOTS-1 do
    if i + 1 < load_count then
      load_queue[i] := load_queue[i + 1];
    endif;
  endfor;
  undefine load_queue[load_count - 1];
  load_count := load_count - 1;
end;

procedure Request(m: mshr_t; s: sector_t);
begin
  ClearSector(mshr[m].sector[s]);
  mshr[m].sector[s].state := requested;
  mshr[m].sector[s].pending := true;
end;

procedure Stage(o: op_t; m: mshr_t);
var s: sector_t;
begin
  s := op[o].sector;
  assert mshr[m].valid & mshr[m].line = op[o].line "store staged into an MSHR of another line";
  if mshr[m].sector[s].state = idle then
    Request(m, s);
  endif;
  assert mshr[m].sector[s].state = requested | mshr[m].sector[s].state = closed
    "store staged after its sector was merged (store lost)";
  mshr[m].sector[s].staged := true;
  mshr[m].sector[s].staged_value := op[o].value;
  op[o].state := op_staged;
  op[o].found := true;
  op[o].mshr := m;
  undefine op[o].seen;
end;

procedure Park(o: op_t; m: mshr_t; p: park_t);
var s: sector_t;
begin
  s := op[o].sector;
  assert mshr[m].valid & mshr[m].line = op[o].line "load parked on an MSHR of another line";
  if mshr[m].sector[s].state = idle then
    Request(m, s);
  endif;
  assert mshr[m].sector[s].state != merged "load parked after its sector's wakeup (load lost)";
  park[p].valid := true;
  park[p].ready := false;
  park[p].mshr := m;
  park[p].sector := s;
  park[p].op := o;
  undefine park[p].expected;
  op[o].state := op_parked;
  op[o].found := true;
  op[o].mshr := m;
  undefine op[o].seen;
  op[o].updated := false;
  op[o].entry := p;
end;

procedure Allocate(m: mshr_t; l: line_t);
begin
  assert !mshr[m].valid "allocation of a busy MSHR";
  ClearMshr(mshr[m]);
  mshr[m].valid := true;
  mshr[m].line := l;
end;

-- A miss waiting in S2 or L2 compares every cycle, so it joins a new
-- allocation of its line in the cycle that allocation is made.
procedure JoinAllocation(m: mshr_t);
begin
  if RECOMPARE_ON_WAIT then
    for o: op_t do
      if op[o].state = op_looked & !op[o].found then
        if op[o].line = mshr[m].line then
          op[o].found := true;
          op[o].mshr := m;
          op[o].seen := mshr[m].sector[op[o].sector].state;
        endif;
      endif;
    endfor;
  endif;
end;

procedure Reissue(o: op_t);
begin
  TagLookup(o);
end;


startstate "reset"
begin
  for m: mshr_t do ClearMshr(mshr[m]); endfor;
  for p: park_t do ClearPark(park[p]); endfor;
  for b: buffer_t do ClearBuffer(buffer[b]); endfor;
  for f: fill_t do ClearFill(fill[f]); endfor;
  for o: op_t do ClearOp(op[o]); endfor;
  for i: 0..STORE_SLOTS-1 do undefine store_queue[i]; endfor;
  for i: 0..LOAD_SLOTS-1 do undefine load_queue[i]; endfor;
  store_count := 0;
  load_count := 0;
  late_busy := false;
  undefine late_op;
  for l: line_t do
    for s: sector_t do
      l1_valid[l][s] := false;
      undefine l1_value[l][s];
      l2_value[l][s] := 0;
      reference[l][s] := 0;
    endfor;
    cold[l] := true;
  endfor;
  stores_issued := 0;
  loads_issued := 0;
  resets_done := 0;
end;


-- LSU

function FreeOp(): op_t;
var found: op_t;
begin
  for o: op_t do
    if op[o].state = op_free then
      found := o;
    endif;
  endfor;
  return found;
end;

function AnyFreeOp(): boolean;
begin
  return exists o: op_t do op[o].state = op_free endexists;
end;

ruleset l: line_t; s: sector_t do
  rule "LSU issues a store"
    AnyFreeOp() & stores_issued < STORE_LIMIT & !OrderBlocked(l, s)
  ==>
  var o: op_t;
  begin
    o := FreeOp();
    stores_issued := stores_issued + 1;
    op[o].kind := store_op;
    op[o].line := l;
    op[o].sector := s;
    op[o].value := stores_issued;
    reference[l][s] := stores_issued;
    TagLookup(o);
  end;

  rule "LSU issues a load"
    AnyFreeOp() & loads_issued < LOAD_LIMIT & !OrderBlocked(l, s)
  ==>
  var o: op_t;
  begin
    o := FreeOp();
    loads_issued := loads_issued + 1;
    op[o].kind := load_op;
    op[o].line := l;
    op[o].sector := s;
    op[o].value := reference[l][s];
    TagLookup(o);
  end;
end;

ruleset o: op_t do
  rule "LSU looks a held miss up again"
    op[o].state = op_presented & op[o].stale
  ==>
  begin
    TagLookup(o);
  end;

  rule "store accepted"
    op[o].state = op_presented & op[o].kind = store_op & store_count < STORE_SLOTS
  ==>
  begin
    op[o].state := op_waiting;
    store_queue[store_count] := o;
    store_count := store_count + 1;
  end;

  rule "load accepted"
    op[o].state = op_presented & op[o].kind = load_op & load_count < LOAD_SLOTS
  ==>
  begin
    op[o].state := op_waiting;
    load_queue[load_count] := o;
    load_count := load_count + 1;
  end;
end;


-- store path

rule "S1 compare"
  store_count > 0 & op[store_queue[0]].state = op_waiting
==>
begin
  CamLookup(store_queue[0]);
  op[store_queue[0]].state := op_looked;
end;

rule "S2 stages the store"
  store_count > 0 & op[store_queue[0]].state = op_looked & op[store_queue[0]].found &
  !StoreLate(store_queue[0])
==>
begin
  Stage(store_queue[0], op[store_queue[0]].mshr);
  PopStore();
end;

rule "S2 sends the store late"
  store_count > 0 & op[store_queue[0]].state = op_looked & op[store_queue[0]].found &
  StoreLate(store_queue[0]) & !late_busy
==>
begin
  late_busy := true;
  late_op := store_queue[0];
  op[late_op].state := op_late;
  PopStore();
end;

ruleset m: mshr_t do
  rule "S2 allocates"
    store_count > 0 & op[store_queue[0]].state = op_looked & !op[store_queue[0]].found &
    !mshr[m].valid
  ==>
  var o: op_t;
  begin
    o := store_queue[0];
    Allocate(m, op[o].line);
    Stage(o, m);
    PopStore();
    JoinAllocation(m);
  end;
end;

rule "late store written to L1"
  late_busy &
  !exists k: mshr_t do
    mshr[k].valid & mshr[k].line = op[late_op].line &
    (mshr[k].sector[op[late_op].sector].state = closed |
     mshr[k].sector[op[late_op].sector].state = merging)
  endexists
==>
var l: line_t; s: sector_t;
begin
  l := op[late_op].line;
  s := op[late_op].sector;
  if l1_valid[l][s] then
    assert l1_value[l][s] <= op[late_op].value "late store older than the L1 data";
    l1_value[l][s] := op[late_op].value;
  else
    assert L1_KEEP >= 2 "late store written to a sector that L1 no longer holds (store lost)";
    assert l2_value[l][s] <= op[late_op].value "late store older than the L2 data";
    l2_value[l][s] := op[late_op].value;
  endif;
  MarkStale(l);
  ClearOp(op[late_op]);
  late_busy := false;
  undefine late_op;
end;


-- load path

rule "L1 compare"
  load_count > 0 & op[load_queue[0]].state = op_waiting
==>
begin
  CamLookup(load_queue[0]);
  op[load_queue[0]].state := op_looked;
end;

function LoadReplays(o: op_t): boolean;
begin
  if COMPARE_UPDATES then
    return op[o].updated | op[o].seen = merged;
  else
    return op[o].seen = merged;
  endif;
end;

rule "L2 replays the load"
  load_count > 0 & op[load_queue[0]].state = op_looked & op[load_queue[0]].found &
  LoadReplays(load_queue[0])
==>
var o: op_t;
begin
  o := load_queue[0];
  PopLoad();
  Reissue(o);
end;

ruleset p: park_t do
  rule "L2 parks the load"
    load_count > 0 & op[load_queue[0]].state = op_looked & op[load_queue[0]].found &
    !LoadReplays(load_queue[0]) & !park[p].valid
  ==>
  var o: op_t;
  begin
    o := load_queue[0];
    PopLoad();
    Park(o, op[o].mshr, p);
  end;
end;

ruleset m: mshr_t; p: park_t do
  rule "L2 allocates"
    load_count > 0 & op[load_queue[0]].state = op_looked & !op[load_queue[0]].found &
    !mshr[m].valid & !park[p].valid
  ==>
  var o: op_t;
  begin
    o := load_queue[0];
    Allocate(m, op[o].line);
    PopLoad();
    Park(o, m, p);
    JoinAllocation(m);
  end;
end;


-- L2 and the fill pipeline

function FreeFill(): fill_t;
var found: fill_t;
begin
  for f: fill_t do
    if !fill[f].valid then
      found := f;
    endif;
  endfor;
  return found;
end;

ruleset m: mshr_t; s: sector_t do
  rule "L2 answers a request"
    mshr[m].valid & mshr[m].sector[s].pending &
    exists f: fill_t do !fill[f].valid endexists
  ==>
  var f: fill_t;
  begin
    f := FreeFill();
    mshr[m].sector[s].pending := false;
    fill[f].valid := true;
    fill[f].mshr := m;
    fill[f].sector := s;
    fill[f].line := mshr[m].line;
    fill[f].value := l2_value[mshr[m].line][s];
  end;
end;

-- A store that saw its sector open reaches S2 no later than the fill's F2, so
-- the fill does not read staging while such a store is between S1 and S2.
ruleset f: fill_t do
  rule "F1 staging read"
    fill[f].valid &
    !exists o: op_t do
      op[o].state = op_looked & op[o].kind = store_op & op[o].found &
      op[o].mshr = fill[f].mshr & op[o].sector = fill[f].sector &
      (op[o].seen = idle | op[o].seen = requested)
    endexists
  ==>
  var m: mshr_t; s: sector_t;
  begin
    m := fill[f].mshr;
    s := fill[f].sector;
    if mshr[m].valid & mshr[m].sector[s].state = requested then
      assert mshr[m].line = fill[f].line "fill merged into another line";
      mshr[m].sector[s].state := closed;
      mshr[m].sector[s].merged_value := fill[f].value;
    else
      assert !RESET_WITH_PARTNERS "fill for a sector that is not requested";
    endif;
    ClearFill(fill[f]);
  end;
end;

ruleset m: mshr_t; s: sector_t do
  rule "F2 byte merge"
    mshr[m].valid & mshr[m].sector[s].state = closed
  ==>
  begin
    if mshr[m].sector[s].staged then
      mshr[m].sector[s].merged_value := mshr[m].sector[s].staged_value;
    endif;
    mshr[m].sector[s].state := merging;
  end;

  rule "F3 sector update and wakeup, F4 L1 write"
    mshr[m].valid & mshr[m].sector[s].state = merging
  ==>
  var l: line_t; v: value_t; woken: boolean; placed: boolean;
  begin
    l := mshr[m].line;
    v := mshr[m].sector[s].merged_value;
    mshr[m].sector[s].state := merged;

    for o: op_t do
      if op[o].state = op_looked & op[o].kind = load_op & op[o].found then
        if op[o].mshr = m & op[o].sector = s then
          op[o].updated := true;
        endif;
      endif;
    endfor;

    woken := false;
    for p: park_t do
      if park[p].valid & !park[p].ready then
        if park[p].mshr = m & park[p].sector = s then
          park[p].ready := true;
          park[p].expected := v;
          woken := true;
        endif;
      endif;
    endfor;
    placed := false;
    if woken then
      for b: buffer_t do
        if !buffer[b].valid & !placed then
          buffer[b].valid := true;
          buffer[b].mshr := m;
          buffer[b].sector := s;
          buffer[b].value := v;
          placed := true;
        endif;
      endfor;
    endif;

    assert !l1_valid[l][s] "fill written over a sector that L1 already holds";
    l1_valid[l][s] := true;
    l1_value[l][s] := v;
    MarkStale(l);

    for o: op_t do
      if op[o].state = op_staged then
        if op[o].mshr = m & op[o].sector = s then
          ClearOp(op[o]);
        endif;
      endif;
    endfor;
  end;
end;


-- wakeup answers

ruleset p: park_t do
  rule "picker answers a parked load"
    park[p].valid & park[p].ready
  ==>
  var o: op_t; m: mshr_t; s: sector_t; answered: boolean;
  begin
    o := park[p].op;
    m := park[p].mshr;
    s := park[p].sector;
    assert op[o].state = op_parked & op[o].entry = p "answer for a load that is not parked there";
    answered := false;
    for b: buffer_t do
      if buffer[b].valid then
        if buffer[b].mshr = m & buffer[b].sector = s then
          assert buffer[b].value = park[p].expected "parked load got data other than its fill's merge";
          assert buffer[b].value >= op[o].value "parked load returned data older than a preceding store";
          answered := true;
        endif;
      endif;
    endfor;
    ClearPark(park[p]);
    if answered then
      ClearOp(op[o]);
    else
      Reissue(o);
    endif;
    for b: buffer_t do
      if buffer[b].valid then
        if !ParkedOn(buffer[b].mshr, buffer[b].sector) then
          ClearBuffer(buffer[b]);
        endif;
      endif;
    endfor;
  end;
end;


-- retire and the timed sector return

ruleset m: mshr_t do
  rule "MSHR retires"
    mshr[m].valid &
    (forall s: sector_t do
       mshr[m].sector[s].state = idle | mshr[m].sector[s].state = merged
     endforall) &
    !exists p: park_t do park[p].valid & park[p].mshr = m endexists &
    (!HOLD_FOR_MATCHES | !MatchedBeyondCam(m)) &
    (!HOLD_FOR_WAITING | !WaitingOnLine(mshr[m].line)) &
    (L1_KEEP < 2 | !LateOnLine(mshr[m].line)) &
    cold[mshr[m].line]
  ==>
  begin
    ClearMshr(mshr[m]);
  end;
end;

ruleset m: mshr_t; s: sector_t do
  rule "merged sector returns to idle"
    IDLE_AFTER_HOLD > 0 &
    mshr[m].valid & mshr[m].sector[s].state = merged &
    !ParkedOn(m, s) &
    cold[mshr[m].line] &
    (IDLE_AFTER_HOLD < 2 | !WaitingOnLine(mshr[m].line)) &
    (L1_KEEP < 2 | !LateOn(mshr[m].line, s))
  ==>
  begin
    ClearSector(mshr[m].sector[s]);
  end;
end;


-- RETIRE_HOLD cycles since the line's last L1 write

ruleset l: line_t do
  rule "hold runs out"
    !cold[l] & HoldCanExpire(l)
  ==>
  begin
    cold[l] := true;
  end;
end;


-- L1 replacement

ruleset l: line_t do
  rule "L1 evicts a line"
    (exists s: sector_t do l1_valid[l][s] endexists) &
    (L1_KEEP = 0 | cold[l])
  ==>
  begin
    for s: sector_t do
      if l1_valid[l][s] then
        l2_value[l][s] := l1_value[l][s];
        l1_valid[l][s] := false;
        undefine l1_value[l][s];
      endif;
    endfor;
  end;
end;


-- core reset

rule "core reset"
  resets_done < RESET_LIMIT
==>
begin
  resets_done := resets_done + 1;
  for m: mshr_t do ClearMshr(mshr[m]); endfor;
  for p: park_t do ClearPark(park[p]); endfor;
  for b: buffer_t do ClearBuffer(buffer[b]); endfor;
  for o: op_t do ClearOp(op[o]); endfor;
  for i: 0..STORE_SLOTS-1 do undefine store_queue[i]; endfor;
  for i: 0..LOAD_SLOTS-1 do undefine load_queue[i]; endfor;
  store_count := 0;
  load_count := 0;
  late_busy := false;
  undefine late_op;
  if RESET_WITH_PARTNERS then
    for f: fill_t do ClearFill(fill[f]); endfor;
  endif;
  for l: line_t do
    for s: sector_t do
      reference[l][s] := ImageValue(l, s);
    endfor;
  endfor;
end;


-- properties

invariant "one MSHR per line"
  forall m: mshr_t do forall k: mshr_t do
    (m != k & mshr[m].valid & mshr[k].valid) -> mshr[m].line != mshr[k].line
  endforall endforall;

invariant "memory image holds every finished store"
  forall l: line_t do forall s: sector_t do
    (!exists o: op_t do
       op[o].state != op_free & op[o].kind = store_op & op[o].line = l & op[o].sector = s
     endexists)
    -> ImageValue(l, s) = reference[l][s]
  endforall endforall;

-- A path whose head waits to allocate holds everything behind it. When every
-- MSHR is kept by a stale request in such a path, nothing can retire again.
function PathBlocked(store_path: boolean): boolean;
begin
  if store_path then
    return store_count > 0 & op[store_queue[0]].state = op_looked & !op[store_queue[0]].found;
  else
    return load_count > 0 & op[load_queue[0]].state = op_looked & !op[load_queue[0]].found;
  endif;
end;

function KeptByBlockedPath(m: mshr_t): boolean;
begin
  return exists i: 0..STORE_SLOTS-1 do
           i < store_count & PathBlocked(true) &
           op[store_queue[i]].state = op_waiting & op[store_queue[i]].stale &
           op[store_queue[i]].line = mshr[m].line
         endexists |
         exists i: 0..LOAD_SLOTS-1 do
           i < load_count & PathBlocked(false) &
           op[load_queue[i]].state = op_waiting & op[load_queue[i]].stale &
           op[load_queue[i]].line = mshr[m].line
         endexists;
end;

invariant "a waiting allocation can be served"
  (PathBlocked(true) | PathBlocked(false)) ->
  exists m: mshr_t do !mshr[m].valid | !KeptByBlockedPath(m) endexists;

liveness "every request completes"
  forall o: op_t do op[o].state = op_free endforall;
