-- Keta-MRP request protocol: search, append, retire, spill and clear

-- Units run as separate rules and talk through in-order queues, so any
-- interleaving of their steps is explored. The two positions of a slice
-- are split between the two tenants' rings, so a slot reads a whole ring
-- and every search takes one slot.
const
  TENANTS: 2;
  SLICES: 2;
  POSITIONS: 1;
  CONTEXTS: 3;
  REQUESTS: 3;
  WAITING: 3;
  BUFFER: 3;
  RESULT_PLACES: 3;
  SLOT_QUEUE: 4;
  SLOT_GRANT_LIMIT: 2;
  REPORT_QUEUE: 2;
  ROOM_QUEUE: 2;
  SPILL_QUEUE: 1;

type
  TenantId: 0..TENANTS-1;
  SliceId: 0..SLICES-1;
  Pos: 0..POSITIONS-1;
  Span: 0..POSITIONS;
  CtxId: 0..CONTEXTS-1;
  ReqId: 0..REQUESTS-1;
  ReqCount: 0..REQUESTS;
  Seq: 0..REQUESTS-1;
  SeqCount: 0..REQUESTS;
  Live: 0..REQUESTS;
  ResultCount: 0..RESULT_PLACES;
  SlotIndex: 0..SLOT_QUEUE-1;
  SlotCount: 0..SLOT_QUEUE;
  ReportIndex: 0..REPORT_QUEUE-1;
  ReportCount: 0..REPORT_QUEUE;
  RoomIndex: 0..ROOM_QUEUE-1;
  RoomCount: 0..ROOM_QUEUE;
  FlightIndex: 0..CONTEXTS-1;
  FlightCount: 0..CONTEXTS;
  Candidates: 0..POSITIONS;

  Key: enum { KEY_A, KEY_B, KEY_ANY };
  Opcode: enum { OP_SEARCH, OP_APPEND };
  Status: enum { ST_HIT, ST_MISS, ST_MISS_SPILLED, ST_APPENDED, ST_SPILLED, ST_BUSY };
  EngineState: enum { REQ_NEW, REQ_OUT, REQ_REFUSED, REQ_DONE };
  SlotKind: enum { MSG_SEARCH, MSG_APPEND, MSG_RETIRE };
  RoomKind: enum { ROOM_ANSWER, ROOM_FREE };

  Request: record
    opcode: Opcode;
    key: Key;
  end;

  Waiting: record
    id: ReqId;
    request: Request;
  end;

  Result: record
    valid: boolean;
    status: Status;
    seq: Seq;
  end;

  SlotMessage: record
    kind: SlotKind;
    tenant: TenantId;
    ctx: CtxId;
    key: Key;
    bound: SeqCount;
    seq: Seq;
    pos: Pos;
  end;

  Candidate: record
    pos: Pos;
    seq: Seq;
  end;

  Report: record
    ctx: CtxId;
    count: Candidates;
    candidate: array[Pos] of Candidate;
  end;

  RoomMessage: record
    kind: RoomKind;
    tenant: TenantId;
    full: boolean;
  end;

  SpillWord: record
    tenant: TenantId;
    seq: Seq;
    key: Key;
  end;

  Word: record
    valid: boolean;
    seq: Seq;
    key: Key;
  end;

  Ring: record
    word: array[Pos] of Word;
    head: Pos;
    span: Span;
  end;

  SliceState: record
    ring: array[TenantId] of Ring;
    slots: array[SlotIndex] of SlotMessage;
    slot_count: SlotCount;
    reports: array[ReportIndex] of Report;
    report_count: ReportCount;
    rooms: array[RoomIndex] of RoomMessage;
    room_count: RoomCount;
  end;

  Engine: record
    request: array[ReqId] of Request;
    state: array[ReqId] of EngineState;
    sent: ReqCount;
  end;

  Context: record
    busy: boolean;
    tenant: TenantId;
    id: ReqId;
    key: Key;
    bound: SeqCount;
    spilled: boolean;
    claimed: array[SliceId] of array[Pos] of boolean;
  end;

  Tenant: record
    queue: array[0..WAITING-1] of Waiting;
    queued: 0..WAITING;
    refusing: boolean;
    refused: ReqId;
    held: boolean;
    appends: SeqCount;
    live: Live;
    spilling: boolean;
    spill_count: SeqCount;
    room_full: array[SliceId] of boolean;
    room_pending: array[SliceId] of boolean;
    drained: SeqCount;
    quota: Live;
  end;

  Golden: record
    key: Key;
    matched: boolean;
  end;

