-- Sebastopol-MSHR store, load, fill and wakeup pipelines, one clock cycle per step

const
  MSHR_COUNT: 2;
  LINE_COUNT: 2;
  SECTOR_COUNT: 2;
  PARK_COUNT: 2;
  BUFFER_COUNT: 1;
  REQUEST_COUNT: 4;
  STORE_LIMIT: 2;
  LOAD_LIMIT: 2;
  OP_COUNT: 3;
  SKID_DEPTH: 2;

  RETIRE_HOLD: 3;
  LSU_DEPTH: 2;
  LATE_WAIT: 1;
  PARK_AGE: 1;
  LATE_BOUND: LATE_WAIT + 5;
  PARK_BOUND: PARK_AGE;

  -- design rules, each of which can be taken out to show its case
  CLOSE_AT_READ: true;
  HOLD_FOR_MATCHES: true;
  COMPARE_UPDATES: true;
  HOLD_FOR_WAITING: 2;          -- 0 none, 1 every waiting request, 2 stale ones
  RECOMPARE_ON_WAIT: true;
  IDLE_AFTER_HOLD: 2;           -- 0 never, 1 after the hold, 2 and no stale request waits
  L1_KEEP: 2;                   -- 0 none, 1 for the hold, 2 and late writes pass on to L2
  STORE_IDLE: true;
  LATE_AT_S2: false;            -- S2 also sends a store late when the sector closed after S1

  -- rules found while writing this model
  JOIN_TAKES_STATE: true;
  STALE_AT_CAM: true;
  HOLD_FROM_LOAD: true;

