-- Keta-MRP search pipeline, one list of one tenant, cycle by cycle

-- A slice keeps one candidate and an excess flag (two in the design). With
-- one position per slot a ring of two positions needs two slots; make also
-- runs the model with two positions per slot, where one slot covers the
-- ring and a slice can hold a match that it does not report. A slot's age
-- is its pipeline cycle less 2, so age 0 is the grant, age 10 the context
-- release and age 11 the retire.
const
  SLICES: 2;
  POSITIONS: 2;
  SLOT_POSITIONS: 1;
  CONTEXTS: 3;
  APPENDS: 3;
  SEARCHES: 3;
  WINDOW: 7;
  LAST_AGE: 11;

type
  SliceId: 0..SLICES-1;
  Pos: 0..POSITIONS-1;
  Span: 0..POSITIONS;
  CtxId: 0..CONTEXTS-1;
  Seq: 0..APPENDS-1;
  AppendCount: 0..APPENDS;
  SearchId: 0..SEARCHES-1;
  SearchCount: 0..SEARCHES;
  Age: 0..LAST_AGE;
  RecordId: 1..WINDOW;

  EntryKey: enum { KEY_A, KEY_B, KEY_ANY };
  Kind: enum { SLOT_NONE, SLOT_APPEND, SLOT_FIRST, SLOT_NEXT, SLOT_MOVE_READ, SLOT_MOVE_WRITE };
  Outcome: enum { OUT_HIT, OUT_MISS, OUT_CONFLICT, OUT_MORE };
  SearchState: enum { SEARCH_WAIT, SEARCH_FLIGHT, SEARCH_HELD, SEARCH_DONE };

  Candidate: record
    hit: boolean;
    pos: Pos;
    seq: Seq;
    excess: boolean;
  end;

  Slot: record
    kind: Kind;
    search: SearchId;
    ctx: CtxId;
    index: Pos;
    target: SliceId;
    seq: Seq;
    key: EntryKey;
    squashed: boolean;
    raw: array[SliceId] of Candidate;
    report: array[SliceId] of Candidate;
    more: boolean;
    outcome: Outcome;
    win_slice: SliceId;
    win_pos: Pos;
    win_seq: Seq;
  end;

  Word: record
    valid: boolean;
    seq: Seq;
    key: EntryKey;
  end;

  Context: record
    start: Pos;
    count: Span;
    best: Candidate;
  end;

  Slice: record
    word: array[Pos] of Word;
    head: Pos;
    span: Span;
    live: Span;
    context: array[CtxId] of Context;
    hold: Word;
  end;

  Search: record
    state: SearchState;
    key: EntryKey;
    bound: AppendCount;
    ctx: CtxId;
    next_index: Pos;
    pending_next: boolean;
    blocking: boolean;
    older_in_flight: boolean;
  end;

  Winner: record
    valid: boolean;
    slice: SliceId;
    pos: Pos;
  end;

  Golden: record
    key: EntryKey;
    matched: boolean;
  end;

var
  pipe: array[Age] of Slot;
  slice: array[SliceId] of Slice;
  search: array[SearchId] of Search;
  context_busy: array[CtxId] of boolean;
  winners: array[RecordId] of Winner;
  golden: array[Seq] of Golden;
  appended: AppendCount;
  issued: SearchCount;
  completed: SearchCount;
  move_pending: boolean;
  move_slice: SliceId;


-- helpers

function matches(entry: EntryKey; wanted: EntryKey): boolean;
begin
  return entry = KEY_ANY | entry = wanted;
end;

function claimed(s: SliceId; p: Pos): boolean;
begin
  return exists i: RecordId do
    winners[i].valid & winners[i].slice = s & winners[i].pos = p
  end;
end;

function position(s: SliceId; offset: Span): Pos;
begin
  return (slice[s].head + offset) % POSITIONS;
end;

function head_live(s: SliceId): boolean;
begin
  return slice[s].span > 0 & slice[s].word[slice[s].head].valid;
