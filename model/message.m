-- walk table, waiter lists, drain and invalidation as messages

-- cut to finish in five minutes: one key between sel and mrg, one pool of four waiter slots
-- and one response queue in place of the two banks, walk caches that may hit at any cached
-- level and keep only whether a line may hold stale data, and no response credit. the full
-- size checks deadlock only; invalidation and the liveness check run at two entries and two
-- waiter slots (see Makefile).

const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 4;
  KEY_COUNT: 1;
  DRAIN_DEPTH: 3;
  INVALIDATION: 0;
  CHECK_LIVENESS: 0;

  -- 0 gives the unfixed variants
  DRAIN_BEFORE_READ: 1;
  ADMIT_BY_DRAIN_QUEUE: 1;
  KEEP_CONTINUATION_SLOTS: 1;
  FLAG_SURVIVORS: 1;

type
  Entry: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Context: 0..1;
  Page: 0..3;
  Level: 0..3;
  CacheLevel: 0..2;
  Depth: -1..3;
  CacheDepth: -1..2;
  KeyIndex: 0..KEY_COUNT-1;
  DrainIndex: 0..DRAIN_DEPTH-1;
  Kind: enum { TABLE, PAGE, BLOCK, FAULT };
  WaiterState: enum { W_FREE, W_LIVE, W_DETACHED };

  WalkEntry: record
    busy: boolean;
    context: Context;
    page: Page;
    level: Level;
    stale: boolean;
    marked: boolean;
    draining: boolean;
    may_release: boolean;
  end;

  Waiter: record
    state: WaiterState;
    context: Context;
    page: Page;
    depth: Level;
    walk: Entry;
    drain: DrainIndex;
    reserve: boolean;
  end;

  Key: record
    valid: boolean;
    continuation: boolean;
    context: Context;
    page: Page;
    cached: Depth;
    stale: boolean;
    marked: boolean;
  end;

  Drain: record
    valid: boolean;
    final: boolean;
    kind: Kind;
    level: Level;
    walk: Entry;
    context: Context;
    page: Page;
    stale: boolean;
    marked: boolean;
  end;

  -- a released waiter, not yet queued while its record is read
  Continuation: record
    valid: boolean;
    queued: boolean;
    context: Context;
    page: Page;
    level: Level;
    stale: boolean;
    marked: boolean;
  end;

  Fill: record
    valid: boolean;
    context: Context;
    page: Page;
    level: CacheLevel;
    stale: boolean;
  end;

  Flit: record
    valid: boolean;
    kind: Kind;
    level: Level;
    context: Context;
    page: Page;
    source: Page;
    stale: boolean;
    marked: boolean;
  end;


var
  entries: array[Entry] of WalkEntry;
  waiters: array[Slot] of Waiter;
  keys: array[KeyIndex] of Key;
  drains: array[DrainIndex] of Drain;
  continuation: Continuation;
  fill: Fill;
  response: Flit;
  stale_line: array[Context] of array[CacheLevel] of array[Page] of boolean;
  reserved: 0..ENTRY_COUNT;
  free_count: 0..SLOT_COUNT;
  ended_queued: 0..DRAIN_DEPTH;
  invalidate_busy: boolean;
  invalidate_by_context: boolean;
  invalidate_context: Context;
  invalidate_page: Page;
  fenced: array[Context] of array[Page] of boolean;

-- page tables
-- context 0 pages are the VA indices 0000, 0001, 0010 and 0100: two 4 KB pages, a 2 MB block
-- and a fault at level 3. context 1 has the one 4 KB page 0000.

function requested(context: Context; page: Page): boolean;
begin
  return context = 0 | page = 0;
end;

function share(context: Context; first: Page; second: Page): Depth;
begin
  if first = second then return 3; endif;
  if context = 1 then return -1; endif;
  if first + second = 1 then return 2; endif;
  if first = 3 | second = 3 then return 0; endif;
  return 1;
end;

