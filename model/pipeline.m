-- lookup pipeline, one rule per core_clk edge

-- cut to finish in five minutes: two entries, three waiter slots in one bank, one context
-- with four 4 KB pages, walk cache results chosen at rd, no fills, no invalidation and no
-- response credit. continuations do not look up the walk caches.

const
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  DRAIN_DEPTH: 3;
  BUFFER_DEPTH: 2;
  NONE: ENTRY_COUNT;

  -- edges from the drain taking a record to its slot among the free candidates
  RETURN_EDGES: 3;

  -- 0 gives the unfixed variants
  DRAIN_BEFORE_READ: 1;
  ADMIT_BY_DRAIN_QUEUE: 1;
  FREE_AT_R_REGISTER: 1;
  LOOKUP_AFTER_WRITE: 1;
  KEEP_CONTINUATION_SLOTS: 1;
  FLAG_SURVIVORS: 1;
  DETACH_AT_JOIN: 1;

type
  Entry: 0..ENTRY_COUNT-1;
  EntryOrNone: 0..ENTRY_COUNT;
  Slot: 0..SLOT_COUNT-1;
  Page: 0..3;
  Level: 0..3;
  Depth: -1..3;
  DrainIndex: 0..DRAIN_DEPTH-1;
  BufferIndex: 0..BUFFER_DEPTH-1;
  WaiterState: enum { W_FREE, W_LIVE, W_DETACHED, W_RETURNING };

  WalkEntry: record
    busy: boolean;
    page: Page;
    level: Level;
    generation: boolean;
    draining: boolean;
    reading: boolean;
    changed: boolean;
    may_release: boolean;
  end;

  -- the 64x64 word: table address of a level and, after a table beat, the released heads
  Word: record
    generation: boolean;
    level: Level;
  end;

  Waiter: record
    state: WaiterState;
    page: Page;
    depth: Level;
    walk: Entry;
    drain: DrainIndex;
    reserve: boolean;
    age: 0..RETURN_EDGES-1;
  end;

  Key: record
    valid: boolean;
    continuation: boolean;
    page: Page;
    cached: Depth;
    usable: array[Entry] of Depth;
  end;

  Drain: record
    valid: boolean;
    final: boolean;
    level: Level;
    walk: Entry;
    generation: boolean;
    page: Page;
    heads_read: boolean;
  end;

  Continuation: record
    valid: boolean;
    page: Page;
    level: Level;
  end;

  Beat: record
    valid: boolean;
    walk: Entry;
  end;

  Address: record
    valid: boolean;
    walk: Entry;
    generation: boolean;
    level: Level;
  end;

  Block: record
    entries: array[Entry] of WalkEntry;
    words: array[Entry] of Word;
    waiters: array[Slot] of Waiter;
    rd: Key;
    cmp: Key;
    mrg: Key;
    issue: Address;
    ar: Address;
    ar_queue: array[Entry] of EntryOrNone;
    ar_lookup: EntryOrNone;
    ar_word: Word;
    r_register: Beat;
    buffer: array[BufferIndex] of Address;
    drains: array[DrainIndex] of Drain;
    released: Continuation;
    continuation: Continuation;
    reserved: 0..ENTRY_COUNT;
    free_count: 0..SLOT_COUNT;
    ended_queued: 0..DRAIN_DEPTH;
  end;

var
  block: Block;
  quiet: boolean;

-- pages 0000, 0001, 0010 and 0100 of one context, each mapped by a 4 KB page

function share(first: Page; second: Page): Depth;
begin
  if first = second then return 3; endif;
  if first + second = 1 then return 2; endif;
  if first = 3 | second = 3 then return 0; endif;
  return 1;
end;

function usable(var b: Block; e: Entry; page: Page): Depth;
var shared: Depth;
begin
  if !b.entries[e].busy then return -1; endif;
  shared := share(page, b.entries[e].page);
  if shared >= b.entries[e].level then return shared; endif;
  return -1;
end;

-- counts

function entries_in_use(var b: Block): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if b.entries[e].busy then count := count + 1; endif;
  end;
  return count;
end;