end;

-- a slice asks for a move only for a live head entry
function move_wanted(s: SliceId): boolean;
var span: Span; live: Span;
begin
  span := slice[s].span;
  live := slice[s].live;
  return head_live(s) &
         (span - live >= SLOT_POSITIONS |
          (span > SLOT_POSITIONS & live <= SLOT_POSITIONS) |
          (span = POSITIONS & live < span));
end;

function any_move_wanted(): boolean;
begin
  return exists s: SliceId do move_wanted(s) end;
end;

function free_context_exists(): boolean;
begin
  return exists c: CtxId do !context_busy[c] end;
end;

function any_blocking(): boolean;
begin
  return exists r: SearchId do search[r].blocking end;
end;

function search_in_flight(): boolean;
begin
  return exists r: SearchId do search[r].state = SEARCH_FLIGHT end;
end;

function recent_move_write(s: SliceId): boolean;
begin
  return exists a: Age do
    a <= 4 & pipe[a].kind = SLOT_MOVE_WRITE & pipe[a].target = s
  end;
end;

procedure clear_slot(var slot: Slot);
begin
  undefine slot;
  slot.kind := SLOT_NONE;
end;

procedure clear_candidate(var candidate: Candidate);
begin
  undefine candidate;
  candidate.hit := false;
  candidate.excess := false;
end;

procedure free_context(c: CtxId);
begin
  context_busy[c] := false;
end;

-- a slot of the search that has not yet passed the context release
function slot_in_flight(r: SearchId): boolean;
begin
  return exists a: Age do
    a < LAST_AGE & (pipe[a].kind = SLOT_FIRST | pipe[a].kind = SLOT_NEXT) & pipe[a].search = r
  end;
end;

-- A squashed search keeps its context until its slot in flight reaches
-- cycle 12, because that slot still writes the context in the slices.
procedure hold_search(r: SearchId);
begin
  if !slot_in_flight(r) then
    free_context(search[r].ctx);
  end;
  for a: Age do
    if (pipe[a].kind = SLOT_FIRST | pipe[a].kind = SLOT_NEXT) & pipe[a].search = r then
      pipe[a].squashed := true;
    end;
  end;
  search[r].state := SEARCH_HELD;
  search[r].blocking := true;
  search[r].pending_next := false;
  undefine search[r].ctx;
  undefine search[r].next_index;
  undefine search[r].older_in_flight;
end;

-- squash every younger search of the list still in flight
procedure squash_younger(r: SearchId);
begin
  for y: SearchId do
    if y > r & search[y].state = SEARCH_FLIGHT then
      hold_search(y);
    end;
  end;
end;

procedure squash(r: SearchId);
begin
  hold_search(r);
  squash_younger(r);
end;

function lowest_free_context(): CtxId;
begin
  for c: CtxId do
    if !context_busy[c] then return c; end;
  end;
  error "no free context";
  return 0;
end;

procedure start_search(r: SearchId; var slot: Slot);
var c: CtxId;
begin
  c := lowest_free_context();
  context_busy[c] := true;
  search[r].older_in_flight :=
    exists o: SearchId do o < r & search[o].state = SEARCH_FLIGHT end;
  search[r].state := SEARCH_FLIGHT;
  search[r].ctx := c;
  search[r].next_index := 0;
  search[r].pending_next := false;
  search[r].blocking := false;
  clear_slot(slot);
  slot.kind := SLOT_FIRST;
  slot.search := r;
  slot.ctx := c;
  slot.index := 0;
  slot.squashed := false;
end;

-- golden result: the oldest unmatched entry below the bound
function expected_hit(r: SearchId): boolean;
begin
  return exists q: Seq do
    q < search[r].bound & !golden[q].matched & matches(golden[q].key, search[r].key)
  end;
end;

function expected_seq(r: SearchId): Seq;
begin
  for q: Seq do
    if q < search[r].bound & !golden[q].matched & matches(golden[q].key, search[r].key) then
      return q;
    end;
  end;
  error "no expected entry";
  return 0;