var
  engine: array[TenantId] of Engine;
  tenant: array[TenantId] of Tenant;
  slice: array[SliceId] of SliceState;
  context: array[CtxId] of Context;
  flight: array[FlightIndex] of CtxId;
  flight_count: FlightCount;
  results: array[TenantId] of array[ReqId] of Result;
  reserved: ResultCount;
  spill: array[0..SPILL_QUEUE-1] of SpillWord;
  spill_count: 0..SPILL_QUEUE;
  golden: array[TenantId] of array[Seq] of Golden;
  finished: boolean;


-- helpers

function matches(entry: Key; wanted: Key): boolean;
begin
  return entry = KEY_ANY | entry = wanted;
end;

-- requests of each tenant in one run
function budget(t: TenantId): ReqCount;
begin
  return t = 0 ? REQUESTS : REQUESTS - 1;
end;

function waiting_total(): 0..TENANTS*WAITING;
var n: 0..TENANTS*WAITING;
begin
  n := 0;
  for t: TenantId do
    n := n + tenant[t].queued;
  end;
  return n;
end;

-- req_ready: a result place and a buffer place are free
function request_ready(): boolean;
begin
  return reserved < RESULT_PLACES & waiting_total() < BUFFER;
end;

-- requests waiting behind the first waiting request of each tenant
function waiting_extra(): 0..TENANTS*WAITING;
var n: 0..TENANTS*WAITING;
begin
  n := 0;
  for t: TenantId do
    if tenant[t].queued > 1 then n := n + tenant[t].queued - 1; end;
  end;
  return n;
end;

-- The busy rule at acceptance: the tenant's own limit, or a tenant that
-- already has one waiting while the requests beyond each tenant's first
-- fill the places that are not kept one for each tenant.
function meets_busy_rule(t: TenantId): boolean;
begin
  return tenant[t].queued = WAITING |
         (tenant[t].queued >= 1 & waiting_extra() >= BUFFER - TENANTS);
end;

-- The result queue is kept by request, since results leave in any order.
procedure push_result(t: TenantId; i: ReqId; status: Status; seq: Seq);
var held: ResultCount;
begin
  held := 0;
  for u: TenantId do
    for j: ReqId do
      if results[u][j].valid then held := held + 1; end;
    end;
  end;
  assert held < RESULT_PLACES & held < reserved "result queue overflow";
  assert !results[t][i].valid "second result for one request";
  results[t][i].valid := true;
  results[t][i].status := status;
  if status = ST_HIT | status = ST_APPENDED | status = ST_SPILLED then
    results[t][i].seq := seq;
  end;
end;

procedure push_slot(s: SliceId; message: SlotMessage);
begin
  assert slice[s].slot_count < SLOT_QUEUE "slot queue overflow";
  slice[s].slots[slice[s].slot_count] := message;
  slice[s].slot_count := slice[s].slot_count + 1;
end;

-- Grants leave room in the slot queues for retires, which never wait in
-- the design because they have their own bus.
function slot_space(n: SlotCount): boolean;
begin
  return forall s: SliceId do slice[s].slot_count + n <= SLOT_GRANT_LIMIT end;
end;

procedure pop_slot(s: SliceId);
begin
  for i: SlotIndex do
    if i + 1 < slice[s].slot_count then
      slice[s].slots[i] := slice[s].slots[i + 1];
    end;
  end;
  slice[s].slot_count := slice[s].slot_count - 1;
  undefine slice[s].slots[slice[s].slot_count];
end;

procedure push_room(s: SliceId; kind: RoomKind; t: TenantId; full: boolean);
begin
  assert slice[s].room_count < ROOM_QUEUE "room queue overflow";
  slice[s].rooms[slice[s].room_count].kind := kind;
  slice[s].rooms[slice[s].room_count].tenant := t;
  slice[s].rooms[slice[s].room_count].full := full;
  slice[s].room_count := slice[s].room_count + 1;
end;