function held(var b: Block): 0..3;
var count: 0..3;
begin
  count := 0;
  if b.rd.valid & !b.rd.continuation then count := count + 1; endif;
  if b.cmp.valid & !b.cmp.continuation then count := count + 1; endif;
  if b.mrg.valid & !b.mrg.continuation then count := count + 1; endif;
  return count;
end;

function slots_in_use(var b: Block): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for w: Slot do
    if b.waiters[w].state != W_FREE then count := count + 1; endif;
  end;
  return count;
end;

-- released waiters between the drain and mrg
function promised(var b: Block): 0..5;
var count: 0..5;
begin
  count := 0;
  if b.released.valid then count := count + 1; endif;
  if b.continuation.valid then count := count + 1; endif;
  if b.rd.valid & b.rd.continuation then count := count + 1; endif;
  if b.cmp.valid & b.cmp.continuation then count := count + 1; endif;
  if b.mrg.valid & b.mrg.continuation then count := count + 1; endif;
  return count;
end;

-- free in the vector, returning slots included
function slots_free(var b: Block): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for w: Slot do
    if b.waiters[w].state = W_FREE | b.waiters[w].state = W_RETURNING then count := count + 1; endif;
  end;
  return count;
end;

function drains_queued(var b: Block): 0..DRAIN_DEPTH;
var count: 0..DRAIN_DEPTH;
begin
  count := 0;
  for d: DrainIndex do
    if b.drains[d].valid then count := count + 1; endif;
  end;
  return count;
end;

function buffered(var b: Block): 0..BUFFER_DEPTH;
var count: 0..BUFFER_DEPTH;
begin
  count := 0;
  for i: BufferIndex do
    if b.buffer[i].valid then count := count + 1; endif;
  end;
  return count;
end;

function records_left(var b: Block; d: DrainIndex): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for w: Slot do
    if b.waiters[w].state = W_DETACHED then
      if b.waiters[w].drain = d then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function freed_in_r_register(var b: Block): 0..1;
begin
  if FREE_AT_R_REGISTER = 1 & b.r_register.valid then
    if b.entries[b.r_register.walk].level = 3 then return 1; endif;
  endif;
  return 0;
end;

function queued_for_read(var b: Block; e: Entry): boolean;
begin
  return (exists i: Entry do b.ar_queue[i] = e end) | b.ar_lookup = e
    | (b.issue.valid & b.issue.walk = e) | (b.ar.valid & b.ar.walk = e);
end;

-- functions

procedure clear_key(var key: Key);
begin
  undefine key;
  key.valid := false;
end;

procedure enqueue_read(var b: Block; e: Entry);
var placed: boolean;
begin
  placed := false;
  for i: Entry do
    if !placed & b.ar_queue[i] = NONE then
      b.ar_queue[i] := e;
      placed := true;
    endif;
  end;
  assert placed "read queue overflow";
end;

-- an empty drain keeps the lists live and has no heads to read
procedure detach(var b: Block; e: Entry; final: boolean; lists: boolean);
var tail: DrainIndex;
begin
  if drains_queued(b) = DRAIN_DEPTH then error "drain queue overflow"; endif;
  tail := drains_queued(b);
  b.drains[tail].valid := true;
  b.drains[tail].final := final;
  b.drains[tail].level := b.entries[e].level;
  b.drains[tail].walk := e;
  b.drains[tail].generation := b.entries[e].generation;
  b.drains[tail].page := b.entries[e].page;
  b.drains[tail].heads_read := final | !lists;
  for w: Slot do
    if lists & b.waiters[w].state = W_LIVE then
      if b.waiters[w].walk = e then
        b.waiters[w].state := W_DETACHED;
        undefine b.waiters[w].walk;
        b.waiters[w].drain := tail;
      endif;
    endif;
  end;
end;

procedure pop_drain(var b: Block);
begin
  if b.drains[0].final then
    b.ended_queued := b.ended_queued - 1;
  else
    assert b.entries[b.drains[0].walk].busy & b.entries[b.drains[0].walk].draining
      "drain done for a walk that is not draining";
    b.entries[b.drains[0].walk].draining := false;
    if DRAIN_BEFORE_READ = 1 then enqueue_read(b, b.drains[0].walk); endif;
  endif;
  for d: DrainIndex do
    if d < DRAIN_DEPTH - 1 then b.drains[d] := b.drains[d + 1]; endif;
  end;
  undefine b.drains[DRAIN_DEPTH - 1];
  b.drains[DRAIN_DEPTH - 1].valid := false;
  for w: Slot do
    if b.waiters[w].state = W_DETACHED then b.waiters[w].drain := b.waiters[w].drain - 1; endif;
  end;