end;


-- stages

-- cycle 5: ring lookup of a first slot
procedure lookup(var slot: Slot);
begin
  for s: SliceId do
    slice[s].context[slot.ctx].start := slice[s].head;
    slice[s].context[slot.ctx].count := slice[s].span;
    clear_candidate(slice[s].context[slot.ctx].best);
  end;
end;

-- cycle 6: read and compare, keeping the oldest match of each slice
procedure compare(var slot: Slot);
var r: SearchId; p: Pos; n: 0..POSITIONS * SLOT_POSITIONS + SLOT_POSITIONS; w: Word; count: Span; start: Pos;
begin
  r := slot.search;
  slot.more := false;
  for s: SliceId do
    clear_candidate(slot.raw[s]);
    count := slice[s].context[slot.ctx].count;
    start := slice[s].context[slot.ctx].start;
    for o := 0 to SLOT_POSITIONS - 1 do
      n := slot.index * SLOT_POSITIONS + o;
      if n < count then
        p := (start + n) % POSITIONS;
        w := slice[s].word[p];
        if w.valid & w.seq < search[r].bound & matches(w.key, search[r].key) then
          if !slot.raw[s].hit then
            slot.raw[s].hit := true;
            slot.raw[s].pos := p;
            slot.raw[s].seq := w.seq;
          else
            slot.raw[s].excess := true;
            if w.seq < slot.raw[s].seq then
              slot.raw[s].pos := p;
              slot.raw[s].seq := w.seq;
            end;
          end;
        end;
      end;
    end;
    if (slot.index + 1) * SLOT_POSITIONS < count then
      slot.more := true;
    end;
  end;
end;

-- cycle 7: fold into the running best and register the report
procedure fold(var slot: Slot);
begin
  for s: SliceId do
    if slot.raw[s].hit then
      if !slice[s].context[slot.ctx].best.hit then
        slice[s].context[slot.ctx].best := slot.raw[s];
      else
        slice[s].context[slot.ctx].best.excess := true;
        if slot.raw[s].seq < slice[s].context[slot.ctx].best.seq then
          slice[s].context[slot.ctx].best.pos := slot.raw[s].pos;
          slice[s].context[slot.ctx].best.seq := slot.raw[s].seq;
        end;
      end;
    end;
    slot.report[s] := slice[s].context[slot.ctx].best;
  end;
  undefine slot.raw;
end;

-- cycle 10: merge with the claimed-winner skip and the conflict check
procedure merge(var slot: Slot);
var found: boolean; best: Seq; from: SliceId; conflict: boolean;
begin
  found := false;
  undefine best;
  undefine from;
  for s: SliceId do
    if slot.report[s].hit & !claimed(s, slot.report[s].pos) then
      if !found | slot.report[s].seq < best then
        found := true;
        best := slot.report[s].seq;
        from := s;
      end;
    end;
  end;

  conflict := false;
  for s: SliceId do
    if slot.report[s].hit & claimed(s, slot.report[s].pos) & slot.report[s].excess then
      if !found | slot.report[s].seq < best then
        conflict := true;
      end;
    end;
  end;

  if conflict then
    slot.outcome := OUT_CONFLICT;
  elsif slot.more then
    slot.outcome := OUT_MORE;
  elsif found then
    slot.outcome := OUT_HIT;
    slot.win_slice := from;
    slot.win_pos := slot.report[from].pos;
    slot.win_seq := best;
  else
    slot.outcome := OUT_MISS;
  end;
end;