procedure pop_room(s: SliceId);
begin
  for i: RoomIndex do
    if i + 1 < slice[s].room_count then
      slice[s].rooms[i] := slice[s].rooms[i + 1];
    end;
  end;
  slice[s].room_count := slice[s].room_count - 1;
  undefine slice[s].rooms[slice[s].room_count];
end;

procedure pop_report(s: SliceId);
begin
  for i: ReportIndex do
    if i + 1 < slice[s].report_count then
      slice[s].reports[i] := slice[s].reports[i + 1];
    end;
  end;
  slice[s].report_count := slice[s].report_count - 1;
  undefine slice[s].reports[slice[s].report_count];
end;

procedure pop_waiting(t: TenantId);
begin
  for i: 0..WAITING-1 do
    if i + 1 < tenant[t].queued then
      tenant[t].queue[i] := tenant[t].queue[i + 1];
    end;
  end;
  tenant[t].queued := tenant[t].queued - 1;
  undefine tenant[t].queue[tenant[t].queued];
end;

function free_context(): boolean;
begin
  return exists c: CtxId do !context[c].busy end;
end;

function lowest_free_context(): CtxId;
begin
  for c: CtxId do
    if !context[c].busy then return c; end;
  end;
  error "no free context";
  return 0;
end;

-- golden result of a search: the oldest live entry below its bound
function expected_hit(c: CtxId): boolean;
var t: TenantId;
begin
  t := context[c].tenant;
  return exists q: Seq do
    q < context[c].bound & !golden[t][q].matched & matches(golden[t][q].key, context[c].key)
  end;
end;

function expected_seq(c: CtxId): Seq;
var t: TenantId;
begin
  t := context[c].tenant;
  for q: Seq do
    if q < context[c].bound & !golden[t][q].matched & matches(golden[t][q].key, context[c].key) then
      return q;
    end;
  end;
  error "no expected entry";
  return 0;
end;


startstate
begin
  for t: TenantId do
    undefine engine[t];
    for i: ReqId do
      engine[t].state[i] := REQ_NEW;
    end;
    engine[t].sent := 0;

    undefine tenant[t];
    tenant[t].queued := 0;
    tenant[t].refusing := false;
    tenant[t].held := false;
    tenant[t].appends := 0;
    tenant[t].live := 0;
    tenant[t].spilling := false;
    tenant[t].spill_count := 0;
    tenant[t].drained := 0;
    -- tenant 0 runs out of room, tenant 1 starts at quota
    tenant[t].quota := t = 0 ? REQUESTS : 0;
    for s: SliceId do
      tenant[t].room_full[s] := false;
      tenant[t].room_pending[s] := false;
    end;
  end;

  for s: SliceId do
    undefine slice[s];
    for t: TenantId do
      for p: Pos do
        slice[s].ring[t].word[p].valid := false;
      end;
      slice[s].ring[t].head := 0;
      slice[s].ring[t].span := 0;
    end;
    slice[s].slot_count := 0;
    slice[s].report_count := 0;
    slice[s].room_count := 0;
  end;

  for c: CtxId do
    undefine context[c];
    context[c].busy := false;
  end;
  undefine flight;
  flight_count := 0;
  for t: TenantId do
    for i: ReqId do
      undefine results[t][i];
      results[t][i].valid := false;
    end;
  end;
  reserved := 0;
  undefine spill;
  spill_count := 0;
  undefine golden;
  finished := false;
end;


-- transport engine: sends in id order, resends from the first busy id

ruleset t: TenantId; o: Opcode; k: Key do
  rule "engine sends a new request"
    engine[t].sent < budget(t) &
    !(exists i: ReqId do engine[t].state[i] = REQ_REFUSED end) &
    request_ready() &
    k != KEY_ANY & !(o = OP_SEARCH & k = KEY_B)
  ==>
  var i: ReqId;
  begin
    i := engine[t].sent;
    engine[t].request[i].opcode := o;
    engine[t].request[i].key := k;
    engine[t].state[i] := REQ_OUT;
    engine[t].sent := engine[t].sent + 1;
    -- accepted by the port
    reserved := reserved + 1;
    if tenant[t].refusing | meets_busy_rule(t) then
      if !tenant[t].refusing then
        tenant[t].refusing := true;
        tenant[t].refused := i;
      end;
      push_result(t, i, ST_BUSY, 0);
    else
      tenant[t].queue[tenant[t].queued].id := i;
      tenant[t].queue[tenant[t].queued].request := engine[t].request[i];
      tenant[t].queued := tenant[t].queued + 1;
    end;
  end;