function descriptor(context: Context; level: Level; page: Page): Kind;
begin
  if context = 0 & level = 2 & page = 2 then return BLOCK; endif;
  if context = 0 & level = 3 & page = 3 then return FAULT; endif;
  if level = 3 then return PAGE; endif;
  return TABLE;
end;

function end_level(context: Context; page: Page): Level;
begin
  for level: Level do
    if descriptor(context, level, page) != TABLE then return level; endif;
  end;
  return 3;
end;

function line_of(context: Context; level: Level; page: Page): Page;
begin
  for other: Page do
    if share(context, page, other) >= level then return other; endif;
  end;
  return page;
end;

function matches(context: Context; page: Page): boolean;
begin
  return invalidate_context = context & (invalidate_by_context | share(context, page, invalidate_page) >= 0);
end;

-- counts

function entries_in_use(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if entries[e].busy then count := count + 1; endif;
  end;
  return count;
end;

function held(): 0..KEY_COUNT;
var count: 0..KEY_COUNT;
begin
  count := 0;
  for i: KeyIndex do
    if keys[i].valid then
      if !keys[i].continuation then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function slots_in_use(): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for w: Slot do
    if waiters[w].state != W_FREE then count := count + 1; endif;
  end;
  return count;
end;

function promised(): 0..KEY_COUNT+1;
var count: 0..KEY_COUNT+1;
begin
  count := 0;
  if continuation.valid then count := count + 1; endif;
  for i: KeyIndex do
    if keys[i].valid then
      if keys[i].continuation then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function keys_queued(): 0..KEY_COUNT;
var count: 0..KEY_COUNT;
begin
  count := 0;
  for i: KeyIndex do
    if keys[i].valid then count := count + 1; endif;
  end;
  return count;
end;

function drains_queued(): 0..DRAIN_DEPTH;
var count: 0..DRAIN_DEPTH;
begin
  count := 0;
  for d: DrainIndex do
    if drains[d].valid then count := count + 1; endif;
  end;
  return count;
end;

function records_left(d: DrainIndex): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for w: Slot do
    if waiters[w].state = W_DETACHED then
      if waiters[w].drain = d then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function admits(): boolean;
var waiting: 0..KEY_COUNT;
    taken: 0..2*ENTRY_COUNT+KEY_COUNT;
begin
  waiting := held();
  if free_count <= waiting then return false; endif;
  taken := entries_in_use() + reserved + waiting;
  return taken < ENTRY_COUNT & (ADMIT_BY_DRAIN_QUEUE = 0 | taken + ended_queued < DRAIN_DEPTH);
end;

function deepest_usable(context: Context; page: Page): Depth;
var best: Depth;
    shared: Depth;
begin
  best := -1;
  for e: Entry do
    if entries[e].busy then
      if entries[e].context = context then
        shared := share(context, page, entries[e].page);
        if shared >= entries[e].level & shared > best then best := shared; endif;
      endif;
    endif;
  end;
  return best;
end;

function line_stale(context: Context; level: CacheLevel; page: Page): boolean;
begin
  return stale_line[context][level][line_of(context, level, page)];
end;

-- checks

function reservations_held(): 0..SLOT_COUNT+KEY_COUNT+1;
var count: 0..SLOT_COUNT+KEY_COUNT+1;
begin
  count := promised();
  for w: Slot do
    if waiters[w].state != W_FREE then
      if waiters[w].reserve then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function final_drains(): 0..DRAIN_DEPTH;
var count: 0..DRAIN_DEPTH;
begin
  count := 0;
  for d: DrainIndex do
    if drains[d].valid then
      if drains[d].final then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function drains_of(e: Entry): 0..DRAIN_DEPTH;
var count: 0..DRAIN_DEPTH;
begin
  count := 0;
  for d: DrainIndex do
    if drains[d].valid then
      if !drains[d].final then
        if drains[d].walk = e then count := count + 1; endif;
      endif;
    endif;
  end;
  return count;
end;

-- functions

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].busy := false;
end;

procedure free_slot(w: Slot);
begin
  undefine waiters[w];
  waiters[w].state := W_FREE;
end;