-- cycle 11: verdict
procedure verdict(var slot: Slot);
var r: SearchId; w: Word;
begin
  r := slot.search;
  if slot.outcome = OUT_HIT | slot.outcome = OUT_MISS then
    assert r = completed "a search completed ahead of an older search of its list";
    if slot.outcome = OUT_HIT then
      assert expected_hit(r) "hit where the oldest rule finds no entry";
      assert slot.win_seq = expected_seq(r) "hit is not the oldest matching entry";
      w := slice[slot.win_slice].word[slot.win_pos];
      assert w.valid & w.seq = slot.win_seq "winner is not the entry that was read";
      assert w.key = golden[slot.win_seq].key "entry data changed";
      golden[slot.win_seq].matched := true;
    else
      assert !expected_hit(r) "miss while a matching entry is live";
    end;
    completed := completed + 1;
  elsif slot.outcome = OUT_MORE then
    if search[r].older_in_flight then
      squash(r);
    else
      search[r].pending_next := true;
      search[r].blocking := true;
      search[r].next_index := slot.index + 1;
      squash_younger(r);
    end;
  else
    squash(r);
  end;
end;

-- cycle 13: retire applied in the slice
procedure retire(var slot: Slot);
begin
  assert slice[slot.win_slice].word[slot.win_pos].valid "entry retired twice";
  slice[slot.win_slice].word[slot.win_pos].valid := false;
  undefine slice[slot.win_slice].word[slot.win_pos].seq;
  undefine slice[slot.win_slice].word[slot.win_pos].key;
  slice[slot.win_slice].live := slice[slot.win_slice].live - 1;
end;

-- cycle 12: context released, the search complete
procedure complete(var slot: Slot);
var r: SearchId;
begin
  r := slot.search;
  free_context(slot.ctx);
  search[r].state := SEARCH_DONE;
  search[r].blocking := false;
  undefine search[r].ctx;
  undefine search[r].next_index;
  undefine search[r].older_in_flight;
end;

-- cycle 5: append at the tail
procedure append_write(var slot: Slot);
var s: SliceId; p: Pos;
begin
  s := slot.target;
  assert slice[s].span < POSITIONS "append to a full ring";
  p := position(s, slice[s].span);
  slice[s].word[p].valid := true;
  slice[s].word[p].seq := slot.seq;
  slice[s].word[p].key := slot.key;
  slice[s].span := slice[s].span + 1;
  slice[s].live := slice[s].live + 1;
end;

-- cycle 6: move read of the head entry
procedure move_read(var slot: Slot);
var s: SliceId;
begin
  s := slot.target;
  if head_live(s) then
    slice[s].hold := slice[s].word[slice[s].head];
  else
    undefine slice[s].hold;
    slice[s].hold.valid := false;
  end;
end;

-- cycle 5: move write. In a full ring the tail word is the head word, so
-- the head bit is cleared before the tail bit is set, and the head is
-- advanced here rather than by the walker.
procedure move_write(var slot: Slot);
var s: SliceId; p: Pos; h: Pos;
begin
  s := slot.target;
  if slice[s].hold.valid then
    h := slice[s].head;
    assert slice[s].word[h].valid & slice[s].word[h].seq = slice[s].hold.seq
      "head entry changed between move read and move write";
    p := position(s, slice[s].span);
    slice[s].word[h].valid := false;
    slice[s].word[p] := slice[s].hold;
    slice[s].head := (h + 1) % POSITIONS;
  end;
  undefine slice[s].hold;
  slice[s].hold.valid := false;
end;