end;

ruleset t: TenantId; i: ReqId do
  rule "engine resends the first refused request"
    engine[t].state[i] = REQ_REFUSED &
    (forall j: ReqId do j < i -> engine[t].state[j] != REQ_REFUSED end) &
    request_ready()
  ==>
  begin
    engine[t].state[i] := REQ_OUT;
    reserved := reserved + 1;
    if (tenant[t].refusing & tenant[t].refused != i) | meets_busy_rule(t) then
      if !tenant[t].refusing then
        tenant[t].refusing := true;
        tenant[t].refused := i;
      end;
      push_result(t, i, ST_BUSY, 0);
    else
      if tenant[t].refusing then
        tenant[t].refusing := false;
        undefine tenant[t].refused;
      end;
      tenant[t].queue[tenant[t].queued].id := i;
      tenant[t].queue[tenant[t].queued].request := engine[t].request[i];
      tenant[t].queued := tenant[t].queued + 1;
    end;
  end;
end;

ruleset t: TenantId; i: ReqId do
  rule "engine takes a result"
    results[t][i].valid
  ==>
  begin
    assert engine[t].state[i] = REQ_OUT "result for a request that is not outstanding";
    if results[t][i].status = ST_BUSY then
      engine[t].state[i] := REQ_REFUSED;
    else
      engine[t].state[i] := REQ_DONE;
    end;
    undefine results[t][i];
    results[t][i].valid := false;
    reserved := reserved - 1;
  end;
end;


-- scheduler grants a tenant's oldest waiting request, unless a refused
-- spill clear holds the tenant

ruleset t: TenantId do
  rule "grant search"
    tenant[t].queued > 0 & tenant[t].queue[0].request.opcode = OP_SEARCH &
    !tenant[t].held & free_context() & slot_space(1)
  ==>
  var c: CtxId; message: SlotMessage;
  begin
    c := lowest_free_context();
    context[c].busy := true;
    context[c].tenant := t;
    context[c].id := tenant[t].queue[0].id;
    context[c].key := tenant[t].queue[0].request.key;
    context[c].bound := tenant[t].appends;
    context[c].spilled := tenant[t].spilling;
    for s: SliceId do
      for p: Pos do
        context[c].claimed[s][p] := false;
      end;
    end;
    flight[flight_count] := c;
    flight_count := flight_count + 1;

    undefine message;
    message.kind := MSG_SEARCH;
    message.tenant := t;
    message.ctx := c;
    message.key := context[c].key;
    message.bound := context[c].bound;
    for s: SliceId do
      push_slot(s, message);
    end;
    pop_waiting(t);
  end;
end;

-- An append spills when its tenant spills, is at quota, or its slice has
-- no room. The model waits for the room answer of the slice's last append,
-- which at full size always arrives first.
ruleset t: TenantId do
  rule "grant append"
    tenant[t].queued > 0 & tenant[t].queue[0].request.opcode = OP_APPEND &
    !tenant[t].held & !tenant[t].room_pending[tenant[t].appends % SLICES] & slot_space(1)
  ==>
  var target: SliceId; spilled: boolean; message: SlotMessage; n: Seq;
  begin
    target := tenant[t].appends % SLICES;
    spilled := tenant[t].spilling | tenant[t].live >= tenant[t].quota |
               tenant[t].room_full[target];
    if spilled then
      if spill_count < SPILL_QUEUE then
        n := tenant[t].spill_count;
        tenant[t].spilling := true;
        spill[spill_count].tenant := t;
        spill[spill_count].seq := n;
        spill[spill_count].key := tenant[t].queue[0].request.key;
        spill_count := spill_count + 1;
        tenant[t].spill_count := n + 1;
        push_result(t, tenant[t].queue[0].id, ST_SPILLED, n);
        pop_waiting(t);
      end;
    else
      assert tenant[t].drained = tenant[t].spill_count
        "append on chip ahead of a spilled append";
      n := tenant[t].appends;
      undefine message;
      message.kind := MSG_APPEND;
      message.tenant := t;
      message.seq := n;
      message.key := tenant[t].queue[0].request.key;
      push_slot(target, message);
      golden[t][n].key := message.key;
      golden[t][n].matched := false;
      tenant[t].appends := n + 1;
      tenant[t].live := tenant[t].live + 1;
      tenant[t].room_pending[target] := true;
      push_result(t, tenant[t].queue[0].id, ST_APPENDED, n);
      pop_waiting(t);
    end;
  end;