procedure start_walk(e: Entry; context: Context; page: Page; level: Level; stale: boolean; marked: boolean);
begin
  entries[e].busy := true;
  entries[e].context := context;
  entries[e].page := page;
  entries[e].level := level;
  entries[e].stale := stale;
  entries[e].marked := marked;
  entries[e].draining := false;
  entries[e].may_release := false;
end;

procedure place(w: Slot; e: Entry; depth: Level);
begin
  waiters[w].state := W_LIVE;
  waiters[w].walk := e;
  waiters[w].depth := depth;
  undefine waiters[w].drain;
end;

procedure pop_key();
begin
  for i: KeyIndex do
    if i < KEY_COUNT - 1 then keys[i] := keys[i + 1]; endif;
  end;
  undefine keys[KEY_COUNT - 1];
  keys[KEY_COUNT - 1].valid := false;
end;

procedure pop_drain();
begin
  if drains[0].final then
    ended_queued := ended_queued - 1;
  else
    alias walk: entries[drains[0].walk] do
      assert walk.busy & walk.draining "drain done for a walk that is not draining";
      walk.draining := false;
    end;
  endif;
  for d: DrainIndex do
    if d < DRAIN_DEPTH - 1 then drains[d] := drains[d + 1]; endif;
  end;
  undefine drains[DRAIN_DEPTH - 1];
  drains[DRAIN_DEPTH - 1].valid := false;
  for w: Slot do
    if waiters[w].state = W_DETACHED then waiters[w].drain := waiters[w].drain - 1; endif;
  end;
end;

-- detach the live lists of a walk onto a new drain at the queue tail, or queue an empty drain
-- that keeps them live
procedure detach(e: Entry; final: boolean; kind: Kind; lists: boolean);
var tail: DrainIndex;
begin
  if drains_queued() = DRAIN_DEPTH then error "drain queue overflow"; endif;
  tail := drains_queued();
  alias item: drains[tail]; walk: entries[e] do
    item.valid := true;
    item.final := final;
    item.kind := kind;
    item.level := walk.level;
    if final then undefine item.walk; else item.walk := e; endif;
    item.context := walk.context;
    item.page := walk.page;
    item.stale := walk.stale;
    item.marked := walk.marked;
  end;
  for w: Slot do
    if lists & waiters[w].state = W_LIVE then
      if waiters[w].walk = e then
        waiters[w].state := W_DETACHED;
        undefine waiters[w].walk;
        waiters[w].drain := tail;
      endif;
    endif;
  end;
end;

function any_stale(): boolean;
begin
  return (exists e: Entry do entries[e].busy & entries[e].stale end)
    | (exists i: KeyIndex do keys[i].valid & keys[i].stale end)
    | (exists d: DrainIndex do drains[d].valid & drains[d].stale end)
    | (continuation.valid & continuation.stale)
    | (fill.valid & fill.stale)
    | (response.valid & response.stale)
    | (exists c: Context do exists level: CacheLevel do exists p: Page do stale_line[c][level][p] end end end);
end;

startstate
begin
  for e: Entry do free_entry(e); end;
  for w: Slot do free_slot(w); end;
  for i: KeyIndex do
    undefine keys[i];
    keys[i].valid := false;
  end;
  for d: DrainIndex do
    undefine drains[d];
    drains[d].valid := false;
  end;
  undefine continuation;
  continuation.valid := false;
  undefine fill;
  fill.valid := false;
  undefine response;
  response.valid := false;
  for c: Context do
    for level: CacheLevel do
      for p: Page do
        stale_line[c][level][p] := false;
      end;
    end;
    for p: Page do fenced[c][p] := false; end;
  end;
  reserved := 0;
  free_count := SLOT_COUNT;
  ended_queued := 0;
  invalidate_busy := false;
  undefine invalidate_by_context;
  undefine invalidate_context;
  undefine invalidate_page;
end;

-- sel: fills first, then continuations, then misses

rule "fill"
  fill.valid
==>
begin
  stale_line[fill.context][fill.level][line_of(fill.context, fill.level, fill.page)] := fill.stale;
  undefine fill;
  fill.valid := false;