-- one clock cycle with the given grant
procedure cycle(grant: Slot);
var walk: array[SliceId] of boolean; pushed: Winner; searching: boolean; release: Age;
begin
  -- head walker decides on the state at the start of the cycle
  for s: SliceId do
    walk[s] := slice[s].span > 0 & !slice[s].word[slice[s].head].valid;
  end;

  -- advance the pipeline
  for a := LAST_AGE to 1 by -1 do
    pipe[a] := pipe[a - 1];
  end;
  pipe[0] := grant;

  -- slice stages, oldest first: fold (cycle 7), compare and move read
  -- (cycle 6), lookup (cycle 5)
  if pipe[5].kind = SLOT_FIRST | pipe[5].kind = SLOT_NEXT then
    fold(pipe[5]);
  end;
  if pipe[4].kind = SLOT_FIRST | pipe[4].kind = SLOT_NEXT then
    compare(pipe[4]);
  elsif pipe[4].kind = SLOT_MOVE_READ then
    move_read(pipe[4]);
  end;
  if pipe[3].kind = SLOT_FIRST then
    lookup(pipe[3]);
  end;

  -- merge (cycle 10)
  undefine pushed;
  pushed.valid := false;
  if (pipe[8].kind = SLOT_FIRST | pipe[8].kind = SLOT_NEXT) & !pipe[8].squashed then
    merge(pipe[8]);
    if pipe[8].outcome = OUT_HIT then
      pushed.valid := true;
      pushed.slice := pipe[8].win_slice;
      pushed.pos := pipe[8].win_pos;
    end;
  end;

  -- verdict (cycle 11)
  if (pipe[9].kind = SLOT_FIRST | pipe[9].kind = SLOT_NEXT) & !pipe[9].squashed then
    verdict(pipe[9]);
  end;

  -- context release (cycle 12)
  release := LAST_AGE - 1;
  searching := pipe[release].kind = SLOT_FIRST | pipe[release].kind = SLOT_NEXT;
  if searching & !pipe[release].squashed &
     (pipe[release].outcome = OUT_HIT | pipe[release].outcome = OUT_MISS) then
    complete(pipe[release]);
  elsif searching & (pipe[release].squashed | search[pipe[release].search].state = SEARCH_HELD) then
    free_context(pipe[release].ctx);
  end;

  -- retire (cycle 13)
  searching := pipe[LAST_AGE].kind = SLOT_FIRST | pipe[LAST_AGE].kind = SLOT_NEXT;
  if searching & !pipe[LAST_AGE].squashed & pipe[LAST_AGE].outcome = OUT_HIT then
    retire(pipe[LAST_AGE]);
  end;

  -- writes at the end of cycle 5
  if pipe[3].kind = SLOT_APPEND then
    append_write(pipe[3]);
  elsif pipe[3].kind = SLOT_MOVE_WRITE then
    move_write(pipe[3]);
  end;

  -- head walker
  for s: SliceId do
    if walk[s] & slice[s].span > 0 & !slice[s].word[slice[s].head].valid then
      slice[s].head := (slice[s].head + 1) % POSITIONS;
      slice[s].span := slice[s].span - 1;
    end;
  end;

  -- winners of the last seven slots
  for i := WINDOW to 2 by -1 do
    winners[i] := winners[i - 1];
  end;
  winners[1] := pushed;

  -- drop what later stages no longer need
  clear_slot(pipe[LAST_AGE]);
  for a: Age do
    if pipe[a].kind = SLOT_APPEND & a >= 3 then
      clear_slot(pipe[a]);
    end;
    if (pipe[a].kind = SLOT_MOVE_READ | pipe[a].kind = SLOT_MOVE_WRITE) & a >= 4 then
      clear_slot(pipe[a]);
    end;
    if (pipe[a].kind = SLOT_FIRST | pipe[a].kind = SLOT_NEXT) & a >= 8 then
      undefine pipe[a].report;
      undefine pipe[a].more;
    end;
    if (pipe[a].kind = SLOT_FIRST | pipe[a].kind = SLOT_NEXT) & pipe[a].squashed & a >= 5 then
      undefine pipe[a].report;
      undefine pipe[a].more;
      undefine pipe[a].outcome;
      undefine pipe[a].win_slice;
      undefine pipe[a].win_pos;
      undefine pipe[a].win_seq;
    end;
  end;
  for c: CtxId do
    if !context_busy[c] then
      for s: SliceId do
        undefine slice[s].context[c];
      end;
    end;
  end;
  for i: RecordId do
    if !winners[i].valid then
      undefine winners[i];
      winners[i].valid := false;
    end;
  end;
end;