end;

function sum_reserved(): 0..SLOT_COUNT+5;
var count: 0..SLOT_COUNT+5;
begin
  count := promised(block);
  for w: Slot do
    if block.waiters[w].state = W_LIVE | block.waiters[w].state = W_DETACHED then
      if block.waiters[w].reserve then count := count + 1; endif;
    endif;
  end;
  return count;
end;

-- a word being written at this edge reads back old data
function write_pending(var b: Block; e: Entry): boolean;
begin
  return (exists i: BufferIndex do b.buffer[i].valid & b.buffer[i].walk = e end)
    | (b.r_register.valid & b.r_register.walk = e);
end;

function first_reading(var b: Block): EntryOrNone;
begin
  for e: Entry do
    if b.entries[e].busy & b.entries[e].reading then return e; endif;
  end;
  return NONE;
end;

function idle(var b: Block): boolean;
begin
  return slots_in_use(b) = 0 & held(b) = 0 & promised(b) = 0 & drains_queued(b) = 0;
end;

-- a new miss leaves the intake with a free unreserved entry and a waiter slot held for it
function admits(var b: Block): boolean;
var waiting: 0..3;
    taken: 0..2*ENTRY_COUNT+3;
begin
  if b.continuation.valid then return false; endif;
  waiting := held(b);
  if b.free_count <= waiting then return false; endif;
  taken := entries_in_use(b) + b.reserved + waiting;
  return taken - freed_in_r_register(b) < ENTRY_COUNT
    & (ADMIT_BY_DRAIN_QUEUE = 0 | taken + b.ended_queued < DRAIN_DEPTH);
end;

function word_current(var b: Block; e: Entry): boolean;
begin
  return b.entries[e].busy & b.words[e].generation = b.entries[e].generation
    & b.words[e].level = b.entries[e].level;
end;

startstate
begin
  for e: Entry do
    undefine block.entries[e];
    block.entries[e].busy := false;
    block.entries[e].changed := false;
    block.words[e].generation := false;
    block.words[e].level := 0;
    block.ar_queue[e] := NONE;
  end;
  for w: Slot do
    undefine block.waiters[w];
    block.waiters[w].state := W_FREE;
  end;
  clear_key(block.rd);
  clear_key(block.cmp);
  clear_key(block.mrg);
  undefine block.issue;
  block.issue.valid := false;
  undefine block.ar;
  block.ar.valid := false;
  block.ar_lookup := NONE;
  undefine block.ar_word;
  undefine block.r_register;
  block.r_register.valid := false;
  for i: BufferIndex do
    undefine block.buffer[i];
    block.buffer[i].valid := false;
  end;
  for d: DrainIndex do
    undefine block.drains[d];
    block.drains[d].valid := false;
  end;
  undefine block.released;
  block.released.valid := false;
  undefine block.continuation;
  block.continuation.valid := false;
  block.reserved := 0;
  block.free_count := SLOT_COUNT;
  block.ended_queued := 0;
  quiet := false;
end;

-- in quiet mode misses stop and memory answers at once, so a busy state that cannot move is a deadlock

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & idle(block)
==>
begin
  quiet := false;
end;

-- one core_clk edge
-- inputs: a miss at the intake head (page, or 4 for none) with the deepest level its walk
-- caches will report, the id of an R beat (NONE for none) and arready. a miss that sel
-- cannot take and arready without a request change nothing, so they are left out.