end;

ruleset cached: CacheDepth do
  rule "select continuation"
    continuation.valid & continuation.queued & !keys[KEY_COUNT - 1].valid & !fill.valid
    & cached >= continuation.level - 1
    & cached < end_level(continuation.context, continuation.page)
  ==>
  var i: KeyIndex;
  begin
    i := keys_queued();
    keys[i].valid := true;
    keys[i].continuation := true;
    keys[i].context := continuation.context;
    keys[i].page := continuation.page;
    keys[i].cached := cached;
    if cached >= continuation.level then
      keys[i].stale := line_stale(continuation.context, cached, continuation.page);
    else
      keys[i].stale := continuation.stale;
    endif;
    keys[i].marked := continuation.marked;
    undefine continuation;
    continuation.valid := false;
  end;
end;

rule "continuation queued"
  continuation.valid & !continuation.queued
==>
begin
  continuation.queued := true;
end;

-- a miss leaves the intake only with a free unreserved entry and a waiter slot held for it.
-- one miss can pass a released record on its way to the continuation queue.
ruleset c: Context; p: Page; cached: CacheDepth do
  rule "select miss"
    requested(c, p) & !keys[KEY_COUNT - 1].valid & !fill.valid & !(continuation.valid & continuation.queued)
    & admits() & cached < end_level(c, p)
  ==>
  var i: KeyIndex;
  begin
    i := keys_queued();
    keys[i].valid := true;
    keys[i].continuation := false;
    keys[i].context := c;
    keys[i].page := p;
    keys[i].cached := cached;
    if cached >= 0 then
      keys[i].stale := line_stale(c, cached, p);
    else
      keys[i].stale := false;
    endif;
    keys[i].marked := false;
    if continuation.valid then continuation.queued := true; endif;
  end;
end;

-- mrg: join the deepest usable walk, or allocate a walk from the deepest cached level

ruleset e: Entry; w: Slot do
  rule "merge join"
    keys[0].valid & waiters[w].state = W_FREE & entries[e].busy & entries[e].context = keys[0].context
    & share(keys[0].context, keys[0].page, entries[e].page) >= entries[e].level
    & share(keys[0].context, keys[0].page, entries[e].page) = deepest_usable(keys[0].context, keys[0].page)
    & deepest_usable(keys[0].context, keys[0].page) > keys[0].cached
  ==>
  var depth: Level;
  begin
    depth := share(keys[0].context, keys[0].page, entries[e].page);
    alias waiter: waiters[w] do
      waiter.context := keys[0].context;
      waiter.page := keys[0].page;
      waiter.reserve := depth < 3;
      if depth < 3 then entries[e].may_release := true; endif;
      if keys[0].continuation then
        if depth = 3 then reserved := reserved - 1; endif;
        if KEEP_CONTINUATION_SLOTS = 0 then free_count := free_count - 1; endif;
      else
        if depth < 3 then reserved := reserved + 1; endif;
        free_count := free_count - 1;
      endif;
      place(w, e, depth);
    end;
    pop_key();
  end;

  rule "merge allocate"
    keys[0].valid & waiters[w].state = W_FREE & !entries[e].busy
    & deepest_usable(keys[0].context, keys[0].page) <= keys[0].cached
  ==>
  begin
    alias waiter: waiters[w] do
      waiter.context := keys[0].context;
      waiter.page := keys[0].page;
      waiter.reserve := false;
      if keys[0].continuation then
        reserved := reserved - 1;
        if KEEP_CONTINUATION_SLOTS = 0 then free_count := free_count - 1; endif;
      else
        free_count := free_count - 1;
      endif;
    end;
    assert entries_in_use() + reserved + held() <= ENTRY_COUNT "allocation without a free entry";
    start_walk(e, keys[0].context, keys[0].page, keys[0].cached + 1, keys[0].stale, keys[0].marked);
    place(w, e, 3);
    pop_key();
  end;
end;

-- sequencer: a descriptor read and its return, always accepted. a table descriptor keeps the
-- lists live when no waiter on them joined below s = 3.