type
  mshr_t: scalarset(MSHR_COUNT);
  line_t: scalarset(LINE_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  park_t: scalarset(PARK_COUNT);
  buffer_t: scalarset(BUFFER_COUNT);
  request_t: scalarset(REQUEST_COUNT);
  op_t: scalarset(OP_COUNT);
  value_t: 0..STORE_LIMIT;
  store_t: 1..STORE_LIMIT;
  skid_t: 0..SKID_DEPTH-1;
  hold_t: 0..RETIRE_HOLD;

  -- which stores a staging row or a merge carries (ghost)
  StoreSet: array[store_t] of boolean;

  SectorState: enum {idle, requested, closed, merged};
  StoreAction: enum {stage, late, allocate};

  Sector: record
    state: SectorState;
    pending: boolean;
    staged: boolean;
    row: value_t;
    row_stores: StoreSet;
    merge_done: boolean;
  end;

  Mshr: record
    valid: boolean;
    line: line_t;
    sector: array[sector_t] of Sector;
  end;

  StoreSlot: record
    valid: boolean;
    line: line_t;
    sector: sector_t;
    value: store_t;
    found: boolean;
    mshr: mshr_t;
    action: StoreAction;
    stale: boolean;
    waited: 0..LATE_BOUND;
  end;

  LoadSlot: record
    valid: boolean;
    op: op_t;
    found: boolean;
    mshr: mshr_t;
    seen: SectorState;
    updated: boolean;
    stale: boolean;
    waited: 0..PARK_BOUND;
  end;

  FillSlot: record
    valid: boolean;
    mshr: mshr_t;
    sector: sector_t;
    line: line_t;
    data: value_t;
    staged: boolean;
    staged_data: value_t;
    forward: boolean;
    forward_data: value_t;
    stores: StoreSet;
  end;

  WriteSlot: record
    valid: boolean;
    fill: boolean;
    line: line_t;
    sector: sector_t;
    data: value_t;
    stores: StoreSet;
  end;

  ParkEntry: record
    valid: boolean;
    ready: boolean;
    mshr: mshr_t;
    sector: sector_t;
    row_op: op_t;
    expected: value_t;
  end;

  WakeSlot: record
    valid: boolean;
    entry: park_t;
    op: op_t;
    mshr: mshr_t;
    sector: sector_t;
    expected: value_t;
  end;

  AnswerSlot: record
    valid: boolean;
    replay: boolean;
    op: op_t;
    data: value_t;
    expected: value_t;
  end;

  BufferEntry: record
    valid: boolean;
    mshr: mshr_t;
    sector: sector_t;
    data: value_t;
  end;

  Request: record
    valid: boolean;
    mshr: mshr_t;
    sector: sector_t;
    line: line_t;
  end;

  OpKind: enum {load_op, store_op};
  OpState: enum {op_free, op_presented, op_inside};

  -- value is the store's data, or for a load the newest store it must see
  Op: record
    state: OpState;
    kind: OpKind;
    line: line_t;
    sector: sector_t;
    value: value_t;
    age: 0..LSU_DEPTH;
  end;

  Chip: record
    -- LSU and its choices for this cycle
    op: array[op_t] of Op;
    issued: boolean;
    stores_issued: 0..STORE_LIMIT;
    loads_issued: 0..LOAD_LIMIT;
    landed: StoreSet;

    -- store path
    st_ready: boolean;
    st_idle: boolean;
    st_skid: array[skid_t] of StoreSlot;
    st_count: 0..SKID_DEPTH;
    s1: StoreSlot;
    s2: StoreSlot;
    late: StoreSlot;

    -- load path
    ld_ready: boolean;
    ld_skid: array[skid_t] of op_t;
    ld_stale: array[skid_t] of boolean;
    ld_count: 0..SKID_DEPTH;
    l1: LoadSlot;
    l2: LoadSlot;

    -- miss file
    mshr: array[mshr_t] of Mshr;
    since_write: array[line_t] of hold_t;

    -- L2 side
    request: array[request_t] of Request;
    offer: FillSlot;
    fill_ready: boolean;

    -- fill pipeline
    f0: FillSlot;
    f1: FillSlot;
    f2: FillSlot;
    f3: FillSlot;
    l1_wr: WriteSlot;

    -- parked loads and answers
    park: array[park_t] of ParkEntry;
    pick_chosen: boolean;
    pick: park_t;
    grant: WakeSlot;
    wake: WakeSlot;
    buffer: array[buffer_t] of BufferEntry;
    wb: AnswerSlot;

    -- L1 array and memory image
    evicted: boolean;
    l1_valid: array[line_t] of array[sector_t] of boolean;
    l1_value: array[line_t] of array[sector_t] of value_t;
    l2_value: array[line_t] of array[sector_t] of value_t;
    reference: array[line_t] of array[sector_t] of value_t;
  end;

var
  q: Chip;


-- clearing

procedure NoStores(var s: StoreSet);
begin
  for k: store_t do s[k] := false; endfor;
end;

procedure ClearSector(var s: Sector);
begin
  s.state := idle;
  s.pending := false;
  s.staged := false;
  undefine s.row;
  NoStores(s.row_stores);
  s.merge_done := false;
end;

procedure ClearMshr(var m: Mshr);
begin
  m.valid := false;
  undefine m.line;
  for s: sector_t do ClearSector(m.sector[s]); endfor;
end;

procedure ClearStore(var s: StoreSlot);
begin
  s.valid := false;
  undefine s.line;
  undefine s.sector;
  undefine s.value;
  s.found := false;
  undefine s.mshr;
  undefine s.action;
  s.stale := false;
  s.waited := 0;
end;

procedure ClearLoad(var l: LoadSlot);
begin
  l.valid := false;
  undefine l.op;
  l.found := false;
  undefine l.mshr;
  undefine l.seen;
  l.updated := false;
  l.stale := false;
  l.waited := 0;
end;

procedure ClearFill(var f: FillSlot);
begin
  f.valid := false;
  undefine f.mshr;
  undefine f.sector;
  undefine f.line;
  undefine f.data;
  f.staged := false;
  undefine f.staged_data;
  f.forward := false;
  undefine f.forward_data;
  NoStores(f.stores);
end;

procedure ClearWrite(var w: WriteSlot);
begin
  w.valid := false;
  undefine w.fill;
  undefine w.line;
  undefine w.sector;
  undefine w.data;
  NoStores(w.stores);
end;

procedure ClearPark(var p: ParkEntry);
begin
  p.valid := false;
  p.ready := false;
  undefine p.mshr;
  undefine p.sector;
  undefine p.row_op;
  undefine p.expected;
end;

procedure ClearWake(var w: WakeSlot);
begin
  w.valid := false;
  undefine w.entry;
  undefine w.op;
  undefine w.mshr;
  undefine w.sector;
  undefine w.expected;
end;

procedure ClearAnswer(var a: AnswerSlot);
begin
  a.valid := false;
  undefine a.replay;
  undefine a.op;
  undefine a.data;
  undefine a.expected;
end;

procedure ClearBuffer(var b: BufferEntry);
begin
  b.valid := false;
  undefine b.mshr;
  undefine b.sector;
  undefine b.data;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.mshr;
  undefine r.sector;
  undefine r.line;
end;

procedure ClearOp(var o: Op);
begin
  o.state := op_free;
  undefine o.kind;
  undefine o.line;
  undefine o.sector;
  undefine o.value;
  o.age := 0;
end;


-- LSU

-- tag lookup, a hit is done at once and a miss waits for ready
procedure TagLookup(var c: Chip; o: op_t);
var l: line_t; s: sector_t;
begin
  l := c.op[o].line;
  s := c.op[o].sector;
  if c.l1_valid[l][s] then
    if c.op[o].kind = store_op then
      assert c.l1_value[l][s] <= c.op[o].value "store hit older than the L1 data";
      c.l1_value[l][s] := c.op[o].value;
      c.landed[c.op[o].value] := true;
    else
      assert c.l1_value[l][s] >= c.op[o].value "load hit returned data older than a preceding store";
    endif;
    ClearOp(c.op[o]);
  else
    c.op[o].state := op_presented;
    c.op[o].age := 0;
  endif;
end;

function OrderBlocked(var c: Chip; l: line_t; s: sector_t): boolean;
begin
  return exists o: op_t do
    c.op[o].state != op_free & c.op[o].kind = store_op &
    c.op[o].line = l & c.op[o].sector = s
  endexists;
end;

function Presented(var c: Chip; k: OpKind): boolean;
begin
  return exists o: op_t do
    c.op[o].state = op_presented & c.op[o].kind = k
  endexists;
end;

function FreeOp(var c: Chip): op_t;
var found: op_t;
begin
  for o: op_t do
    if c.op[o].state = op_free then
      found := o;
    endif;
  endfor;
  return found;
end;

function AnyFreeOp(var c: Chip): boolean;
begin
  return exists o: op_t do c.op[o].state = op_free endexists;
end;


-- miss file lookups

function LineMshrFound(var c: Chip; l: line_t): boolean;
begin
  return exists m: mshr_t do c.mshr[m].valid & c.mshr[m].line = l endexists;
end;

function LineMshr(var c: Chip; l: line_t): mshr_t;
var found: mshr_t;
begin
  for m: mshr_t do
    if c.mshr[m].valid then
      if c.mshr[m].line = l then
        found := m;
      endif;
    endif;
  endfor;
  return found;
end;

function AnyFreeMshr(var c: Chip): boolean;
begin
  return exists m: mshr_t do !c.mshr[m].valid endexists;
end;

function FreeMshr(var c: Chip): mshr_t;
var found: mshr_t;
begin
  for m: mshr_t do
    if !c.mshr[m].valid then
      found := m;
    endif;
  endfor;
  return found;
end;

function StoreLateFor(state: SectorState): boolean;
begin
  if CLOSE_AT_READ then
    return state = closed | state = merged;
  else
    return state = merged;
  endif;
end;


-- since_write restarts when the l1_wr register is loaded, a cycle before the
-- array write. A request accepted no more than LSU_DEPTH cycles after that, or
-- waiting when it happens, may have missed before the write.
function Recent(var c: Chip; l: line_t): boolean;
begin
  if HOLD_FROM_LOAD then
    return c.since_write[l] <= LSU_DEPTH;
  else
    return (c.l1_wr.valid & c.l1_wr.line = l) | c.since_write[l] < LSU_DEPTH;
  endif;
end;

-- Requests at or before the CAM stage, whose compare is still to come. With
-- HOLD_FOR_WAITING = 2 only those that may have missed before the line's
-- last L1 write count.
function Waiting(var c: Chip; l: line_t): boolean;
var any: boolean;
begin
  if HOLD_FOR_WAITING = 0 then
    return false;
  endif;
  any := HOLD_FOR_WAITING = 1;
  return exists i: skid_t do
           i < c.st_count & c.st_skid[i].line = l & (any | c.st_skid[i].stale)
         endexists |
         exists i: skid_t do
           i < c.ld_count & c.op[c.ld_skid[i]].line = l & (any | c.ld_stale[i])
         endexists |
         (c.s1.valid & c.s1.line = l & (any | (STALE_AT_CAM & c.s1.stale))) |
         (c.l1.valid & c.op[c.l1.op].line = l & (any | (STALE_AT_CAM & c.l1.stale)));
end;

function Arriving(var c: Chip; l: line_t; store_in: boolean; store_op_id: op_t;
                  load_in: boolean; load_op_id: op_t): boolean;
begin
  if HOLD_FOR_WAITING = 0 then
    return false;
  endif;
  return (store_in & c.op[store_op_id].line = l & (HOLD_FOR_WAITING = 1 | Recent(c, l))) |
         (load_in & c.op[load_op_id].line = l & (HOLD_FOR_WAITING = 1 | Recent(c, l)));
end;


-- L2 decisions

-- A load waiting in L2 without an MSHR compares again every cycle and, when
-- its line has one now, takes that sector's state as an L1 compare would.
function JoinsInL2(var c: Chip): boolean;
begin
  return c.l2.valid & !c.l2.found & RECOMPARE_ON_WAIT &
         LineMshrFound(c, c.op[c.l2.op].line);
end;

function ReplayWanted(var c: Chip): boolean;
var m: mshr_t;
begin
  if JoinsInL2(c) then
    m := LineMshr(c, c.op[c.l2.op].line);
    return JOIN_TAKES_STATE & c.mshr[m].sector[c.op[c.l2.op].sector].state = merged;
  endif;
  if !c.l2.valid | !c.l2.found then
    return false;
  endif;
  if COMPARE_UPDATES then
    return c.l2.updated | c.l2.seen = merged;
  else
    return c.l2.seen = merged;
  endif;
end;

-- parked-load SRAM port

-- the load in L2 could park this cycle if it had the port
function ParkWanted(var c: Chip): boolean;
begin
  return c.l2.valid & !ReplayWanted(c) &
         exists p: park_t do !c.park[p].valid endexists;
end;

function ParkWins(var c: Chip): boolean;
begin
  return ParkWanted(c) & (!c.grant.valid | c.l2.waited >= PARK_AGE);
end;

function GrantFreesThisCycle(var c: Chip): boolean;
begin
  return !c.grant.valid | !ParkWins(c);
end;

function PickPossible(var c: Chip): boolean;
begin
  return GrantFreesThisCycle(c) &
         exists p: park_t do c.park[p].valid & c.park[p].ready endexists;
end;


startstate "reset"
begin
  for o: op_t do ClearOp(q.op[o]); endfor;
  q.issued := false;
  q.stores_issued := 0;
  q.loads_issued := 0;
  NoStores(q.landed);

  q.st_ready := true;
  q.st_idle := true;
  for i: skid_t do ClearStore(q.st_skid[i]); endfor;
  q.st_count := 0;
  ClearStore(q.s1);
  ClearStore(q.s2);
  ClearStore(q.late);

  q.ld_ready := true;
  for i: skid_t do undefine q.ld_skid[i]; q.ld_stale[i] := false; endfor;
  q.ld_count := 0;
  ClearLoad(q.l1);
  ClearLoad(q.l2);

  for m: mshr_t do ClearMshr(q.mshr[m]); endfor;
  for l: line_t do q.since_write[l] := RETIRE_HOLD; endfor;

  for r: request_t do ClearRequest(q.request[r]); endfor;
  ClearFill(q.offer);
  q.fill_ready := true;
  ClearFill(q.f0);
  ClearFill(q.f1);
  ClearFill(q.f2);
  ClearFill(q.f3);
  ClearWrite(q.l1_wr);

  for p: park_t do ClearPark(q.park[p]); endfor;
  q.pick_chosen := false;
  undefine q.pick;
  ClearWake(q.grant);
  ClearWake(q.wake);
  for b: buffer_t do ClearBuffer(q.buffer[b]); endfor;
  ClearAnswer(q.wb);

  q.evicted := false;
  for l: line_t do
    for s: sector_t do
      q.l1_valid[l][s] := false;
      undefine q.l1_value[l][s];
      q.l2_value[l][s] := 0;
      q.reference[l][s] := 0;
    endfor;
  endfor;
end;


-- inputs for the coming clock edge

ruleset l: line_t; s: sector_t do
  rule "LSU issues a store"
    !q.issued & AnyFreeOp(q) & q.stores_issued < STORE_LIMIT &
    !Presented(q, store_op) & !OrderBlocked(q, l, s)
  ==>
  var o: op_t;
  begin
    o := FreeOp(q);
    q.issued := true;
    q.stores_issued := q.stores_issued + 1;
    q.op[o].kind := store_op;
    q.op[o].line := l;
    q.op[o].sector := s;
    q.op[o].value := q.stores_issued;
    q.reference[l][s] := q.stores_issued;
    TagLookup(q, o);
  end;

  rule "LSU issues a load"
    !q.issued & AnyFreeOp(q) & q.loads_issued < LOAD_LIMIT &
    !Presented(q, load_op) & !OrderBlocked(q, l, s)
  ==>
  var o: op_t;
  begin
    o := FreeOp(q);
    q.issued := true;
    q.loads_issued := q.loads_issued + 1;
    q.op[o].kind := load_op;
    q.op[o].line := l;
    q.op[o].sector := s;
    q.op[o].value := q.reference[l][s];
    TagLookup(q, o);
  end;
end;

ruleset r: request_t do
  rule "L2 offers a fill"
    !q.offer.valid & q.request[r].valid
  ==>
  begin
    q.offer.valid := true;
    q.offer.mshr := q.request[r].mshr;
    q.offer.sector := q.request[r].sector;
    q.offer.line := q.request[r].line;
    q.offer.data := q.l2_value[q.request[r].line][q.request[r].sector];
    ClearRequest(q.request[r]);
  end;
end;

ruleset l: line_t do
  rule "L1 evicts a line"
    !q.evicted &
    (exists s: sector_t do q.l1_valid[l][s] endexists) &
    (L1_KEEP = 0 | q.since_write[l] = RETIRE_HOLD)
  ==>
  begin
    q.evicted := true;
    for s: sector_t do
      if q.l1_valid[l][s] then
        q.l2_value[l][s] := q.l1_value[l][s];
        q.l1_valid[l][s] := false;
        undefine q.l1_value[l][s];
      endif;
    endfor;
  end;
end;

ruleset p: park_t do
  rule "picker grants a ready entry"
    !q.pick_chosen & PickPossible(q) & q.park[p].valid & q.park[p].ready
  ==>
  begin
    q.pick_chosen := true;
    q.pick := p;
  end;
end;


-- one clock edge

procedure Clock();
var
  o: Chip;
  store_in: boolean; store_op_id: op_t;
  load_in: boolean; load_op_id: op_t;
  l2_moves: boolean; l2_alloc: boolean; l2_mshr: mshr_t; l2_parks: boolean; l2_replays: boolean;
  park_entry: park_t; park_wins: boolean;
  s2_moves: boolean; s2_alloc: boolean; s2_mshr: mshr_t; s2_stages: boolean; s2_late: boolean;
  alloc_valid: boolean; alloc_line: line_t; alloc_mshr: mshr_t;
  s1_moves: boolean; l1_moves: boolean;
  late_leaves: boolean;
  update: boolean; um: mshr_t; us: sector_t; merged_value: value_t;
  answer_in: boolean;
  l: line_t; s: sector_t; m: mshr_t;
  found: boolean; free_entry: boolean;
  keep: boolean;
  written: WriteSlot;
begin
  o := q;

  -- fill update in F3
  update := o.f3.valid;
  if update then
    um := o.f3.mshr;
    us := o.f3.sector;
    merged_value := o.f3.data;
  endif;

  -- L1 write from the l1_wr register
  if o.l1_wr.valid then
    l := o.l1_wr.line;
    s := o.l1_wr.sector;
    if o.l1_wr.fill then
      assert !o.l1_valid[l][s] "fill written over a sector that L1 already holds";
      q.l1_valid[l][s] := true;
      q.l1_value[l][s] := o.l1_wr.data;
    elsif o.l1_valid[l][s] then
      assert o.l1_value[l][s] <= o.l1_wr.data "late store older than the L1 data";
      q.l1_value[l][s] := o.l1_wr.data;
    else
      assert L1_KEEP >= 2 "late store written to a sector that L1 no longer holds (store lost)";
      assert o.l2_value[l][s] <= o.l1_wr.data "late store older than the L2 data";
      q.l2_value[l][s] := o.l1_wr.data;
    endif;
    for k: store_t do
      if o.l1_wr.stores[k] then
        assert !q.landed[k] "store written to L1 twice";
        q.landed[k] := true;
      endif;
    endfor;
  endif;

  -- L1 write port, merged fills before the late store
  late_leaves := false;
  if o.f3.valid then
    q.l1_wr.valid := true;
    q.l1_wr.fill := true;
    q.l1_wr.line := o.f3.line;
    q.l1_wr.sector := o.f3.sector;
    q.l1_wr.data := o.f3.data;
    q.l1_wr.stores := o.f3.stores;
  elsif o.late.valid then
    late_leaves := true;
    q.l1_wr.valid := true;
    q.l1_wr.fill := false;
    q.l1_wr.line := o.late.line;
    q.l1_wr.sector := o.late.sector;
    q.l1_wr.data := o.late.value;
    NoStores(q.l1_wr.stores);
    q.l1_wr.stores[o.late.value] := true;
  else
    ClearWrite(q.l1_wr);
  endif;

  q.fill_ready := true;
  if o.late.valid & !late_leaves then
    assert o.late.waited < LATE_BOUND "late store waited past its bound";
    q.late.waited := o.late.waited + 1;
    if o.late.waited + 1 = LATE_WAIT then
      q.fill_ready := false;
    endif;
  endif;

  -- allocation, stores first
  s2_alloc := false;
  s2_stages := false;
  s2_late := false;
  s2_moves := false;
  if o.s2.valid then
    if o.s2.action = allocate & RECOMPARE_ON_WAIT & LineMshrFound(o, o.s2.line) then
      -- an allocation made since S1 belongs to this line
      s2_mshr := LineMshr(o, o.s2.line);
      if StoreLateFor(o.mshr[s2_mshr].sector[o.s2.sector].state) then
        q.s2.action := late;
      else
        q.s2.action := stage;
      endif;
      q.s2.found := true;
      q.s2.mshr := s2_mshr;
    elsif o.s2.action = allocate then
      if AnyFreeMshr(o) then
        s2_alloc := true;
        s2_mshr := FreeMshr(o);
        s2_moves := true;
        s2_stages := true;
      endif;
    elsif o.s2.action = stage & LATE_AT_S2 &
          StoreLateFor(o.mshr[o.s2.mshr].sector[o.s2.sector].state) then
      -- the sector closed since S1, so S2 makes the store late itself
      q.s2.action := late;
      s2_late := true;
      if !o.late.valid | late_leaves then
        s2_moves := true;
      endif;
    elsif o.s2.action = stage then
      s2_mshr := o.s2.mshr;
      s2_moves := true;
      s2_stages := true;
    else
      s2_late := true;
      if !o.late.valid | late_leaves then
        s2_moves := true;
      endif;
    endif;
  endif;

  alloc_valid := s2_alloc;
  if s2_alloc then
    alloc_line := o.s2.line;
    alloc_mshr := s2_mshr;
  endif;

  -- L2 replay, park or allocate
  l2_moves := false;
  l2_alloc := false;
  l2_parks := false;
  l2_replays := false;
  answer_in := o.wake.valid;
  park_wins := ParkWins(o);
  if o.l2.valid then
    if ReplayWanted(o) then
      if !answer_in then
        l2_replays := true;
        l2_moves := true;
      endif;
    else
      found := o.l2.found;
      if found then
        l2_mshr := o.l2.mshr;
      elsif JoinsInL2(o) then
        found := true;
        l2_mshr := LineMshr(o, o.op[o.l2.op].line);
      elsif RECOMPARE_ON_WAIT & alloc_valid then
        if alloc_line = o.op[o.l2.op].line then
          found := true;
          l2_mshr := alloc_mshr;
        endif;
      endif;
      free_entry := exists p: park_t do !o.park[p].valid endexists;
      if free_entry & park_wins then
        if found then
          l2_parks := true;
        elsif !alloc_valid & AnyFreeMshr(o) then
          l2_alloc := true;
          l2_mshr := FreeMshr(o);
          l2_parks := true;
          alloc_valid := true;
          alloc_line := o.op[o.l2.op].line;
          alloc_mshr := l2_mshr;
        endif;
      endif;
      l2_moves := l2_parks;
      if !l2_parks & free_entry & !park_wins then
        assert o.l2.waited < PARK_BOUND "park write waited past its bound";
        q.l2.waited := o.l2.waited + 1;
      endif;
    endif;
  endif;

  -- S2 staging write, late register or new MSHR
  if s2_alloc then
    ClearMshr(q.mshr[s2_mshr]);
    q.mshr[s2_mshr].valid := true;
    q.mshr[s2_mshr].line := o.s2.line;
  endif;
  if s2_stages then
    s := o.s2.sector;
    assert q.mshr[s2_mshr].valid & q.mshr[s2_mshr].line = o.s2.line
      "store staged into an MSHR of another line";
    assert !o.mshr[s2_mshr].sector[s].merge_done | s2_alloc
      "store staged after its sector was merged (store lost)";
    if q.mshr[s2_mshr].sector[s].state = idle then
      ClearSector(q.mshr[s2_mshr].sector[s]);
      q.mshr[s2_mshr].sector[s].state := requested;
      q.mshr[s2_mshr].sector[s].pending := true;
    endif;
    if !q.mshr[s2_mshr].sector[s].staged then
      NoStores(q.mshr[s2_mshr].sector[s].row_stores);
    endif;
    q.mshr[s2_mshr].sector[s].staged := true;
    q.mshr[s2_mshr].sector[s].row := o.s2.value;
    q.mshr[s2_mshr].sector[s].row_stores[o.s2.value] := true;
  endif;
  if s2_moves & s2_late then
    q.late := o.s2;
    q.late.action := late;
    q.late.waited := 0;
  elsif late_leaves then
    ClearStore(q.late);
  endif;

  -- L2 park write
  if l2_alloc then
    ClearMshr(q.mshr[l2_mshr]);
    q.mshr[l2_mshr].valid := true;
    q.mshr[l2_mshr].line := o.op[o.l2.op].line;
  endif;
  if l2_parks then
    s := o.op[o.l2.op].sector;
    assert q.mshr[l2_mshr].valid & q.mshr[l2_mshr].line = o.op[o.l2.op].line
      "load parked on an MSHR of another line";
    assert q.mshr[l2_mshr].sector[s].state != merged
      "load parked after its sector's wakeup (load lost)";
    if q.mshr[l2_mshr].sector[s].state = idle then
      ClearSector(q.mshr[l2_mshr].sector[s]);
      q.mshr[l2_mshr].sector[s].state := requested;
      q.mshr[l2_mshr].sector[s].pending := true;
    endif;
    for p: park_t do
      if !o.park[p].valid then
        park_entry := p;
      endif;
    endfor;
    q.park[park_entry].valid := true;
    q.park[park_entry].ready := false;
    q.park[park_entry].mshr := l2_mshr;
    q.park[park_entry].sector := s;
    q.park[park_entry].row_op := o.l2.op;
    undefine q.park[park_entry].expected;
    if update then
      if um = l2_mshr & us = s then
        q.park[park_entry].ready := true;
        q.park[park_entry].expected := merged_value;
      endif;
    endif;
  endif;

  -- F3 sector update, wakeup and buffer entry
  if update then
    q.mshr[um].sector[us].state := merged;
    keep := false;
    for p: park_t do
      if o.park[p].valid & !o.park[p].ready &
         !(o.grant.valid & o.grant.entry = p) then
        if o.park[p].mshr = um & o.park[p].sector = us then
          q.park[p].ready := true;
          q.park[p].expected := merged_value;
          keep := true;
        endif;
      endif;
    endfor;
    if l2_parks then
      if um = l2_mshr & us = o.op[o.l2.op].sector then
        keep := true;
      endif;
    endif;
    if keep then
      found := false;
      for b: buffer_t do
        if !o.buffer[b].valid & !found then
          found := true;
          q.buffer[b].valid := true;
          q.buffer[b].mshr := um;
          q.buffer[b].sector := us;
          q.buffer[b].data := merged_value;
        endif;
      endfor;
    endif;
  endif;

  -- F2 merge of staged bytes, then of stores forwarded from S2 in F1 and F2
  if o.f2.valid then
    q.f3 := o.f2;
    if o.f2.staged then
      q.f3.data := o.f2.staged_data;
    endif;
    if o.f2.forward then
      q.f3.data := o.f2.forward_data;
    endif;
    if s2_stages then
      if s2_mshr = o.f2.mshr & o.s2.sector = o.f2.sector then
        q.f3.data := o.s2.value;
        q.f3.stores[o.s2.value] := true;
      endif;
    endif;
    undefine q.f3.staged_data;
    undefine q.f3.forward_data;
    q.f3.staged := false;
    q.f3.forward := false;
    q.mshr[o.f2.mshr].sector[o.f2.sector].merge_done := true;
  else
    ClearFill(q.f3);
  endif;

  -- F1 staging read and close
  if o.f1.valid then
    m := o.f1.mshr;
    s := o.f1.sector;
    if o.mshr[m].valid & o.mshr[m].sector[s].state = requested then
      assert o.mshr[m].line = o.f1.line "fill merged into another line";
      q.f2 := o.f1;
      q.f2.staged := o.mshr[m].sector[s].staged;
      if q.f2.staged then
        q.f2.staged_data := o.mshr[m].sector[s].row;
        q.f2.stores := o.mshr[m].sector[s].row_stores;
      endif;
      if s2_stages then
        if s2_mshr = m & o.s2.sector = s then
          q.f2.forward := true;
          q.f2.forward_data := o.s2.value;
          q.f2.stores[o.s2.value] := true;
        endif;
      endif;
      if CLOSE_AT_READ then
        q.mshr[m].sector[s].state := closed;
      endif;
    else
      error "fill for a sector that is not requested";
    endif;
  else
    ClearFill(q.f2);
  endif;

  q.f1 := o.f0;
  if o.offer.valid & o.fill_ready then
    q.f0 := o.offer;
    ClearFill(q.offer);
  else
    ClearFill(q.f0);
  endif;

  -- S1 compare, against every line and this cycle's allocation
  s1_moves := o.s1.valid & (!o.s2.valid | s2_moves);
  if s1_moves then
    q.s2 := o.s1;
    q.s2.found := false;
    if LineMshrFound(o, o.s1.line) then
      q.s2.found := true;
      q.s2.mshr := LineMshr(o, o.s1.line);
    elsif alloc_valid then
      if alloc_line = o.s1.line then
        q.s2.found := true;
        q.s2.mshr := alloc_mshr;
      endif;
    endif;
    if q.s2.found then
      if StoreLateFor(o.mshr[q.s2.mshr].sector[o.s1.sector].state) &
         o.mshr[q.s2.mshr].valid then
        q.s2.action := late;
      else
        q.s2.action := stage;
      endif;
    else
      q.s2.action := allocate;
    endif;
  elsif o.s2.valid & s2_moves then
    ClearStore(q.s2);
  endif;

  -- store skid and port
  store_in := false;
  if o.st_ready & Presented(o, store_op) then
    for x: op_t do
      if o.op[x].state = op_presented & o.op[x].kind = store_op then
        store_op_id := x;
      endif;
    endfor;
    store_in := true;
  endif;
  if s1_moves | !o.s1.valid then
    if o.st_count > 0 then
      q.s1 := o.st_skid[0];
      for i: skid_t do
        if i + 1 < o.st_count then
          q.st_skid[i] := o.st_skid[i + 1];
        endif;
      endfor;
      ClearStore(q.st_skid[o.st_count - 1]);
      q.st_count := o.st_count - 1;
    else
      ClearStore(q.s1);
    endif;
  endif;
  if store_in then
    q.st_skid[q.st_count].valid := true;
    q.st_skid[q.st_count].line := o.op[store_op_id].line;
    q.st_skid[q.st_count].sector := o.op[store_op_id].sector;
    q.st_skid[q.st_count].value := o.op[store_op_id].value;
    q.st_skid[q.st_count].stale := Recent(o, o.op[store_op_id].line);
    q.st_count := q.st_count + 1;
    q.op[store_op_id].state := op_inside;
    q.op[store_op_id].age := 0;
  endif;
  q.st_ready := q.st_count < SKID_DEPTH;

  -- L2 replay or park, L1 compare into L2
  if l2_replays then
    q.wb.valid := true;
    q.wb.replay := true;
    q.wb.op := o.l2.op;
    undefine q.wb.data;
    undefine q.wb.expected;
  endif;
  l1_moves := o.l1.valid & (!o.l2.valid | l2_moves);
  if l1_moves then
    q.l2 := o.l1;
    q.l2.found := false;
    undefine q.l2.mshr;
    undefine q.l2.seen;
    q.l2.updated := false;
    q.l2.waited := 0;
    if LineMshrFound(o, o.op[o.l1.op].line) then
      q.l2.found := true;
      q.l2.mshr := LineMshr(o, o.op[o.l1.op].line);
      q.l2.seen := o.mshr[q.l2.mshr].sector[o.op[o.l1.op].sector].state;
    elsif alloc_valid then
      if alloc_line = o.op[o.l1.op].line then
        q.l2.found := true;
        q.l2.mshr := alloc_mshr;
        q.l2.seen := q.mshr[alloc_mshr].sector[o.op[o.l1.op].sector].state;
      endif;
    endif;
    if update & q.l2.found then
      if um = q.l2.mshr & us = o.op[o.l1.op].sector then
        q.l2.updated := true;
      endif;
    endif;
  elsif o.l2.valid & l2_moves then
    ClearLoad(q.l2);
  elsif o.l2.valid & update & COMPARE_UPDATES then
    if o.l2.found then
      if um = o.l2.mshr & us = o.op[o.l2.op].sector then
        q.l2.updated := true;
      endif;
    endif;
  endif;
  if !COMPARE_UPDATES & l1_moves then
    q.l2.updated := false;
  endif;

  -- load skid and port
  load_in := false;
  if o.ld_ready & Presented(o, load_op) then
    for x: op_t do
      if o.op[x].state = op_presented & o.op[x].kind = load_op then
        load_op_id := x;
      endif;
    endfor;
    load_in := true;
  endif;
  if l1_moves | !o.l1.valid then
    if o.ld_count > 0 then
      ClearLoad(q.l1);
      q.l1.valid := true;
      q.l1.op := o.ld_skid[0];
      q.l1.stale := o.ld_stale[0];
      for i: skid_t do
        if i + 1 < o.ld_count then
          q.ld_skid[i] := o.ld_skid[i + 1];
          q.ld_stale[i] := o.ld_stale[i + 1];
        endif;
      endfor;
      undefine q.ld_skid[o.ld_count - 1];
      q.ld_stale[o.ld_count - 1] := false;
      q.ld_count := o.ld_count - 1;
    else
      ClearLoad(q.l1);
    endif;
  endif;
  if load_in then
    q.ld_skid[q.ld_count] := load_op_id;
    q.ld_stale[q.ld_count] := Recent(o, o.op[load_op_id].line);
    q.ld_count := q.ld_count + 1;
    q.op[load_op_id].state := op_inside;
    q.op[load_op_id].age := 0;
  endif;
  q.ld_ready := q.ld_count < SKID_DEPTH;

  -- parked-load SRAM port, wakeup read unless the park write has aged
  if o.grant.valid & !park_wins then
    q.wake := o.grant;
    q.wake.op := o.park[o.grant.entry].row_op;
    q.wake.mshr := o.park[o.grant.entry].mshr;
    q.wake.sector := o.park[o.grant.entry].sector;
    q.wake.expected := o.park[o.grant.entry].expected;
    ClearPark(q.park[o.grant.entry]);
    ClearWake(q.grant);
  else
    ClearWake(q.wake);
  endif;
  if o.pick_chosen then
    q.grant.valid := true;
    q.grant.entry := o.pick;
    q.park[o.pick].ready := false;
  endif;
  q.pick_chosen := false;
  undefine q.pick;

  -- answer from the merged-sector buffer, or replay
  if answer_in then
    q.wb.valid := true;
    q.wb.op := o.wake.op;
    q.wb.replay := true;
    undefine q.wb.data;
    undefine q.wb.expected;
    for b: buffer_t do
      if o.buffer[b].valid then
        if o.buffer[b].mshr = o.wake.mshr & o.buffer[b].sector = o.wake.sector then
          q.wb.replay := false;
          q.wb.data := o.buffer[b].data;
          q.wb.expected := o.wake.expected;
        endif;
      endif;
    endfor;
  elsif !l2_replays then
    ClearAnswer(q.wb);
  endif;

  -- LSU takes the answer
  if o.wb.valid then
    assert q.op[o.wb.op].state = op_inside & q.op[o.wb.op].kind = load_op
      "answer for a load that is not outstanding";
    if o.wb.replay then
      TagLookup(q, o.wb.op);
    else
      assert o.wb.data = o.wb.expected "parked load got data other than its fill's merge";
      assert o.wb.data >= q.op[o.wb.op].value "parked load returned data older than a preceding store";
      ClearOp(q.op[o.wb.op]);
    endif;
  endif;

  -- buffer entries free when no parked load of their sector is left
  for b: buffer_t do
    if q.buffer[b].valid then
      keep := exists p: park_t do
                q.park[p].valid & q.park[p].mshr = q.buffer[b].mshr &
                q.park[p].sector = q.buffer[b].sector
              endexists;
      if q.wake.valid then
        if q.wake.mshr = q.buffer[b].mshr & q.wake.sector = q.buffer[b].sector then
          keep := true;
        endif;
      endif;
      if !keep then
        ClearBuffer(q.buffer[b]);
      endif;
    endif;
  endfor;

  -- every pending sector goes to L2
  for m2: mshr_t do
    for s2: sector_t do
      if o.mshr[m2].valid & o.mshr[m2].sector[s2].pending then
        q.mshr[m2].sector[s2].pending := false;
        found := false;
        for r: request_t do
          if !q.request[r].valid & !found then
            found := true;
            q.request[r].valid := true;
            q.request[r].mshr := m2;
            q.request[r].sector := s2;
            q.request[r].line := o.mshr[m2].line;
          endif;
        endfor;
        assert found "L2 request slots exhausted";
      endif;
    endfor;
  endfor;

  -- an L1 write makes the requests waiting for its line stale
  if HOLD_FROM_LOAD then
    written := q.l1_wr;
  else
    written := o.l1_wr;
  endif;
  if written.valid then
    if q.s1.valid then
      if q.s1.line = written.line then
        q.s1.stale := true;
      endif;
    endif;
    if q.l1.valid then
      if q.op[q.l1.op].line = written.line then
        q.l1.stale := true;
      endif;
    endif;
    for i: skid_t do
      if i < q.st_count then
        if q.st_skid[i].line = written.line then
          q.st_skid[i].stale := true;
        endif;
      endif;
      if i < q.ld_count then
        if q.op[q.ld_skid[i]].line = written.line then
          q.ld_stale[i] := true;
        endif;
      endif;
    endfor;
  endif;

  -- retire and the timed return of merged sectors
  for m2: mshr_t do
    if o.mshr[m2].valid then
      l := o.mshr[m2].line;
      keep := exists s2: sector_t do
                o.mshr[m2].sector[s2].state = requested | o.mshr[m2].sector[s2].state = closed
              endexists |
              exists p: park_t do o.park[p].valid & o.park[p].mshr = m2 endexists |
              (o.wake.valid & o.wake.mshr = m2) |
              o.since_write[l] < RETIRE_HOLD |
              (L1_KEEP >= 2 & o.late.valid & o.late.line = l) |
              (L1_KEEP >= 2 & o.s2.valid & o.s2.line = l) |
              (o.f0.valid & o.f0.mshr = m2) | (o.f1.valid & o.f1.mshr = m2) |
              (o.f2.valid & o.f2.mshr = m2) | (o.f3.valid & o.f3.mshr = m2) |
              (s2_alloc & s2_mshr = m2) | (l2_alloc & l2_mshr = m2);
      if HOLD_FOR_MATCHES then
        keep := keep |
                (o.s1.valid & o.s1.line = l) |
                (o.s2.valid & o.s2.found & o.s2.mshr = m2) |
                (o.l1.valid & o.op[o.l1.op].line = l) |
                (o.l2.valid & (o.l2.found & o.l2.mshr = m2 |
                               o.op[o.l2.op].line = l));
      endif;
      keep := keep | Waiting(o, l) |
              Arriving(o, l, store_in, store_op_id, load_in, load_op_id);
      if !keep then
        ClearMshr(q.mshr[m2]);
      else
        for s2: sector_t do
          if IDLE_AFTER_HOLD > 0 & o.mshr[m2].sector[s2].state = merged &
             q.mshr[m2].sector[s2].state = merged & o.since_write[l] = RETIRE_HOLD &
             !exists p: park_t do
               o.park[p].valid & o.park[p].mshr = m2 & o.park[p].sector = s2
             endexists &
             !(o.wake.valid & o.wake.mshr = m2 & o.wake.sector = s2) &
             (IDLE_AFTER_HOLD < 2 |
              (!Waiting(o, l) &
               !Arriving(o, l, store_in, store_op_id, load_in, load_op_id))) &
             (L1_KEEP < 2 |
              (!(o.late.valid & o.late.line = l & o.late.sector = s2) &
               !(o.s2.valid & o.s2.line = l & o.s2.sector = s2))) then
            ClearSector(q.mshr[m2].sector[s2]);
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- hold counters restart at every L1 write
  for ln: line_t do
    if written.valid & written.line = ln then
      q.since_write[ln] := 0;
    elsif o.since_write[ln] < RETIRE_HOLD then
      q.since_write[ln] := o.since_write[ln] + 1;
    endif;
  endfor;

  -- held misses age and are looked up again past LSU_DEPTH
  for x: op_t do
    if q.op[x].state = op_presented & o.op[x].state = op_presented then
      if o.op[x].age = LSU_DEPTH then
        TagLookup(q, x);
      else
        q.op[x].age := o.op[x].age + 1;
      endif;
    endif;
  endfor;

  -- stores are done for the LSU once lsu_st_idle has been seen after them
  for x: op_t do
    if o.op[x].state = op_inside & o.op[x].kind = store_op then
      if !STORE_IDLE | o.st_idle then
        ClearOp(q.op[x]);
      endif;
    endif;
  endfor;
  q.st_idle := q.st_count = 0 & !q.s1.valid & !q.s2.valid & !q.late.valid &
               !(q.l1_wr.valid & !q.l1_wr.fill);

  q.issued := false;
  q.evicted := false;
end;

rule "clock"
  !PickPossible(q) | q.pick_chosen
==>
begin
  Clock();
end;


-- properties

invariant "one MSHR per line"
  forall m: mshr_t do forall k: mshr_t do
    (m != k & q.mshr[m].valid & q.mshr[k].valid) -> q.mshr[m].line != q.mshr[k].line
  endforall endforall;

invariant "memory image holds every finished store"
  forall l: line_t do forall s: sector_t do
    (!exists k: store_t do
       k <= q.stores_issued & !q.landed[k]
     endexists)
    -> (q.l1_valid[l][s] -> q.l1_value[l][s] = q.reference[l][s]) &
       (!q.l1_valid[l][s] -> q.l2_value[l][s] = q.reference[l][s])
  endforall endforall;

liveness "every request completes"
  (forall o: op_t do q.op[o].state = op_free endforall) &
  (forall k: store_t do k <= q.stores_issued -> q.landed[k] endforall);