ruleset page: 0..4; cached: -1..2; beat: EntryOrNone; arready: boolean do
  rule "edge"
    (page = 4 -> cached = -1)
    & (!block.ar.valid -> arready)
    & (beat != NONE -> (block.entries[beat].busy & block.entries[beat].reading))
    & (quiet -> (page = 4 & arready & beat = first_reading(block)))
    & (page != 4 -> admits(block))
  ==>
  var b: Block;
      n: Block;
      best: Depth;
      corrected: Depth;
      choice: EntryOrNone;
      depth: Depth;
      slot: Slot;
      joined: EntryOrNone;
      found: boolean;
      write_done: boolean;
      allocate_write: Address;
      read_used: boolean;
      level: Level;
  begin
    b := block;
    n := block;
    allocate_write.valid := false;
    joined := NONE;
    undefine n.issue;
    n.issue.valid := false;
    undefine n.released;
    n.released.valid := false;
    for e: Entry do n.entries[e].changed := false; end;

    -- mrg: the pre-compare from cmp, corrected for entries changed at the previous edge
    if b.mrg.valid then
      best := -1;
      corrected := -1;
      for e: Entry do
        depth := usable(b, e, b.mrg.page);
        if depth > best then best := depth; endif;
        if b.entries[e].changed then
          if depth > corrected then corrected := depth; endif;
        else
          if b.mrg.usable[e] > corrected then corrected := b.mrg.usable[e]; endif;
        endif;
      end;
      assert corrected = best "merge decided on a stale pre-compare";
      if best > b.mrg.cached then
        choice := NONE;
        for e: Entry do
          if choice = NONE & usable(b, e, b.mrg.page) = best then choice := e; endif;
        end;
        found := false;
        for w: Slot do
          if !found & n.waiters[w].state = W_FREE then slot := w; found := true; endif;
        end;
        if b.mrg.continuation then
          assert found "continuation at mrg without a free waiter slot";
          if best = 3 then n.reserved := n.reserved - 1; endif;
          if KEEP_CONTINUATION_SLOTS = 0 then n.free_count := n.free_count - 1; endif;
        else
          assert found "join without a held waiter slot";
          if best < 3 then n.reserved := n.reserved + 1; endif;
          n.free_count := n.free_count - 1;
        endif;
        n.waiters[slot].page := b.mrg.page;
        n.waiters[slot].reserve := best < 3;
        if best < 3 then n.entries[choice].may_release := true; endif;
        joined := choice;
        n.waiters[slot].state := W_LIVE;
        n.waiters[slot].walk := choice;
        n.waiters[slot].depth := best;
        undefine n.waiters[slot].drain;
      else
        choice := NONE;
        for e: Entry do
          if choice = NONE & !b.entries[e].busy then choice := e; endif;
        end;
        assert choice != NONE "allocation without a free entry";
        found := false;
        for w: Slot do
          if !found & n.waiters[w].state = W_FREE then slot := w; found := true; endif;
        end;
        if b.mrg.continuation then
          assert found "continuation at mrg without a free waiter slot";
          n.reserved := n.reserved - 1;
          if KEEP_CONTINUATION_SLOTS = 0 then n.free_count := n.free_count - 1; endif;
        else
          assert found "allocation without a held waiter slot";
          n.free_count := n.free_count - 1;
        endif;
        n.waiters[slot].page := b.mrg.page;
        n.waiters[slot].reserve := false;
        n.waiters[slot].state := W_LIVE;
        n.waiters[slot].walk := choice;
        n.waiters[slot].depth := 3;
        undefine n.waiters[slot].drain;
        n.entries[choice].busy := true;
        n.entries[choice].page := b.mrg.page;
        n.entries[choice].level := b.mrg.cached + 1;
        n.entries[choice].generation := !b.words[choice].generation;
        n.entries[choice].draining := false;
        n.entries[choice].reading := false;
        n.entries[choice].changed := true;
        n.entries[choice].may_release := false;
        n.issue.valid := true;
        n.issue.walk := choice;
        n.issue.generation := n.entries[choice].generation;
        n.issue.level := n.entries[choice].level;
        allocate_write := n.issue;
      endif;
    endif;

    -- r register: the beat registered at the previous edge changes the walk at this one. a
    -- table beat keeps the lists live when no waiter on them joined below s = 3 and no join
    -- reaches the walk at this edge.
    write_done := false;
    if b.r_register.valid then
      level := b.entries[b.r_register.walk].level;
      assert b.entries[b.r_register.walk].busy "beat for a free entry";
      n.entries[b.r_register.walk].changed := true;
      if level < 3 then
        detach(n, b.r_register.walk, false,
          b.entries[b.r_register.walk].may_release | (DETACH_AT_JOIN = 1 & joined = b.r_register.walk));
        n.entries[b.r_register.walk].may_release := false;
        n.entries[b.r_register.walk].level := level + 1;
        n.entries[b.r_register.walk].draining := true;
        n.words[b.r_register.walk].generation := b.entries[b.r_register.walk].generation;
        n.words[b.r_register.walk].level := level + 1;
        write_done := true;
        if DRAIN_BEFORE_READ = 0 then enqueue_read(n, b.r_register.walk); endif;
      else
        detach(n, b.r_register.walk, true, true);
        n.ended_queued := n.ended_queued + 1;
        undefine n.entries[b.r_register.walk];
        n.entries[b.r_register.walk].busy := false;
        n.entries[b.r_register.walk].changed := true;
      endif;
    endif;
    undefine n.r_register;
    n.r_register.valid := false;
    if beat != NONE then
      n.r_register.valid := true;
      n.r_register.walk := beat;
      n.entries[beat].reading := false;
    endif;

    -- 64x64 write port: beat updates first, then the allocation buffer
    if !write_done & b.buffer[0].valid then
      if b.entries[b.buffer[0].walk].busy & b.entries[b.buffer[0].walk].generation = b.buffer[0].generation then
        n.words[b.buffer[0].walk].generation := b.buffer[0].generation;
        n.words[b.buffer[0].walk].level := b.buffer[0].level;
      endif;
      for i: BufferIndex do
        if i < BUFFER_DEPTH - 1 then n.buffer[i] := n.buffer[i + 1]; endif;
      end;
      undefine n.buffer[BUFFER_DEPTH - 1];
      n.buffer[BUFFER_DEPTH - 1].valid := false;
    endif;
    if allocate_write.valid then
      if buffered(n) = BUFFER_DEPTH then error "allocation write buffer overflow"; endif;
      n.buffer[buffered(n)] := allocate_write;
    endif;

    -- ar handshake, then the ar register from iss or from a 64x64 read
    if b.ar.valid & arready then
      assert b.entries[b.ar.walk].busy & b.entries[b.ar.walk].generation = b.ar.generation
        & b.entries[b.ar.walk].level = b.ar.level "read issued with a stale table address";
      n.entries[b.ar.walk].reading := true;
      undefine n.ar;
      n.ar.valid := false;
    endif;
    if b.issue.valid then
      if !n.ar.valid then
        n.ar := b.issue;
      else
        enqueue_read(n, b.issue.walk);
      endif;
    endif;
    if b.ar_lookup != NONE & !n.ar.valid then
      n.ar.valid := true;
      n.ar.walk := b.ar_lookup;
      n.ar.generation := b.ar_word.generation;
      n.ar.level := b.ar_word.level;
      n.ar_lookup := NONE;
      undefine n.ar_word;
    endif;

    -- 64x64 read port: the drain first, then the read queue
    read_used := false;
    if b.drains[0].valid & !b.drains[0].heads_read then
      assert word_current(b, b.drains[0].walk) & b.words[b.drains[0].walk].level = b.drains[0].level + 1
        "drain read stale heads";
      n.drains[0].heads_read := true;
      read_used := true;
    endif;
    if !read_used & n.ar_lookup = NONE & n.ar_queue[0] != NONE
       & (LOOKUP_AFTER_WRITE = 0 | !write_pending(b, n.ar_queue[0])) then
      n.ar_lookup := n.ar_queue[0];
      n.ar_word := b.words[n.ar_queue[0]];
      for i: Entry do
        if i < ENTRY_COUNT - 1 then n.ar_queue[i] := n.ar_queue[i + 1]; endif;
      end;
      n.ar_queue[ENTRY_COUNT - 1] := NONE;
    endif;

    -- returning slots reach the free candidates
    for w: Slot do
      if b.waiters[w].state = W_RETURNING then
        if b.waiters[w].age = RETURN_EDGES - 1 then
          undefine n.waiters[w];
          n.waiters[w].state := W_FREE;
        else
          n.waiters[w].age := b.waiters[w].age + 1;
        endif;
      endif;
    end;

    -- drain: one record of the head per edge, after its heads are read
    if b.drains[0].valid & b.drains[0].heads_read then
      found := false;
      for w: Slot do
        if !found & b.waiters[w].state = W_DETACHED & b.waiters[w].drain = 0 then
          found := true;
          slot := w;
        endif;
      end;
      if found then
        assert b.waiters[slot].depth >= b.drains[0].level "waiter below its walk level";
        assert share(b.waiters[slot].page, b.drains[0].page) >= b.drains[0].level "waiter on another path";
        if b.drains[0].final then
          if b.waiters[slot].reserve then n.reserved := n.reserved - 1; endif;
          n.free_count := n.free_count + 1;
          undefine n.waiters[slot];
          n.waiters[slot].state := W_RETURNING;
          n.waiters[slot].age := 0;
        elsif b.waiters[slot].depth = b.drains[0].level then
          assert b.waiters[slot].reserve "continuation without a reservation";
          n.released.valid := true;
          n.released.page := b.waiters[slot].page;
          n.released.level := b.drains[0].level + 1;
          if KEEP_CONTINUATION_SLOTS = 0 then n.free_count := n.free_count + 1; endif;
          undefine n.waiters[slot];
          n.waiters[slot].state := W_RETURNING;
          n.waiters[slot].age := 0;
        else
          assert n.entries[b.drains[0].walk].busy & n.entries[b.drains[0].walk].generation = b.drains[0].generation
            "survivor pushed back onto another walk";
          assert b.waiters[slot].depth >= n.entries[b.drains[0].walk].level "survivor pushed back below its walk level";
          n.waiters[slot].state := W_LIVE;
          n.waiters[slot].walk := b.drains[0].walk;
          undefine n.waiters[slot].drain;
          if FLAG_SURVIVORS = 1 & b.waiters[slot].depth < 3 then
            n.entries[b.drains[0].walk].may_release := true;
          endif;
        endif;
        if records_left(n, 0) = 0 then pop_drain(n); endif;
      elsif records_left(b, 0) = 0 then
        pop_drain(n);
      endif;
    endif;

    -- cmp to mrg: pre-compare against the entry flops before this edge
    n.mrg := b.cmp;
    if b.cmp.valid then
      for e: Entry do n.mrg.usable[e] := usable(b, e, b.cmp.page); end;
    endif;
    n.cmp := b.rd;

    -- sel: fills are not modelled; continuations go before misses
    clear_key(n.rd);
    if b.continuation.valid then
      n.rd.valid := true;
      n.rd.continuation := true;
      n.rd.page := b.continuation.page;
      n.rd.cached := b.continuation.level - 1;
      undefine n.continuation;
      n.continuation.valid := false;
    elsif page != 4 then
      n.rd.valid := true;
      n.rd.continuation := false;
      n.rd.page := page;
      n.rd.cached := cached;
    endif;

    -- the record read at the previous edge enters the continuation queue
    if b.released.valid then
      assert !n.continuation.valid "continuation queue overflow";
      n.continuation := b.released;
    endif;

    block := n;
  end;
end;

-- invariants

invariant "one walk per entry and consistent heads"
  forall w: Slot do
    block.waiters[w].state = W_LIVE ->
      (block.entries[block.waiters[w].walk].busy
       & block.waiters[w].depth >= block.entries[block.waiters[w].walk].level
       & share(block.waiters[w].page, block.entries[block.waiters[w].walk].page) >= block.waiters[w].depth)
  end;

invariant "waiters below s = 3 flag their walk"
  forall w: Slot do
    (block.waiters[w].state = W_LIVE & block.waiters[w].depth < 3) -> block.entries[block.waiters[w].walk].may_release
  end;

invariant "reservations match their waiters"
  block.reserved = sum_reserved();

invariant "slot count keeps the promised slots"
  KEEP_CONTINUATION_SLOTS = 1 -> block.free_count + promised(block) = slots_free(block);

invariant "slot count covers the held misses"
  KEEP_CONTINUATION_SLOTS = 1 -> block.free_count >= held(block);

invariant "every busy walk reads, waits or drains"
  forall e: Entry do
    block.entries[e].busy ->
      (block.entries[e].reading | block.entries[e].draining | queued_for_read(block, e)
       | (block.r_register.valid & block.r_register.walk = e))
  end;