ruleset e: Entry do
  rule "read"
    entries[e].busy & (DRAIN_BEFORE_READ = 0 | !entries[e].draining)
  ==>
  var kind: Kind;
  begin
    alias walk: entries[e] do
      kind := descriptor(walk.context, walk.level, walk.page);
      if kind = TABLE then
        detach(e, false, kind, walk.may_release);
        walk.may_release := false;
        if !walk.marked & !fill.valid then
          fill.valid := true;
          fill.context := walk.context;
          fill.page := walk.page;
          fill.level := walk.level;
          fill.stale := walk.stale;
        endif;
        walk.level := walk.level + 1;
        walk.draining := true;
      else
        detach(e, true, kind, true);
        ended_queued := ended_queued + 1;
        free_entry(e);
      endif;
    end;
  end;
end;

-- drain of the queue head, one record at a time

ruleset w: Slot do
  rule "drain record"
    waiters[w].state = W_DETACHED & waiters[w].drain = 0
    & (drains[0].final -> !response.valid)
    & (!drains[0].final & waiters[w].depth = drains[0].level -> !continuation.valid)
  ==>
  begin
    alias waiter: waiters[w]; item: drains[0] do
      assert item.valid "record of an empty drain";
      assert waiter.depth >= item.level "waiter below its walk level";
      assert waiter.context = item.context & share(waiter.context, waiter.page, item.page) >= item.level
        "waiter on the list of another path";
      if item.final then
        response.valid := true;
        response.kind := item.kind;
        response.level := item.level;
        response.context := waiter.context;
        response.page := waiter.page;
        response.source := item.page;
        response.stale := item.stale;
        response.marked := item.marked;
        if waiter.reserve then reserved := reserved - 1; endif;
        free_count := free_count + 1;
        free_slot(w);
      elsif waiter.depth = item.level then
        assert waiter.reserve "continuation without a reservation";
        continuation.valid := true;
        continuation.queued := false;
        continuation.context := waiter.context;
        continuation.page := waiter.page;
        continuation.level := item.level + 1;
        continuation.stale := item.stale;
        continuation.marked := item.marked;
        if KEEP_CONTINUATION_SLOTS = 0 then free_count := free_count + 1; endif;
        free_slot(w);
      else
        alias walk: entries[item.walk] do
          assert walk.busy "survivor pushed back onto a free entry";
          assert walk.context = item.context & walk.page = item.page "survivor pushed back onto another walk";
          assert waiter.depth >= walk.level "survivor pushed back below its walk level";
          place(w, item.walk, waiter.depth);
          if FLAG_SURVIVORS = 1 & waiter.depth < 3 then walk.may_release := true; endif;
        end;
      endif;
    end;
    if records_left(0) = 0 then pop_drain(); endif;
  end;
end;

rule "drain empty list"
  drains[0].valid & records_left(0) = 0
==>
begin
  pop_drain();
end;

-- translations to the tlb

rule "response"
  response.valid
==>
begin
  alias flit: response do
    assert share(flit.context, flit.page, flit.source) >= flit.level "translation of another page";
    assert flit.level = end_level(flit.context, flit.page) "translation ended at a wrong level";
    assert flit.kind = descriptor(flit.context, flit.level, flit.page) "translation of a wrong kind";
    assert !(fenced[flit.context][flit.page] & flit.stale) "stale translation after invalidation";
  end;
  undefine response;
  response.valid := false;
end;

-- invalidation
-- any descriptor inside the command may have been written before the command edge, so data
-- read before it along those paths is stale. after completion no stale data may reach a
-- translation of a key inside the command.