end;


-- slices take their slot queue in order

ruleset s: SliceId do
  rule "slice takes a slot message"
    slice[s].slot_count > 0 &
    !(slice[s].slots[0].kind = MSG_SEARCH & slice[s].report_count = REPORT_QUEUE) &
    !((slice[s].slots[0].kind = MSG_APPEND | slice[s].slots[0].kind = MSG_RETIRE) &
      slice[s].room_count = ROOM_QUEUE)
  ==>
  var m: SlotMessage; t: TenantId; p: Pos; n: Candidates; w: Word; was_full: boolean;
      report: Report;
  begin
    m := slice[s].slots[0];
    t := m.tenant;
    if m.kind = MSG_SEARCH then
      -- report the matches in age order
      undefine report;
      report.ctx := m.ctx;
      n := 0;
      for q: Seq do
        for o: Span do
          if o < slice[s].ring[t].span then
            p := (slice[s].ring[t].head + o) % POSITIONS;
            w := slice[s].ring[t].word[p];
            if w.valid & w.seq = q & q < m.bound & matches(w.key, m.key) then
              report.candidate[n].pos := p;
              report.candidate[n].seq := q;
              n := n + 1;
            end;
          end;
        end;
      end;
      report.count := n;
      slice[s].reports[slice[s].report_count] := report;
      slice[s].report_count := slice[s].report_count + 1;
    elsif m.kind = MSG_APPEND then
      assert slice[s].ring[t].span < POSITIONS "append to a full ring";
      p := (slice[s].ring[t].head + slice[s].ring[t].span) % POSITIONS;
      slice[s].ring[t].word[p].valid := true;
      slice[s].ring[t].word[p].seq := m.seq;
      slice[s].ring[t].word[p].key := m.key;
      slice[s].ring[t].span := slice[s].ring[t].span + 1;
      push_room(s, ROOM_ANSWER, t, slice[s].ring[t].span = POSITIONS);
    else
      assert slice[s].ring[t].word[m.pos].valid "retire of an entry that is not live";
      was_full := slice[s].ring[t].span = POSITIONS;
      slice[s].ring[t].word[m.pos].valid := false;
      undefine slice[s].ring[t].word[m.pos].seq;
      undefine slice[s].ring[t].word[m.pos].key;
      -- head walker
      while slice[s].ring[t].span > 0 &
            !slice[s].ring[t].word[slice[s].ring[t].head].valid do
        slice[s].ring[t].head := (slice[s].ring[t].head + 1) % POSITIONS;
        slice[s].ring[t].span := slice[s].ring[t].span - 1;
      end;
      if slice[s].ring[t].span = 0 then
        slice[s].ring[t].head := 0;
      end;
      if was_full & slice[s].ring[t].span < POSITIONS then
        push_room(s, ROOM_FREE, t, false);
      end;
    end;
    pop_slot(s);
  end;
end;


-- top takes room messages

ruleset s: SliceId do
  rule "top takes a room message"
    slice[s].room_count > 0
  ==>
  var m: RoomMessage;
  begin
    m := slice[s].rooms[0];
    if m.kind = ROOM_ANSWER then
      assert tenant[m.tenant].room_pending[s] "room answer without an append";
      tenant[m.tenant].room_pending[s] := false;
      tenant[m.tenant].room_full[s] := m.full;
    else
      assert !tenant[m.tenant].room_pending[s] "room freed ahead of its answer";
      tenant[m.tenant].room_full[s] := false;
    end;
    pop_room(s);
  end;
end;


-- merge and verdict of the oldest search in flight

rule "merge and verdict"
  flight_count > 0 &
  (forall s: SliceId do slice[s].report_count > 0 end)