startstate
begin
  for a: Age do
    clear_slot(pipe[a]);
  end;
  for s: SliceId do
    undefine slice[s];
    for p: Pos do
      slice[s].word[p].valid := false;
    end;
    slice[s].head := 0;
    slice[s].span := 0;
    slice[s].live := 0;
    slice[s].hold.valid := false;
  end;
  for r: SearchId do
    undefine search[r];
    search[r].state := SEARCH_WAIT;
    search[r].pending_next := false;
    search[r].blocking := false;
  end;
  for c: CtxId do
    context_busy[c] := false;
  end;
  for i: RecordId do
    undefine winners[i];
    winners[i].valid := false;
  end;
  undefine golden;
  appended := 0;
  issued := 0;
  completed := 0;
  move_pending := false;
  undefine move_slice;
end;


-- grants

rule "other tenant or no slot"
  true
==>
var slot: Slot;
begin
  clear_slot(slot);
  cycle(slot);
end;

ruleset k: EntryKey do
  rule "append"
    appended < APPENDS & !move_pending
  ==>
  var slot: Slot;
  begin
    clear_slot(slot);
    slot.kind := SLOT_APPEND;
    slot.target := appended % SLICES;
    slot.seq := appended;
    slot.key := k;
    golden[appended].key := k;
    golden[appended].matched := false;
    appended := appended + 1;
    cycle(slot);
  end;
end;

ruleset k: EntryKey do
  rule "new search"
    k != KEY_ANY & issued < SEARCHES & !any_blocking() & !move_pending &
    !any_move_wanted() & free_context_exists()
  ==>
  var slot: Slot;
  begin
    search[issued].key := k;
    search[issued].bound := appended;
    start_search(issued, slot);
    issued := issued + 1;
    cycle(slot);
  end;
end;

ruleset r: SearchId do
  rule "reissue"
    search[r].state = SEARCH_HELD &
    (forall o: SearchId do o < r -> search[o].state = SEARCH_DONE end) &
    !move_pending & !any_move_wanted() & free_context_exists()
  ==>
  var slot: Slot;
  begin
    start_search(r, slot);
    cycle(slot);
  end;
end;

ruleset r: SearchId do
  rule "next slot"
    search[r].state = SEARCH_FLIGHT & search[r].pending_next
  ==>
  var slot: Slot;
  begin
    clear_slot(slot);
    slot.kind := SLOT_NEXT;
    slot.search := r;
    slot.ctx := search[r].ctx;
    slot.index := search[r].next_index;
    slot.squashed := false;
    search[r].pending_next := false;
    cycle(slot);
  end;
end;

ruleset s: SliceId do
  rule "move read"
    move_wanted(s) & !move_pending & !search_in_flight() & !recent_move_write(s)
  ==>
  var slot: Slot;
  begin
    clear_slot(slot);
    slot.kind := SLOT_MOVE_READ;
    slot.target := s;
    move_pending := true;
    move_slice := s;
    cycle(slot);
  end;
end;

rule "move write"
  move_pending &
  !(exists a: Age do a < 1 & pipe[a].kind = SLOT_MOVE_READ end)
==>
var slot: Slot;
begin
  clear_slot(slot);
  slot.kind := SLOT_MOVE_WRITE;
  slot.target := move_slice;
  move_pending := false;
  undefine move_slice;
  cycle(slot);
end;


-- properties

invariant "a busy context has an owner"
  (forall c: CtxId do context_busy[c] ->
     (exists r: SearchId do search[r].state = SEARCH_FLIGHT & search[r].ctx = c end) |
     (exists a: Age do (pipe[a].kind = SLOT_FIRST | pipe[a].kind = SLOT_NEXT) & pipe[a].ctx = c end)
   end);

invariant "ring span within the ring"
  (forall s: SliceId do slice[s].live <= slice[s].span end);

liveness "every search completes"
  (forall r: SearchId do
     search[r].state = SEARCH_WAIT | search[r].state = SEARCH_DONE
   end) & !move_pending;