ruleset c: Context; by_context: boolean; x: Page do
  rule "invalidate"
    INVALIDATION = 1 & !invalidate_busy & (by_context -> x = 0) & (!by_context -> requested(c, x))
  ==>
  begin
    invalidate_busy := true;
    invalidate_by_context := by_context;
    invalidate_context := c;
    if by_context then undefine invalidate_page; else invalidate_page := x; endif;
    for other: Context do
      for p: Page do fenced[other][p] := false; end;
    end;
    for e: Entry do
      if entries[e].busy then
        if matches(entries[e].context, entries[e].page) then entries[e].marked := true; entries[e].stale := true; endif;
      endif;
    end;
    for i: KeyIndex do
      if keys[i].valid then
        if matches(keys[i].context, keys[i].page) then keys[i].marked := true; keys[i].stale := true; endif;
      endif;
    end;
    for d: DrainIndex do
      if drains[d].valid then
        if matches(drains[d].context, drains[d].page) then drains[d].marked := true; drains[d].stale := true; endif;
      endif;
    end;
    if continuation.valid then
      if matches(continuation.context, continuation.page) then
        continuation.marked := true;
        continuation.stale := true;
      endif;
    endif;
    if response.valid then
      response.marked := true;
      if matches(response.context, response.page) then response.stale := true; endif;
    endif;

    if fill.valid then
      if fill.context = c & (by_context | share(c, fill.page, x) >= fill.level) then
        undefine fill;
        fill.valid := false;
      endif;
    endif;
    for level: CacheLevel do
      for p: Page do
        if by_context | line_of(c, level, x) = p then
          stale_line[c][level][p] := false;
        endif;
      end;
    end;
  end;
end;

rule "invalidate complete"
  invalidate_busy
  & !(exists e: Entry do entries[e].busy & entries[e].marked end)
  & !(exists i: KeyIndex do keys[i].valid & keys[i].marked end)
  & !(exists d: DrainIndex do drains[d].valid & drains[d].marked end)
  & !(continuation.valid & continuation.marked)
  & !(response.valid & response.marked)
==>
begin
  if any_stale() then
    for p: Page do
      fenced[invalidate_context][p] := invalidate_by_context | p = invalidate_page;
    end;
  endif;
  invalidate_busy := false;
  undefine invalidate_by_context;
  undefine invalidate_context;
  undefine invalidate_page;
end;

-- invariants

invariant "waiters below s = 3 flag their walk"
  forall w: Slot do
    (waiters[w].state = W_LIVE & waiters[w].depth < 3) -> entries[waiters[w].walk].may_release
  end;

invariant "reservations match their waiters"
  reserved = reservations_held();

invariant "reserved and held entries are free"
  entries_in_use() + reserved + held() <= ENTRY_COUNT;

invariant "ended walks match the drain queue"
  ended_queued = final_drains();

invariant "live waiters usable by their walk"
  forall w: Slot do
    waiters[w].state = W_LIVE ->
      (entries[waiters[w].walk].busy
       & waiters[w].depth >= entries[waiters[w].walk].level
       & waiters[w].context = entries[waiters[w].walk].context
       & share(waiters[w].context, waiters[w].page, entries[waiters[w].walk].page) >= waiters[w].depth)
  end;

invariant "detached waiters belong to a queued drain"
  forall w: Slot do
    waiters[w].state = W_DETACHED -> drains[waiters[w].drain].valid
  end;

invariant "one drain per draining walk"
  forall e: Entry do
    (DRAIN_BEFORE_READ = 1 & entries[e].busy) -> (entries[e].draining -> drains_of(e) = 1)
  end;

invariant "key at mrg finds a free waiter slot"
  keys[0].valid -> slots_in_use() < SLOT_COUNT;

invariant "slot count keeps the promised slots"
  KEEP_CONTINUATION_SLOTS = 1 -> free_count + slots_in_use() + promised() = SLOT_COUNT;

invariant "slot count covers the held misses"
  KEEP_CONTINUATION_SLOTS = 1 -> free_count >= held();

invariant "idle block holds nothing"
  (slots_in_use() = 0 & held() = 0 & promised() = 0) ->
    (entries_in_use() = 0 & reserved = 0 & keys_queued() = 0);

liveness "every miss answered"
  CHECK_LIVENESS = 0
  | slots_in_use() = 0 & held() = 0 & promised() = 0 & !response.valid & !invalidate_busy & drains_queued() = 0;