==>
var c: CtxId; t: TenantId; found: boolean; best: Seq; from: SliceId; at: Pos;
    status: Status; message: SlotMessage; r: Report;
begin
  c := flight[0];
  t := context[c].tenant;
  found := false;
  undefine best;
  undefine from;
  undefine at;
  for s: SliceId do
    r := slice[s].reports[0];
    assert r.ctx = c "report for a search that is not the oldest in flight";
    for n: Pos do
      if n < r.count & !context[c].claimed[s][r.candidate[n].pos] then
        if !found | r.candidate[n].seq < best then
          found := true;
          best := r.candidate[n].seq;
          from := s;
          at := r.candidate[n].pos;
        end;
      end;
    end;
  end;

  if found then
    assert expected_hit(c) "hit where the oldest rule finds no entry";
    assert best = expected_seq(c) "hit is not the oldest matching entry";
    golden[t][best].matched := true;
    undefine message;
    message.kind := MSG_RETIRE;
    message.tenant := t;
    message.pos := at;
    push_slot(from, message);
    tenant[t].live := tenant[t].live - 1;
    -- younger searches of the tenant may have read the entry as live
    for y: FlightIndex do
      if y > 0 & y < flight_count then
        if context[flight[y]].tenant = t then
          context[flight[y]].claimed[from][at] := true;
        end;
      end;
    end;
    push_result(t, context[c].id, ST_HIT, best);
  else
    assert !expected_hit(c) "miss while a matching entry is live";
    status := context[c].spilled ? ST_MISS_SPILLED : ST_MISS;
    push_result(t, context[c].id, status, 0);
  end;

  for s: SliceId do
    pop_report(s);
  end;
  undefine context[c];
  context[c].busy := false;
  for y: FlightIndex do
    if y + 1 < flight_count then
      flight[y] := flight[y + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;


-- spill stream, host list and firmware

rule "firmware drains a spill word"
  spill_count > 0
==>
var w: SpillWord;
begin
  w := spill[0];
  assert w.seq = tenant[w.tenant].drained "spill word out of order";
  tenant[w.tenant].drained := tenant[w.tenant].drained + 1;
  for i: 0..SPILL_QUEUE-1 do
    if i + 1 < spill_count then
      spill[i] := spill[i + 1];
    end;
  end;
  spill_count := spill_count - 1;
  undefine spill[spill_count];
end;

-- The clear is applied between two grants, with the count drained so far.
-- A refused clear holds the tenant until a clear is applied that matches.
ruleset t: TenantId do
  rule "firmware writes SPILL_CLEAR"
    tenant[t].spilling
  ==>
  begin
    if tenant[t].drained = tenant[t].spill_count then
      tenant[t].spilling := false;
      tenant[t].held := false;
    else
      tenant[t].held := true;
    end;
  end;
end;


-- a quota write under traffic, taken at the next grant
rule "firmware raises the quota of tenant 1"
  tenant[1].quota = 0
==>
begin
  tenant[1].quota := 1;
end;


-- properties

-- The busy rule keeps a place for every tenant with nothing waiting.
invariant "a tenant with nothing waiting finds a place"
  (forall t: TenantId do tenant[t].queued = 0 -> waiting_total() < BUFFER end);

invariant "a held tenant has a refused clear to answer"
  (forall t: TenantId do tenant[t].held -> tenant[t].spilling end);

invariant "every held result belongs to an outstanding request"
  (forall t: TenantId do forall i: ReqId do
     results[t][i].valid -> engine[t].state[i] = REQ_OUT
   end end);

-- A run ends when every request is answered and every queue is empty.
-- The two rules below keep a finished run from reading as a deadlock, and
-- the checker reports any other state in which no step changes anything.
function run_complete(): boolean;
begin
  return (forall t: TenantId do
            engine[t].sent = budget(t) &
            forall i: ReqId do engine[t].state[i] = REQ_NEW | engine[t].state[i] = REQ_DONE end
          end) &
         flight_count = 0 & spill_count = 0 &
         (forall s: SliceId do
            slice[s].slot_count = 0 & slice[s].report_count = 0 & slice[s].room_count = 0
          end);
end;

rule "run finishes"
  run_complete() & !finished
==>
begin
  finished := true;
end;

rule "run restarts"
  finished
==>
begin
  finished := false;
end;
