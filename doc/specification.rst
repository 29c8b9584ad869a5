Hoopoe-PTW specification
========================

Hoopoe-PTW is the page-table walk request merger of one I/O SMMU in a server processor that has four I/O SMMUs
with one walker each. It takes TLB misses, merges each with the in-flight walk that shares the deepest part of its
table path, walks stage-1 tables with a 4 KB granule (levels 0 to 3, 48-bit VA, 40-bit PA) over an AXI4 read port,
and returns translations on two response channels. It is one flat hard block, ``hoopoe_ptw``, in ASAP7 at 850 MHz,
with about 50,000 standard-cell instances and 19 SRAM macros. The ports, flit formats, registers and the rules
seen at them are given in the Hoopoe-PTW interface document.

The block accepts one miss per cycle between cache fills and returns two translations per cycle. A miss reaches
its first descriptor read within six cycles, or its merge within four, when nothing contends with it. Sustained
walks per memory round trip equal the depth of the walk table, which is set by the parameter ``WALK_DEPTH``. The
depth moves the block's size more than anything else. It is 50, the top's default, and the requirements accept
48 to 96. The RTL supports 48 to 64, because one 64-word macro holds the walks' read addresses, and ``axi_arid``
is $clog2(``WALK_DEPTH``) bits wide, which is 6 bits over that range.

Requests and responses use the level credit of the router ports in "FPGA Prototyping and Parameterised based
Resource Evaluation of Network on Chip Architecture", section V.A, with a skid of K = 3 flits because each
direction crosses the die in one cycle. The rule and its cycle diagrams are in the interface document.

Units
-----

============= ========================================================== ===========================================
Unit          Function                                                   Storage
============= ========================================================== ===========================================
intake        request port, skid buffer, credit output, field decode     IN register and 8-entry flop FIFO
walk cache    level-0 entries, level-1 and level-2 pointer caches,       16 x 46 flops, 4 fakeram7_64x21 and
              fills, invalidation scrub                                  4 fakeram7_64x28, 4 fakeram7_256x34 and
                                                                         4 fakeram7_256x32
walk table    match on context and VA prefix, deepest-prefix select,     context, VA[47:12], level, state, live
              allocation, reservations                                   list heads and bank toggle in flops
sequencer     AR issue (ID = walk index), R return, descriptor decode,   AR queue, next read addresses in one
              next level, fill requests, end of walk                     fakeregfile_64x64, R register, 4-entry
                                                                         fill queue
fan-out       waiter lists, drains, translations, continuations          2 fakeregfile_128x64 waiter banks, free
                                                                         vectors, drain queue, and per bank a
                                                                         2-entry continuation queue and a 2-entry
                                                                         survivor buffer
response      two response channels with credit                          4-place flop queue and output register
                                                                         per channel
registers     register port, enables, invalidation commands, counters,   cfg_clk flops, handshake synchronizers,
              clock-domain crossing                                      counters and snapshots on core_clk
============= ========================================================== ===========================================

The macros, clock gates and synchronizers are reached only through the wrappers ``sram_1rw`` (fakeram7 macros),
``sram_1r1w`` (fakeregfile macros), ``clock_gate`` (an ICG whose test enable is ``scan_en``), ``sync_2ff`` and
``reset_sync``. The project keeps its own behavioural models of the six macros. A fakeram7 read returns data one
edge after its enable. A fakeregfile read returns data one edge after its enable, and a read and a write of one
word at one edge return the old data.

Pipeline
--------

Edges are counted on ``core_clk`` from the edge that samples the request at the pin.

===== ===== ===============================================================================================
Edge  Stage Work
===== ===== ===============================================================================================
0     IN    flit registered beside the west pins
1     SEL   intake head, continuation, fill or scrub step selected
2     RD    index sampled by the 16 walk-cache macros, level-0 compare
3     CMP   tags compared beside each macro group, hit, way and pointer registered per level, key
            pre-compared with all walk-table entries
4     MRG   deepest-prefix select, join or allocate, entry flops written
5     ISS   AR register loaded, with a new walk's first address bypassing the table word
6           AR handshake at the port
===== ===== ===============================================================================================

An uncontended miss reaches its AR handshake at edge 6, or its merge at edge 4, with no spare cycle. MRG is a
one-cycle loop, because the next miss must see the walk that this one allocates. The pre-compare at CMP is
corrected at MRG for the entry written at the previous edge and for the level changes, detaches and frees made at
that edge. A fill that lands while a key is between RD and MRG can make that key allocate a walk that repeats
reads already made. This costs reads, not correctness, and is counted in REPEATED_WALKS.

Walk caches
-----------

The level-0 cache holds 16 fully associative entries of {valid, context, VA[47:39], level-1 table PA[39:12]} in
flops. The level-1 cache has 4 ways of 64 sets indexed by VA[35:30]. Its tag is {valid, context, VA[47:36]} in 21
bits and its data the level-2 table PA[39:12] in 28 bits. The level-2 cache has 4 ways of 256 sets indexed by
VA[28:21]. Its tag is {valid, context, VA[47:29]} in 28 of its 34 bits and its data the level-3 table PA[39:12] in
28 of its 32 bits, with the spare bits written as zero.

A lookup gives the deepest cached level c, which is the level whose table descriptor the cache holds, or none.
A table descriptor read at level k < 3 fills the level-k cache. A fill reads its set through the pipeline and
writes the way that already holds the tag, else the lowest-numbered invalid way, else the way that the cache's
victim counter names. Each cache has one victim counter for all its sets, a way number at levels 1 and 2 and an
entry number at level 0. It is 0 after a core reset and advances by one, wrapping to 0, at each fill that finds
every way valid and none holding its tag, a level-0 fill cancelled at the command edge included. Fills wait in the 4-entry fill queue, and a fill is dropped when the queue is full. Table descriptors' attribute bits
are not accumulated, and block descriptors are not cached.

The pointer macros have a single port. A fill or a scrub step selected at edge e reads its set at e+1 (RD) and
writes it at e+3 (MRG). SEL selects nothing at e+2, while the step is at RD, since a read selected there would
fall on the write. Work selected at e+1 reads at e+2 and meets nothing, and two fills are never selected at
consecutive edges. Each fill thus takes two SEL cycles, and the block accepts one miss per cycle only between
fills.

No set ever holds one tag in two ways. The next fill after one selected at edge e is selected at e+3 at the
earliest and reads its set at e+4, after the write at e+3, so every fill sees the tags that earlier fills wrote,
and it writes the way that already holds its tag. A level-0 fill compares its tag at SEL with the entries as
written by then, in the same order. Two walks that fill one tag, such as a walk counted in REPEATED_WALKS and the
walk that it repeats, or two walks of one page while merging is disabled, therefore write one way, the later over
the earlier. A lookup thus hits at most one way of each cache, and the OR of the ways' data under their hits is
that way's pointer.

The valid bits are in the macros' tag words, so they are undefined at power-up and survive a core reset alone.
After ``core_rst_n`` is released the block writes all tag words invalid, which takes 256 cycles with the
level-1 sets cleared in parallel, and only then raises INIT_DONE and allows ``tlb_req_credit``.

Walk table and merge
--------------------

Each entry holds its walk's context, VA[47:12] and the level whose descriptor the walk is fetching. A new key is
compared with all entries at four depths: context with VA[47:39], then VA[38:30], VA[29:21] and VA[20:12]. The
shared depth s with an entry is usable when s is at least the entry's level. If the deepest usable s exceeds c,
the miss joins that walk as a waiter at depth s. Otherwise it allocates a free entry that starts at level c+1, or
at level 0 from the table base when nothing is cached. Every miss is a waiter of some walk, the walk's own first
miss included, so all translations leave through the waiter banks.

At most one walk is usable at the deepest usable depth, so the select needs no priority among walks. If two
walks were usable at one depth, the later of them was allocated while the earlier was already usable for its key
at that depth or deeper, and that key would have joined instead. Levels only rise, and a mark stays until its
walk ends, so the argument holds at every later edge. An assertion in the RTL checks it.

The two metal-only ECO levels, ``hoopoe_ptw_metal_eco`` and ``hoopoe_ptw_fast_metal_eco``, add CTRL bit 2,
MERGE_DISABLE, so that merging can be turned off in the field if a merge fault is found. The base levels have no
such bit, and bit 2 of CTRL reads 0 there. The core's copy of the bit comes with the other enables in the CTRL
transfer, in a spare bit of the data that the crossing already holds. While it is set, a new miss at MRG
allocates whatever it finds usable, which is one more gate on the join decision, and a continuation decides as
before. The held entry then becomes the walk's, and the miss counts as an allocation for admission.

A miss that found a walk usable at a depth of at least its start level, so that it would have joined, allocates
its walk marked. Without the mark the select above would no longer be unique. After two misses of one page with
the bit set, both walks are usable at depth 3 for a continuation of that page, or for a miss once the bit is
clear again, and the join would link the new waiter into the lists of both walks. A marked walk is never usable,
so the argument above holds for the unmarked walks, which are the only ones that can be joined. The mark has its
usual effects. The walk fills no walk cache, and INV_BUSY waits for it and its translation, as the interface
document states. The bit adds no register to MRG or to the path from a miss to its read, so the one-cycle MRG
loop and the six edges from a miss to its AR handshake keep their cycles.

The fakeregfile_64x64 holds the next read address of each walk (the table address of its current level with that
level's index) in the word of the walk's index, its table word. Words 0 to 49 are used at a depth of 50. A new
walk's first read goes straight from the ISS register to the AR register when the AR register is free and no walk
waits. Otherwise the walk's address is written into its word and the walk joins the AR queue. A walk whose drain
has finished after a table descriptor writes its next address and joins the queue in the same way. A walk at ISS
takes the write port first, and a finished drain waits while any walk is at ISS, because the bypass is decided too
late to free the port. The queue's head reads its word one edge before the AR register loads. A walk reaches the
head one edge after its word is written at the earliest, and nothing writes the word of a walk that waits in the
queue, so no read meets a write of the same word.

Lists and release
-----------------

Each walk has one waiter list in each bank. The live heads are flops beside the entry, so a join is one write of
the new waiter record (its next pointer is the old head) and a head update at the MRG edge, and back-to-back joins
to one walk need no bypass. A new walk's first waiter goes to the bank that the allocation toggle names, a
single flop that advances at every allocation, continuations' included. The walk's later joins alternate between
the banks by a toggle flop in its entry, which starts at the other bank, and fall back to the other bank only when
one is full. A walk's waiters are therefore split evenly between the banks, and its release drains at two
translations per cycle, unless the joins of its own page interleave with those of another page in step with the
toggle (see Throughput). Bank b's translations leave on response channel b.

A waiter record has 64 bits: requester tag, VA[38:12], s, and the next pointer with its valid bit. The walk's
context and VA[47:39] come from its entry.

When a walk's level-k descriptor is taken, one edge changes the walk's level, or ends it, and detaches both live
lists. Joins committed at that edge belong to the detached lists, and joins after it are decided against the new
level. The detached heads go into the drain queue with the descriptor, for a table descriptor as for a final
one. The drain takes each record once, and reads it again only while the record's next place is full. Waiters
with s = k are released and waiters with s > k are pushed back
onto the live list of the same bank.

A table descriptor leaves both lists live when every waiter on them joined at s = 3 and no join reaches the walk
at that edge, because the drain would release none of them and push every one back. A flag in each entry records
a join at s < 3 and a survivor with s < 3 pushed back onto the walk, and is cleared when the lists detach. The
descriptor then goes into the drain queue with no heads, and the empty drain only sends the walk on to its next
read. With no other drain queued and no walk at ISS, its next AR handshake comes exactly 8 cycles after the R
handshake of the table descriptor, however many waiters it holds, where a drain of all of them would take about
one cycle for every two waiters more. The empty drain waits in the drain queue behind the drains queued ahead of
it, as any drain does. A walk reached through continuations therefore no longer waits at each table descriptor
for a drain of its own waiters.

The waiter banks' write port belongs to MRG. A survivor therefore waits in its bank's 2-entry survivor buffer
until MRG leaves the port free. While either buffer is full, SEL selects neither a continuation nor a new miss,
so the buffer soon empties.

A table descriptor at k < 3 fills the level-k cache and sends each released waiter back as a continuation from
level k+1 with that pointer. The released waiter's slot returns to its bank's free vector when the drain passes
the record to the continuation queue, and the continuation takes a slot again at MRG in the same way as a new
miss. When it joins, the slot is in the bank
that the walk's toggle names, and when it allocates, in the bank that the allocation toggle names, with the same
fall-back to the other bank when that one has no free slot. The waiters of a walk reached through continuations
therefore alternate between the banks as its own joins do, whatever bank they held before, and its release
drains at two translations per cycle. Survivors keep their slot and bank. The walk's next AR, and so
its next detach, waits until the drain of its previous detached lists has finished and the survivors are back on
its live list. Otherwise the next descriptor could return before a survivor is back, and the survivor would be
left on a list that no release reads. The next read address then goes through the walk's word and the AR queue.
One-read walks are not affected.

A page, a block or a fault ends the walk. Every waiter then gets the translation, with its own offset inside a
block, or the same fault. The entry and its AXI ID are freed at the edge that ends the walk, since the drain needs
only the detached heads and the final descriptor, which the drain queue holds.

The bank of a continuation is chosen at MRG, rather than each bank draining its own lists from the drain queue on
its own, for two reasons. Independent drains need a second read port on the 58-entry drain queue, or a copy of
each drain for each bank, which costs several walk entries' worth of cells. They also leave each page's waiters
in one bank, so that two pages' releases reach two per cycle only when their final descriptors return together.
The slot taken at MRG uses the free-slot candidates that new misses already use, and the continuation no longer
carries a slot number through the pipeline.

Deadlock rules
--------------

Nothing waits at MRG. A new miss leaves the intake FIFO for SEL only when both of these hold:

- A free unreserved entry and a waiter slot are held for it.
- The entries in use, reserved and held, together with the ended walks whose drain is still queued, number fewer
  than the drain queue's depth, ``WALK_DEPTH`` + 8 (58 at a depth of 50). A walk counts here from its allocation
  until its drain leaves the queue. The early free of a level-3 beat in the R register (see Throughput) applies
  to the first condition alone.

Otherwise it waits at the FIFO head while continuations and fills go ahead. The second condition gives each walk
that can end a place in the drain queue, which holds each queued drain's final descriptor and heads. R beats are
never refused, so a final beat that found the drain queue full would lose its waiters.

At MRG the held entry is allocated, or becomes the reservation of a join at s < 3, because such a waiter will later
need an entry of its own, or is returned after a join at s = 3. A released waiter keeps its reservation for its
continuation. Its slot goes back to the free vector, but the count of free slots that admission reads keeps it for
the continuation: the count falls when a new miss takes a slot at MRG and rises when a final translation frees
one, and a continuation's release and its take at MRG leave it unchanged. The free vectors therefore always hold
a slot for every continuation between its release and MRG, besides those held for new misses, and a continuation
always completes at MRG. If the drain passes a record to the continuation queue in the cycle before edge d, the
slot is free at edge d+1, reaches the free-slot candidates at d+2, and the continuation reaches MRG at d+4 at the
earliest. An assertion checks that the record that a drain holds is never in a free vector. At SEL a scrub step comes first,
then fills, then continuations, then new misses, and a fill is dropped when the fill queue is full. A drain waits
only for its bank's survivor buffer, its bank's 2-entry continuation queue and its response channel. The buffer
empties because SEL stops continuations and misses while it is full, the continuation queue empties because
every continuation completes at MRG, and the response channel empties while the TLB receivers return credit.

Invalidation
------------

The register side writes a command, and the core latches its fields and acknowledges the crossing at once.
Completion shows in the INV_BUSY status bit, so a cfg reset cannot pair an old acknowledgement with a new command.
A command takes effect at one core edge, the command edge. At that edge the level-0 entries that the command
covers are cleared. By context the command then scrubs the 256 sets of the level-2 cache, with the level-1 sets
cleared in parallel, one step for each set. Each step is followed by an empty SEL cycle (see Walk caches), so the
scrub keeps the core busy for about 513 cycles, during which lookups stall. By address one scrub step clears the
level-1 and level-2 entries that cover the VA. Fills of the command's context at SEL, RD or CMP are cancelled at
the command edge, and so is a fill that SEL takes from the fill queue at that edge, one edge later at RD, so none
of them writes after the clear. A level-0 fill cancelled at the command edge writes no part of its entry. A fill that writes a pointer cache at the command edge
itself is not stopped, because the scrub that follows clears it.

At the command edge every walk, key between SEL and MRG, continuation and queued drain of the command's context is
marked, for both kinds of command. An invalidation by address therefore marks more work than it needs, while its
clearing of the caches is exact. Whatever marked work starts is marked too, marked work fills nothing, and fills of
that context in the fill queue are dropped. Every flit already in a response queue or output register is marked as
well, whatever its context, because a flit carries no context. A marked walk takes no new joins. INV_BUSY falls
when the caches hold no matching entry, no marked work remains in the core and all marked flits have left their
ports. A translation held in a response queue by a withheld credit therefore keeps the command busy until it has
left.

Reset
-----

A core reset alone drops all walks and waiters, and the walk caches are cleared after it. Before a core reset
alone, software disables the block and waits until it is idle, so that no R beat of an earlier read can reach a
reused ID. ``core_rst_n`` also resets the interconnect's side of the AXI port. A cfg reset alone returns the
register port to its reset values, sends CTRL = 0 to the core and leaves walks running. At the metal-only ECO
levels that transfer also enables merging again. The interface document
states what each enable does when it changes and what each reset of one domain alone does at the ports.

Walk-table depth
----------------

The requirements estimate about 50,000 standard-cell instances, and the depth is set to come nearest that count
after placement. Synthesis at SS, with registers kept as written, gave these counts, and the depth of 64 was also
placed.

========== =================== ======================
Depth      Synthesized cells   Placed standard cells
========== =================== ======================
48         45,015              not placed
56         48,030              not placed
64         51,294              about 56,000
========== =================== ======================

Each entry costs about 390 cells, and placement added 9% at 64 (repair buffers and tie cells). A depth of 50 then
gives about (45,015 + 2 x 390) x 1.09 = 49,900 placed cells, nearer 50,000 than any other depth. The placed
figures for depths other than 64 are scaled from the ratio at 64.

The release rules of release 1.2 were counted again with the flow's own synthesis, which gave 44,036 cells at a
depth of 50 for release 1.0. The revised RTL gives 44,484 cells at 50 and 43,653 at 48, so an entry costs 415
cells and the change 448, a little more than one entry. The layout at 50 places 48,868 standard cells and at 48
would place about 48,000, so 50 stays nearest 50,000.

At a depth of 50 the AXI IDs run from 0 to 49 on 6 bits, words 0 to 49 of the fakeregfile_64x64 are used and
the drain queue holds 58 entries. The throughput expected at this depth is derived below.

Throughput
----------

The testbench's memory answers each read exactly R = 128 cycles after its AR handshake. With one-read walks
(distinct pages under cached level-2 pointers) and the table kept full by waiting misses, an entry is idle only
for the g cycles from its final R beat to the next AR handshake on it. Walks per round trip are then
``WALK_DEPTH`` x R / (R + g).

g follows from the stage table. The final beat is taken into the R register at edge t. A level-3 beat in the R
register always ends its walk, so SEL counts its entry as free at edge t+1, the edge that frees it, and admits the
waiting miss at that edge. The miss passes RD at t+2, CMP at t+3 and MRG at t+4, where it allocates the freed
entry, ISS at t+5, and its AR handshake is at t+6. Hence g = 6, and the expected figure at a depth of 50 is
50 x 128 / 134 = 47.8 against a limit of 0.95 x 50 = 47.5. If the entry were counted free only after the edge that
frees it, g would be 7 and the figure 50 x 128 / 135 = 47.4, below the limit. The margin is about 0.3 walks, so no
cycle may be added between the final R beat and the next AR.

The testbench prints these figures, with exactly these names.

============================ ====================================================================== ============
Figure                       Definition                                                             Limit
============================ ====================================================================== ============
``walks_per_round_trip``     one-read walks completed per 128 cycles in steady state                0.95 x depth
``walk_table_depth``         ``WALK_DEPTH``
``miss_to_read_cycles``      the largest over uncontended misses, from the edge that samples the    6 at most
                             request to the AR handshake
``misses_per_cycle``         misses accepted per cycle in a window with no fills                    0.99 at least
``translations_per_cycle``   from the first to the last translation of a release of 256 waiters     1.95 at least
                             split over several walks
``translations_per_cycle_``  as ``translations_per_cycle``, with the walk caches empty and the      1.95 at least
``cold``                     final walks reached through continuations
============================ ====================================================================== ============

``translations_per_cycle`` is measured on one-read walks under warm caches, with the memory answering each read
400 cycles after its handshake so that every waiter has joined before its walk's descriptor returns.

``translations_per_cycle_cold`` is measured in the same way with the walk caches empty, once after a core reset and
once after an invalidation of the context. A first miss starts a walk at level 0 that ends at level 1 in a 1 GB
block. Then 256 misses follow under the same level-0 entry, each page in a 1 GB region of its own, alternating
between pages. Each of them joins the level-0 walk at s = 0 with a reserved entry, so the first ``WALK_DEPTH`` - 1
of them join and the rest wait at the intake until the level-0 descriptor returns. That descriptor releases the
joined ones as continuations, which allocate each page's walk or join it, and the waiting misses then join those
walks directly, the last of them once a translation has freed a waiter slot. The figure is counted over the 256
from their first to their last translation, and the lowest of four releases is printed: two pages in turn, four
pages in turn, and two pages with three misses to the first for each miss to the second, each after a core reset,
and two pages in turn after an invalidation by context.

The released RTL gave 0.948 on this case. With two pages in turn, the continuations of each page sat in one bank
of the level-0 walk and kept it in their page's walk, which then drained them from that bank alone. Each page walk
also pushed all its waiters back at each table descriptor, one drain after another, so that with three misses to
one page for each to the other the larger walk fell about 170 cycles behind by its last read.

A walk keeps its survivors in their banks. When the joins of the walk's own page interleave with joins at a
smaller depth in step with its toggle (X1, Y1, X2, Y2 and so on, with X the walk's own page), every X sits in one
bank, and the walk's final release runs at one translation per cycle. One toggle for each join depth in each entry
would split each depth's waiters evenly. It is not built, and the case stays a known limit. Such a walk also reads
on only after the drain that released the other pages, which takes about one cycle for each continuation, so its
release comes after theirs, and a walk that holds waiters at s < 3 still drains all of them at each table
descriptor.

Throughput with merging off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the metal-only ECO levels with MERGE_DISABLE set, every miss from the intake takes a walk entry for a whole
walk. There is one walk and one translation per miss, and the reads per translation are the levels below the
deepest cached one, one under a cached level-2 pointer and four with nothing cached. A walk started in place of a
join fills nothing, so on cold caches only a walk that found no usable walk at its MRG edge fills the pointers of
its region, and later misses of the region start from the level that those fills reached.

The walk table then bounds the intake. Under a cached level-2 pointer each miss holds its entry from its MRG edge
until the edge after its final R beat, R + g cycles from one AR on the entry to the next, so misses are accepted
at ``WALK_DEPTH`` / (R + g) per cycle, 50 / 134 = 0.373 at R = 128, where they were one per cycle with merging.
Run merge_disable measures 0.372 on one page and holds the figure to within 1% of 0.373. Further misses wait at
the intake FIFO head, and the credit falls when the FIFO is full, as for a miss that finds the table full with
merging on. Translations leave at that same rate, far below two per cycle. Walks per round trip and the six
cycles from a miss to its read are unchanged, since one-read walks of distinct pages never merge and the bit adds
no cycle.

Clocks and resets
-----------------

``core_clk`` (850 MHz, 1.17647 ns) drives everything but the register port. ``cfg_clk`` (100 MHz) drives the
register port and its registers and is asynchronous to ``core_clk``. Commands and enables cross to ``core_clk`` by
a request and acknowledge handshake through ``sync_2ff`` with the data held stable, and counter reads cross back
the same way from a snapshot. STATUS bits cross through ``sync_2ff``. No other signal crosses.

``core_rst_n`` and ``cfg_rst_n`` are active low, one for each domain. Each is asserted asynchronously and released
through ``reset_sync`` in its own domain. The register side also takes ``core_rst_n`` through a ``reset_sync`` on
``cfg_clk``, whose output falls at the assertion. A crossing access is acknowledged only if that output and its
registered copy have stayed high since the request rose. Otherwise the register side withdraws the request, waits
for the core's acknowledgement to fall and the core to leave reset, and raises it again. The core takes a request
only at an edge that sees it high after the core has seen it low since its own reset. The register side withdraws
an acknowledged request only at the edge after ``reg_ack``, so without that condition a core reset shorter than a
``cfg_clk`` period just after ``reg_ack`` would let the core take the access again. After a core reset the
register side drops its request within two ``cfg_clk`` edges of seeing the assertion and raises none before the
third edge after the release, so the core sees it low before any request rises. Two registers sample the synchronizer's output
directly, ``reg_ack`` and its registered copy ``core_ready_registered``, and the rest of the handshake follows them
one edge later. An assertion close to a ``cfg_clk`` edge therefore leaves those two registers to resolve:
``reg_ack`` within the register port's output budget, and the copy within the ``cfg_clk`` period before the
handshake's state reads it. No MTBF is computed for them or for the synchronizers' first stages. The core
holds the counter snapshot through its reset and clears it at the first edge after, so that the word that
``reg_rdata`` loads cannot change at its loading edge. All other registers use the synchronized reset synchronously, so they
map to scan flops, since ASAP7 scan flops have no asynchronous reset. Datapath registers that need no reset
have none.

The modes are ``func`` and ``scan``. In scan mode both clocks run at 10 ns and ``scan_en`` is 1.

Test
----

The block has full scan. Every register except the synchronizer stages of ``sync_2ff`` and ``reset_sync`` is a
scan flop. The flops are swapped for scan flops after the floorplan, and eight chains are stitched by location
after a first global placement. Chains 0 to 6 hold ``core_clk`` flops and chain 7 ``cfg_clk`` flops, with
``scan_in`` and ``scan_out`` on the south edge. Scan shift runs at 100 MHz.

Clock gates are instantiated through ``clock_gate`` for each walk entry, each level-0 entry, each group of FIFO
slots and the counters, with the group's write enable as the gate enable. ``scan_en`` drives the test enable
of all gates, so the gated flops shift in scan mode.

Floorplan
---------

The outline is a 1.6:1 rectangle of W by H less its north-east corner of W/4 by H/3, which holds the I/O mesh
station. The core is the L-shape, 11/12 of W x H. The starting utilization is 52% of the L-shaped core, so

   W x H = (cell area + macro area) / 0.52 x 12/11.

The macros take 4,299 um2 and the first estimate of the cells is 8,000 um2. That gives W x H = 25,801 um2, so
H = 127.0 um and W = 203.2 um, with a notch of 50.8 by 42.3 um. The first synthesis with scan flops sets the cell
area, and so the outline, which is then fixed. Once released, the outline, every pin and the macros' places
stay as releases 1.0 and 1.1 have them. The floorplan reads them from a slot generated from that floorplan, so
that a revised netlist cannot move them, and the floorplan check holds the block to the slot.

=================== ===== ================ ========== ========================================================
Macro               Count Size (um)        Area (um2) Use
=================== ===== ================ ========== ========================================================
fakeram7_256x34     4     8.93 x 42.00     1,500.2    level-2 tags
fakeram7_256x32     4     8.36 x 42.00     1,404.5    level-2 pointers
fakeram7_64x21      4     5.51 x 11.20     246.8      level-1 tags
fakeram7_64x28      4     14.63 x 6.00     351.1      level-1 pointers
fakeregfile_64x64   1     8.36 x 28.00     234.1      walks' next read addresses
fakeregfile_128x64  2     8.36 x 33.60     561.8      waiter banks
total               19                     4,298.6
=================== ===== ================ ========== ========================================================

=================================== ==================================================================================
Region                              Contents
=================================== ==================================================================================
west edge                           TLB pins, with the IN registers, the intake FIFO and the response queues beside them
centre, west of the inside corner   walk-table flops and the MRG logic, the densest logic
north edge, west of the notch       level-2 cache, 8 macros as four mirrored tag and data pairs, each pair's pins
                                    facing a shared channel that holds that way's compare
east edge, south of the notch       level-1 cache, 8 small macros stacked with their pins facing west
inside corner                       sequencer and AXI registers, the fakeregfile_64x64, the fill queue
south edge                          the two waiter banks toward the west, since the fan-out feeds the west pins, the
                                    register port logic and its pins, clock, reset and scan pins
=================================== ==================================================================================

The level-2 pairs take 69.2 um of the 152.4 um of north edge west of the notch, which leaves about 20 um for
each pair's channel and halos. The level-1 stack is 68.8 um tall in the 84.7 um of east edge south of the notch.
Each arm registers its own compare results, so only hit, way and a 28-bit pointer per level cross the inside
corner.

The fakeram7 and fakeregfile macros have all signal pins on one side, on M4 (the west side in orientation R0).
Each macro is oriented so that this side faces the logic that uses it, with a halo around it and a pin channel in
front of its pin side. The level-2 tag macro of each pair is mirrored to face its data macro.

================================ ======================================== ==== ==============
Interface                        Edge                                     Pins Edge length
================================ ======================================== ==== ==============
TLB request and responses        west                                     230  127.0 um
AXI read port                    the notch's inner edges, facing the mesh 123  93.1 um
                                 station
register port, clocks, resets,   south                                    96   203.2 um
scan
================================ ======================================== ==== ==============

Power grid
----------

The grid has M1 followpin rails and M2 rails in the rows, M5 and M6 straps over the cells, and M5 straps over
each macro's M4 supply pins. M8 and M9 straps run across the L-shape, and the block's supply pins are on M9. M7
carries signals only, so its tracks are lost only to the via stacks from M6 to M8. Signals are routed on M1 to M7.
M8 and M9 carry nothing but supply, so they are covered densely with both rails interleaved: M9 straps of 2 um
(the deck's widest) on a 6 um pitch, aligned so that a pair lies over the level-1 stack, and over each M6 strap an
M8 strap of 1.7 um of its own rail, so that both rails have M6 and M8 over every macro. The M6 straps of the two
rails stand 2.7 um apart, and the macros' M5 straps stand at 1.35 um. M8 stays under 1.805 um, the width at which
the kit asks for two cuts in every via from below, because the stacks from M6 to M8 are single cuts on every
second M7 track.

Static IR drop is at most 3% of the supply per rail at the typical corner, which is 21 mV at 0.7 V. It is signed
off at the block's boundary, as the timing is signed off at the port budgets. The analysis feeds each rail over
the block's M9 supply pins, and the drop from the chip's bumps to those pins is the chip's share, which adds to
the block's own. The integration notes give an estimate of the whole drop for an assumed bump array.

The analysis adds 3.5 mW for each 256-word macro, 1.5 mW for each 64-word macro and 5 mW for each 1R1W macro
(55 mW for the 19 macros) to the power of each macro's own Liberty view, which gives about 108 mW of macro power
in all. The analysis is therefore pessimistic by the Liberty part, and that pessimism is kept. The cells' power
comes from the activity of the testbench's sustained workload.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with TT for power and IR drop.
Constraints are written in ps, by mode and by interface.

============= =========== ================== ================
Clock         Period (ps) Setup uncertainty  Hold uncertainty
============= =========== ================== ================
core_clk      1,176.47    35 ps              8 ps
cfg_clk       10,000      300 ps             8 ps
both, scan    10,000      300 ps             8 ps
============= =========== ================== ================

============================ ============ ============= ==================================================
Ports                        Input delay  Output delay  Left inside the block
============================ ============ ============= ==================================================
``tlb_``                     590 ps       530 ps        551 ps in, 611 ps out
``axi_``                     470 ps       470 ps        671 ps each way
``reg_``                     4.5 ns       4.5 ns        5.2 ns each way
every port, scan mode only   4.5 ns       4.5 ns        5.2 ns each way
============================ ============ ============= ==================================================

The last column is the period less the port delay and the setup uncertainty. Port delays are taken from the mean
clock arrival at the port registers, which sit beside their pins. Each port is driven by a BUFx2_ASAP7_75t_R and
loaded with 4 fF in every mode. The scan ports are budgeted only in scan mode. Inside the block every input
other than a clock meets one buffer, which timing repair may not remove, and every output is driven by one.

Cells and nets have 5% OCV, early and late. The macros have only a typical view, so they are derated by 10%
early and late at every corner, and figures that rest on them are estimates. Their read data then arrives
218 ps x 1.1 = 240 ps after the clock, and their inputs need 50 ps x 1.1 = 55 ps of setup. That leaves about
900 ps at CMP for the wire from the macros, the tag compare and the register, and is why the compare sits beside
each macro group. The paths between the two clocks are bounded by a maximum delay of one ``core_clk`` period,
without clock latency, and are not checked for hold. They are not cut, because the handshake relies on the held
data arriving before the synchronized request.

ECO strategy
------------

A late kit revision bans the fractional-drive inverters (INVxp33 and INVxp67 at every Vt) and all SLVT flip-flops
and clock gates, and raises the wire capacitance of M1 to M7 by 12%. The ECO starts from the frozen routed
database. It replaces the banned cells, applies the 12% in the revised kit's rules, repairs by sizing and
buffering, and routes incrementally. Outline, pins and macros stay untouched, and at most 5% of the standard-cell
instances may be added, removed, resized or moved. The frozen design's RTL and scripts stay as they are. The ECO
is a script on its database and has its own sign-off configuration with the same limits.

The frozen block keeps the three banned classes under 2% of its instances, counted at every layout, which leaves
at least 3% for repairs. From the first full pass each routed layout is also timed with 12% more capacitance on
M1 to M7, to count the repairs that the ECO will need. SLVT cells are at most 35% of instances, and flops and clock
gates come from RVT or LVT unless a path needs SLVT.

The kit preparation of the frozen flow already bars the fractional-drive inverters, and the flow reads no SLVT
library, so the frozen block holds no banned instance. At the revised capacitance no setup, hold, slew or
capacitance check fails, so the ECO swaps and repairs nothing, and its database equals the frozen one. Its
sign-off is still run whole, with the revised Liberty and extraction rules, and the scripts' repair path is
tested on planted banned cells and on a larger capacitance.

Spare cells
-----------

Both grades carry spare cells in their base layers, so that a functional fix after tape-out changes only metal
and vias. The spares stand in clusters, one on each point of a grid over the whole core, and every cluster holds
the same cells.

The plan is sized for a change of the size of MERGE_DISABLE (CTRL bit 2), the first fix that it must carry. In the
``cfg_clk`` domain at the register block such a change takes a flop for the register bit, with its write enable,
reset and read-back in about four gates. In the ``core_clk`` domain it takes a flop for the core's copy, with its
load and reset in about three gates, and a gate on a decision elsewhere, here the join decision at MRG, with an
inverter for the bit's polarity. A cluster holds two flops and nine gates, so that one domain's part of such a
change comes from one cluster and leaves a flop and five gates there for a second fix.

A fix must not need a long route across a macro row or round the notch, so every register lies within 25 um of
wire of a cluster, counted as the Manhattan distance between the centre of the register and that of the cluster.
A spare gate then adds at most 50 um of wire to a path, about 4.3 fF on each side of the gate at 0.173 fF/um. At
SS an x2 LVT driver takes about 2.5 ps for each fF, so the two wires cost about 25 ps besides the gate's own 20 to
25 ps. A fix on a path with less margin, such as the join decision in the MRG loop, takes its gate from the
cluster that stands in that logic.

======== ======================= ===== ================================== ==========================================
Role     Cell                    Count Inputs                             Use
======== ======================= ===== ================================== ==========================================
flop     SDFHx1_ASAP7_75t_R      2     D, SE, SI low, CLK on the tree     a register bit, in the design's own scan
                                                                          flop
nand2    NAND2x1_ASAP7_75t_L     1     high                               general logic, at the smallest whole drive
nor2     NOR2x1_ASAP7_75t_L      1     low                                general logic, at the smallest whole drive
and2     AND2x2_ASAP7_75t_L      1     high                               a gate on a decision: its 0.5 fF input
                                                                          loads the decision's net little, and its
                                                                          x2 output stage drives the net's fan-out
or2      OR2x2_ASAP7_75t_L       1     low                                as and2, for the other polarity
inv      INVx2_ASAP7_75t_L       2     low                                the polarity of a bit that fans out
aoi22    AOI22x1_ASAP7_75t_L     1     A1, B1 low, A2, B2 high            a register's hold and load, or a term
                                                                          added to existing logic
oai22    OAI22x1_ASAP7_75t_L     1     A1, B1 high, A2, B2 low            as aoi22, for the other polarity
buf      BUFx4_ASAP7_75t_L       1     low                                a new net that is long or fans out
tiehi    TIEHIx1_ASAP7_75t_R     1                                        the cluster's tie-high net
tielo    TIELOx1_ASAP7_75t_R     1                                        the cluster's tie-low net
======== ======================= ===== ================================== ==========================================

A cluster takes 1.68 um2 on two cell rows, about 3.2 um wide. The gates are LVT, so that a spare on a critical
path, the MRG loop of either grade included, switches as fast as the logic that repair leaves there. The flops
and the tie cells are RVT, like most of the block's registers, because a spare flop starts a path and its bit
seldom changes. No spare is a fractional-drive inverter or an SLVT flop, latch or clock gate, so every spare is
legal under the kit revision, and the kit-update ECO swaps none of them.

Every input is tied and every output is left open, except that the flops' clock pins are on the clock tree.
Each cluster has its own tie nets. The inputs are tied so that a fix can take one input of a gate and the gate
passes it: NAND2 and AND2 high, NOR2, OR2, the inverters and the buffer low, and AOI22 and OAI22 so that A1 or B1
alone inverts and both together give a NOR2 or a NAND2. A fix that needs another value finds the other tie net in
the same cluster.

The spare flops are clocked from the leaves of the clock trees. At placement their clock pins are on the clock's
root net. The trees are built without them, as without the macros, and each spare flop then joins the nearest
leaf of its clock's tree. As sinks of the tree builder they moved its leaves so that all 22 macro clock buffers of
the speed grade arrived 9 to 14 ps away from the registers of their leaves, where without them 18 to 22 of the 22
come within 6 ps (run 35). A fix that uses a spare flop needs no new wire to a leaf of the tree, which would load
that leaf and shift the skew of its registers in a way that metal alone cannot balance again. The cost is two
clock pins of 0.46 fF on a leaf of up to 24 registers, and 88 pins in all, under 1% of the load of the trees. A
clock pin tied low would keep the flops off the trees, but the timer counts such a flop as an unclocked register.
The flow's check of the constraints fails on it, and the sign-off's asks for the same clean check. The second
flop of each cluster whose grid point lies within half a pitch of the box of the ``cfg_clk`` registers is clocked
from ``cfg_clk``, so that a fix in the register block finds a flop of its own domain close by. All other spare
flops are on ``core_clk``.

The spare flops sit on no scan chain. The chains are stitched by location after the first global placement,
before the spares are placed, and a spare on a chain would test nothing of the function, since its data input is
tied and its output unread. Its chain wires would also bind it to its neighbours in the base layers. A fix that
uses a spare flop can put it on the nearest chain in metal (SE to ``scan_en``, SI from a chain's flop, and its
QN to that flop's successor), since it is a scan flop. The scan shift check counts the netlist's scan flops less
the spares.

Grid
~~~~

The grid rows stand 21.6 um (80 cell rows) apart, from 10.8 um above the core's south edge, each on the boundary
between the two cell rows that its clusters take. Along a grid row, each span that both cell rows share between
the core's edges, the notch and the macros' halos is cut into the fewest equal parts no longer than 27 um, and a
cluster stands in the middle of each part. A register inside a span is then at most 27/2 + 21.6/2 = 24.3 um from
the cluster of its part. The cell rows are cut at the macros' halos, so each channel of the level-2 row, the
strips at the row's ends and the waiter banks' channel get clusters of their own. The two clusters of the waiter
banks' channel stand at its south and north ends rather than on grid rows 1 and 2, because in its middle they took
the room in which the banks' write data gets its hold buffers. With them there the speed grade's write data lost
21 to 39 ps in three builds, and at most 3 ps in the three builds with them at the ends or left out (run 35). At
the ends the channel's registers stay within 25 um of them. A cluster stands within 2.7 um of its point in x and
in y, where tap cells or the end of a span leave room for it.

========= ============= ====================================================================== ========
Grid rows y (um)        Spans (x in um)                                                        Clusters
========= ============= ====================================================================== ========
1, 2      11.88, 33.48  1.08 to 24.62 west of the waiter banks, 37.04 to 43.74 between them,   8 each
                        56.16 to 199.31 from the banks to the level-1 stack
3, 4      55.08, 76.68  1.08 to 156.87 from the west edge to the table word's macro, 169.29 to 8 each
                        199.31 from it to the level-1 stack
5, 6      98.28, 119.88 1.08 to 7.02 west of the level-2 row, its four channels, and 145.26 to  6 each
                        154.93 between the row and the notch
========= ============= ====================================================================== ========

The south arm, under the notch, holds the clusters of columns 7 and 8 of grid rows 1 to 4, and the west arm, beside
the notch, the twelve clusters of grid rows 5 and 6, one in each channel and strip. Clusters are named by grid row
and by column from the west, such as r3c3, and each cell by its cluster, role and number, such as
``spare_r3c3_nand2_0``. The tie nets are ``spare_r3c3_tiehi`` and ``spare_r3c3_tielo``.

Count and keeping
~~~~~~~~~~~~~~~~~

The grid holds 44 clusters in both grades, since the speed grade's cell rows are the block's: 572 spare cells
(88 flops, 396 gates and 88 tie cells) in 73.8 um2.

=============================================== =================== ===================
Figure at placement (run 35)                    ``hoopoe_ptw``      ``hoopoe_ptw_fast``
=============================================== =================== ===================
spare cells among the standard cells            572 of 49,232       572 of 49,215
share of the standard cells' area               0.85%               0.85%
utilization, with the spares                    54.0%               54.1%
utilization of release 1.2 (run 31)             53.7%               53.8%
farthest register from a cluster                23.5 um             23.2 um
farthest ``cfg_clk`` register from a            22.0 um             21.2 um
``cfg_clk`` spare flop
clusters with a ``cfg_clk`` flop                r1c3, r1c4, r2c3,   r1c4, r1c5, r2c4,
                                                r2c4                r2c5
=============================================== =================== ===================

The speed grade's register block lies further east than the block's, so other clusters hold its ``cfg_clk``
flops. For MERGE_DISABLE, the flops of CTRL lie within 8 um of the ``cfg_clk`` flop of r2c4 in the block and
within 19 um of that of r1c4 in the grade, and the core's copies of ENABLE and CACHE_ENABLE within 7 and 15 um of
a cluster. The gate on the join decision can come from r3c3 or r4c3, which stand among the walk table's
allocation and free-entry registers (``active``, ``free_entry``), all within 18 um of one of them in both grades.

Placing the spares costs no class of paths more than 1.1 ps at placement in either grade (run 35). At the end of
the flow the classes of two builds that differ only in the tie nets of a few spare pins differ by up to 45 ps in
the grade and 83 ps in the block, so a loss there is put down to the spares only where it recurs from build to
build. The one that
recurred, at the waiter banks' write data, moved that channel's clusters to its ends.

The spares are placed after global placement and timing repair, before detailed placement, which then legalizes
the other cells around them. They are fixed in place and marked dont_touch with their tie nets, so that no later
placement moves them and no repair resizes, removes, buffers or uses them. The clock tree script lifts the
flops' dont_touch while it moves their clock pins and sets it again. The floorplan check holds the spares' count,
cells, ties, clocks and places to this section, and every register to its distance from a cluster.

Metal-only ECO
--------------

A functional fix after tape-out is built as a metal-only ECO on the tape-out database of each grade: for the
block the kit-update ECO's final database at the revised views, for the speed grade its own final database. No
tool computes a functional patch, so a script derives it. The patched RTL is synthesized with the grade's own
settings, and both netlists are simulated on random register and input values (65,536 patterns), with the
registers paired by name and the new registers at their reset values where the start netlist is compared to
the patch.

The patch is searched from the new registers outwards. A patched net that, with the new registers at reset,
equals a start net takes over that net's loads, where that sets compare points right and sets none wrong. Only
the root of a buffer tree that carries the signal moves its loads, so the tree carries the new signal and keeps
its drive. A start net whose loads all need one new value, shown by forcing the net to 0 and to 1, is rectified
on its own. The new logic of each moved net is built from the start net that it replaces and the new registers'
outputs where one gate serves (an AND, an OR or a select), and from the patched netlist's cone where none does.
It reads no start net after a moved pin and no other moved net's logic, unless that costs more than eight gates,
so that the patch does not run in series through the start's gates, and it reads an input behind the input's
buffer. The logic is mapped onto the masters of the
free spares, each spare gate is taken nearest the median of the pins that it joins, and each new register takes
a spare flop of its own clock, which keeps the leaf that it hangs on. The layout sized each start net's driver for
its own loads, so a spare input more than 40 um from its start net's driver reads the net through the free spare
buffer nearest that driver, which then drives the long wire; the far inputs of one net share its buffer. The patched start netlist is checked on
three fresh sets of patterns, a failing pattern joins the next round, and the equivalence checker proves it
against the patched netlist. The script's own SAT proof of all reached compare points gave no answer within its
time on either grade, so that proof is left to the equivalence check and to sign-off.

The routing step connects the spares' pins, moves the loads, reroutes every touched net and the tie nets that
the spares leave, and checks that no cell was added, removed, resized or moved, fill included. A spare flop's
clock pin stays on its own leaf.

======================================  ========================  =============================  =============================
Patch of MERGE_DISABLE                  ``hoopoe_ptw_metal_eco``  ``hoopoe_ptw_fast_metal_eco``  ``hoopoe_ptw_fast_metal_eco``
                                        (runs 37, 38)             (runs 37, 38)                  decisions kept (run 39)
======================================  ========================  =============================  =============================
spare cells used                        42 (2 flops, 40 gates)    119 (2 flops, 117 gates)       30 (2 flops, 28 gates)
pins moved onto new nets                15                        54                             5
cells added, removed, resized or moved  0                         0                              0
setup WNS at SS after routing           +40.1 ps                  -815.6 ps (1,284 endpoints)    +23.9 ps
hold WNS at FF after routing            +13.7 ps                  +11.5 ps                       +11.6 ps
setup and hold WNS at sign-off          +66.3 ps, +5.9 ps         -783.1 ps, +11.2 ps; fails     +39.5 ps, +11.0 ps
======================================  ========================  =============================  =============================

In the block the join decision and the allocation that follows it are single nets of the start netlist, and the
patch gates them where the change asks. In the speed grade as first built with spares, the same decisions are
spread over restructured copies by the end of placement (a patch of the placed netlist also needs 115 spares,
run 38), so no start net carries the old join. The patch then copies the patched netlist's cones of up to 52
gates from spares spread over the die, and its worst path runs through eleven spare gates (924 ps at SS) where
the start leaves 108 ps. The grade therefore keeps the join and page-join decisions and the allocation's mark as
single nets through synthesis and repair (Speed grade, below), and its patch then gates them at one place, as in
the block (run 39).

Speed grade
-----------

``hoopoe_ptw_fast`` is the same RTL, testbench and pin plan closed with ``core_clk`` at 1.0 GHz (1,000 ps), on the
kit as the revision left it. It is a second implementation that drops into the block's slot on the I/O die, so its
outline, notch, pins, pin order, macro placement, grid and clock structure are the block's. The floorplan takes
the outline and each pin's layer and place from the block's floorplan, and the macros then stand where the same
steps put them. ``cfg_clk``, scan shift, the port budgets in ns, the drivers and loads, the corners and the drop
limit are the block's.

============================ ============ ============= ==================================================
Ports at 1.0 GHz             Input delay  Output delay  Left inside the block
============================ ============ ============= ==================================================
``tlb_``                     590 ps       530 ps        375 ps in, 435 ps out
``axi_``                     470 ps       470 ps        495 ps each way
============================ ============ ============= ==================================================

The grade keeps three nets as single nets for metal-only changes: the join decision, the page-join decision and
the mark that an allocation carries into its walk entry (``u_core.u_walk_table.mrg_join``,
``u_core.u_walk_table.mrg_join_page``, ``u_core.mrg_marked``). Synthesis gives them no buffers and merges no logic
across them, and the layout holds their drivers through every repair, which may still buffer the nets. The block
needs no such setting, since its decisions stay single nets unaided.

The grade's hold repair after detailed routing keeps 20 ps, where the block's keeps 5 ps. The scan constraints
count the port budgets from the register whose clock arrival is nearest the mean, and the sign-off picks that
register on its own extraction, which moved a scan input's launch 13.7 ps earlier at FF than the flow's choice.

The grade maps to LVT and RVT, and to SLVT for combinational cells only, since the revised kit has no SLVT
flip-flop, scan flop, latch or clock gate. SLVT cells stay at most 35% of instances and no banned cell is used. The
wires are extracted with the revised rules (12% more capacitance on M1 to M7), and the drop analysis takes the
macro powers scaled with the access rate by 1000/850: 4.12 mW for each 256-word macro, 1.76 mW for each 64-word
macro and 5.88 mW for each 1R1W macro, 64.7 mW for the 19 macros. The testbench runs unchanged at a 1.0 ns
period.

Verification
------------

Model checking
~~~~~~~~~~~~~~

The merge, release, reservation and invalidation rules were model-checked in Murphi before the walk-table and
fan-out RTL was written, in two models that ``make model`` builds and runs outside CI, and the models were checked
again when continuations began to take their waiter slot at MRG and a table descriptor began to leave lists live. A
model that runs past five minutes, or finds any error or deadlock, fails the target.

The message model treats the walk table, the waiter lists, the drain queue, continuations, fills and invalidation
as messages, and a message that a state does not expect is an error. It asserts that every translation is of its
waiter's own page and ends at the right level with the right kind, that no stale translation leaves after its
invalidation has completed, that no survivor is pushed back onto a free entry or another walk, that reservations
match their waiters, that reserved and held entries are free and that the drain queue never overflows. A released
waiter's slot is free as soon as the drain takes its record, and its continuation takes any free slot at MRG. One
new miss can pass the continuation at SEL while its record is on the way to the continuation queue. The model
asserts that every key at MRG, continuation or new miss, finds a free slot, and that the count of free slots that
admission reads equals the free slots less those promised to continuations and is never below the misses held
between SEL and MRG.

The pipeline model follows SEL, RD, CMP, MRG, ISS, the R register and the drain one core edge at a time, with the
walk table, the waiter slots, the table word's port order and only the stalls and bypasses of the plan. It asserts
that MRG decides on the corrected pre-compare, that each entry holds one walk with consistent live heads, that
every join or allocation has its held entry and waiter slot, that no queue or buffer overflows and that every busy
walk is reading, waiting or draining. A record that the drain takes at edge e passes to the continuation queue at
edge d = e+1, its slot reaches the free-slot candidates at d+2 and the continuation reaches MRG at d+4 at the
earliest, as the deadlock rules state. The first MRG that can take the slot is at d+3. The continuation then takes
a slot among the candidates as a new miss does. The model asserts that every key at MRG finds a free candidate, and
that the slot count equals the free slots, counting those on their way to the candidates, less the slots promised
to continuations between the drain and MRG, and is never below the misses held. It finds deadlock in a quiet mode,
in which misses stop and memory answers at once, so that a busy state that cannot move is flagged.

Both models keep a walk's lists live at a table descriptor, and queue an empty drain that only sends the walk on to
its next read, when the walk's flag shows no join and no survivor pushed back at s < 3 since its lists last
detached. In the pipeline model a join that reaches the walk at the descriptor's edge also makes the lists detach.
Both models assert that the walk of every live waiter at s < 3 has its flag set.

=============================== ====================================== ====================== ========= ======
Model                           Size                                   Checks                 States    Time
=============================== ====================================== ====================== ========= ======
message model                   3 walk entries, 4 waiter slots,        assertions and         3,810,232 157 s
                                2 contexts, no invalidation            deadlock
message model with invalidation 2 walk entries, 2 waiter slots,        assertions, deadlock   1,265,266 60 s
                                2 contexts                             and every miss
                                                                       eventually answered
pipeline model                  2 walk entries, 3 waiter slots in one  assertions and         4,234,510 124 s
                                bank, one context                      deadlock
metal-only ECO levels           message model, 2 walk entries,         as in the rows above,  417,004   82 s
                                4 waiter slots, 2 contexts             and at most one usable
                                                                       walk at each depth of
                                                                       every key

                                message model with invalidation,                              951,535   152 s
                                2 walk entries, 2 waiter slots,
                                1 context

                                pipeline model, 2 walk entries,                               1,078,334 115 s
                                2 waiter slots in one bank
=============================== ====================================== ====================== ========= ======

The figures are from one run of ``make model THREADS=2`` on two cores, and those of the metal-only ECO levels
from one run of ``make metal-model THREADS=1`` on one core shared with other work.

Both models are cut down to finish in five minutes, and they leave out the following.

- The message model holds one key between SEL and MRG. Its two banks are one pool of four slots with one response
  queue, its walk caches may hit at any cached level and remember only whether a line may be stale, and it has no
  response credit. With invalidation it did not finish in five minutes at three entries and four slots, so
  invalidation and liveness are checked at two entries and two slots only.
- The pipeline model has no fills, no invalidation and no response credit, and its continuations do not look up
  the walk caches.
- Neither model has the bank toggles, the allocation toggle or the fall-back to the other bank. A key falls back
  whenever its own bank has no free slot, so it finds a slot while either bank has one, and one pool checks the
  slot count exactly. Which bank a continuation takes, and so the rate of its walk's release, is measured only by
  ``translations_per_cycle_cold``.
- Neither model has the survivor buffers, the bubble after a fill or the 2-entry continuation queues of the
  design. Their continuation and fill queues hold one entry each, and SEL never stalls a continuation in the
  pipeline model, so its drain never holds a record for a full continuation queue.
- The credit rule is not modelled, since the proof in the interface document covers it.
- At the metal-only ECO levels a new miss may find MERGE_DISABLE set at any MRG, which adds 50 to 80% to the
  states. All three runs therefore have two walk entries, the pipeline model two waiter slots and the message
  model with invalidation one context. The three-entry cases of the deadlock rules, and invalidation beside the
  work of another context, are checked only with merging on, by the runs above.

Where the plan left a choice open, the models take these decisions. In the message model an invalidation by address
matches work of the command's context with the command's VA[47:39]. The design marks all work of the context, which
is a superset. Completion waits for marked work only. The pipeline model keeps the planned table word, which holds
the released heads beside the table address, with R-beat writes first and allocation writes in a 2-entry buffer,
and its drain reads the word before AR-queue lookups. The design carries the heads in the drain queue instead, so
its drain never reads the word. The pipeline model returns the slot of a final translation through the same three
edges as a released waiter's slot and raises the slot count at the edge that takes the record, the earliest that
the drain can. A miss admitted on that count at the next edge reaches MRG at the first edge at which the slot is a
candidate, so there is no margin. With four edges from the take to the candidates the model finds a join without
its held slot, so the count must not rise more than three edges before the slot reaches the candidates.

With the rule that a walk's next AR waits for the drain of its previous lists turned off, the message model finds a
walk whose level-2 descriptor kept its lists live and whose level-3 beat ends it while that empty drain is still
queued. The drain then finishes for a freed entry and would send it on to a read. Before lists were kept live, the
case found was a survivor pushed back onto the freed entry, whose miss was never answered. With the drain-queue
condition of admission turned off, a fourth miss is admitted while two entries are in use and one ended walk waits
to drain, and the drain queue overflows. The survivor case and the overflow are testbench runs, listed in the
design review document. At its size the pipeline model finds neither failure.

With the slot count turned off, so that a continuation's release raises it and its take at MRG lowers it, both
models find a key at MRG with no free slot. In the message model the pool is full when a descriptor releases a
waiter. A new miss passes its continuation at SEL and takes the freed slot, and the continuation then reaches MRG
with none. In the pipeline model a walk holds two waiters at s = 3 and one at its own level in the three slots, and
its descriptor releases that one. The continuation takes the last free slot at MRG at the edge at which the walk's
level-3 beat in the R register frees its entry, and SEL admits a new miss at that edge on the count that the
continuation is using. Three edges later that miss reaches MRG while the slots of the walk's two final translations
are still on their way to the candidates. This case is not yet a testbench run.

With survivors left out of the flag, both models find a survivor at s < 3 pushed back onto a walk whose flag is
clear, which the walk's next table descriptor would leave on its live lists below the walk's level, never released.
With the join at the descriptor's edge left out, the pipeline model finds a miss that joins at s = 2 at MRG at the
edge that takes the walk's level-2 descriptor. The lists stay live, and the waiter is left below the walk's level.
Neither case is listed as a testbench run yet.

All these variants, and the four-edge return, stay in the models behind a switch or constant, and
``make -C model unfixed`` fails unless each of them fails. The pipeline model also raised a hazard, a walk in the
AR queue that reads its word at the edge that writes it and so gets the old address. The design cannot have it,
because a walk reaches the AR queue's head one edge after its word is written and nothing writes the word of a
waiting walk.

At the metal-only ECO levels a patch of the models adds MERGE_DISABLE, and ``make metal-model`` runs them on the
patched copy. The bit is read only at MRG, and a CTRL write can change it at any edge, so the models keep no copy
of it and let every new miss at MRG find it either set or clear. A miss that finds it set allocates, and its walk
is marked if the miss would have joined. As in the design, no key joins a marked walk, where the released message
model also let keys join walks that an invalidation had marked. The pipeline model takes the admission count from
the join at s = 3, as the RTL does, and the bit gates that join too. Both models assert that at most one unmarked
walk is usable at each depth for every key. With the mark left out, both find two misses of one page on cold
caches, the second reaching MRG with the bit set, which leave two unmarked level-0 walks of the page usable at
every depth. A later join of that page would be linked into the lists of both. With the join at s = 3 left
ungated, the pipeline model finds the same two misses, and the second walk is not counted, so the count falls
below the walks in use. Both variants stay behind a switch, and ``make metal-model`` fails unless each fails. The
merge_disable run has this case, with the bit cleared while walks of one page run.

Testbench
~~~~~~~~~

The self-checking SystemVerilog testbench is written from this specification and the interface document, not from
the RTL. It computes each expected response with its own reference function from its memory image, and keeps the
mapping before a remap so that an old translation is accepted while an invalidation that covers it is busy. A
Python reference model computes translations and faults from a page-table memory image, and is checked against
translations worked by hand from a small image. MERGE_DISABLE changes no translation, only which walk answers a
miss, so the model serves the metal-only ECO levels unchanged, and their testbench checks walks and joins from
the counters.

In every run the scoreboard checks every field of every response and that each miss is answered exactly once.
Table pages are spread over the whole PA range, so that every bit of a stored table pointer is 0 in some tables
and 1 in others.
The TLB sender launches only on the credit registered at the edge before. The TLB receivers raise credit by the
rule and fail on overflow, and they hold exactly three places, except in the workload run, where they hold four
so that they can take a flit every cycle. The memory checks that an AR request is held until it is accepted, is
aligned and never reuses an outstanding ID. The testbench also checks that no control output is unknown and that
the outputs are low in reset, and at the end of each run it compares the counters with its own counts. The runs
are these ten, at 850 MHz for the block and at 1.0 GHz for the speed grade, with the same seeds. The testbench of
the metal-only ECO levels adds the eleventh, merge_disable, and in its run resets CTRL reads 7 after a write of
all ones.

============= ====== ==================================================================================================
Run           Seeds  Cases
============= ====== ==================================================================================================
workload      1      The six figures of the throughput section, with the memory's latency fixed at 128 cycles for
                     ``walks_per_round_trip`` and at 400 cycles for both releases. Each pattern of the cold release
                     follows a core reset, and the two-page pattern runs once more after an invalidation by context,
                     with reads, walks and joins counted exactly. Then 3,000 mixed misses over four contexts with
                     out-of-order memory, which give the activity for power.
merge         1      Six level-2 tags filled into one set after the start-up core reset, whose fifth and sixth must
                     replace ways 0 and 1, with the reads that follow counted exactly. Each of the 16 level-0
                     entries and the four ways of each pointer cache, filled and then used.
                     Merges at each depth, early and after the first walk's level-2 read, with reads, walks and
                     joins counted. A full table of depth-3 joins, each walk's waiters alternating between the
                     channels. Joins in every cycle around the descriptor returns of one walk and of two. A full table
                     of level-0 and level-2 joins, then one more miss. 300 waiters of one page, more than the banks
                     hold. CACHE_ENABLE cleared and set again. Level-0 waiters released while a scrub holds every
                     lookup. Joins at every depth in every walk entry, and one join per entry, whose two waiters
                     must leave on different channels, with reads, walks and joins counted exactly. A walk of
                     waiters of its own page on every walk entry at once, and walks whose waiter at a smaller depth
                     has left as a continuation, first on one entry and then on every walk entry, each of which
                     must read its next level exactly 8 cycles after the R handshake of each later table
                     descriptor. The walk on the last entry, which can take joins only once another entry has
                     freed, joined by its own page before its first table descriptor, whose descriptors must keep
                     the lists. Joins of each walk's own page in every cycle around the edge that takes its level-2
                     table descriptor, on every walk entry. Four level-2 fills of one set from descriptors on
                     consecutive cycles, each of which must find the way that the one before it wrote.
faults        2      Every fault kind at every level, 1 GB and 2 MB blocks with their offsets and not cached, and
                     faults and blocks that end walks holding waiters at several depths. Then mixed traffic with
                     faults and out-of-order memory.
invalidate    3      By address, with old translations held in the response queues by withheld credit while INV_BUSY
                     must stay 1. By context, with walks, continuations and keys of the context in flight and the
                     receivers stalling. A command written during a scrub, whose acknowledgement must wait for it.
                     The length of a scrub and of a clear by address on an idle block. A walk's level-0, level-1
                     and level-2 descriptors returned one cycle apart across a command's edge, each followed by a
                     remap and a miss that must read from level 0 and get the new frame. The level-0 sweep starts
                     after a core reset with all 16 level-0 entries valid, and before each point walks of another
                     context that end at a level-1 fault move the victim counter back to entry 7. The fill at the
                     command edge is then cancelled with a valid entry 7 as its victim, at either clock period.
                     Each of the 16 level-0 entries, for two contexts and two sets of indices with opposite bits,
                     cleared alone by an invalidation by address, the next walk of its index reading from level 0
                     and the other entries kept. A marked one-read walk whose drain takes each place of the drain
                     queue in turn, with both channels withheld and STATUS read back to back while its beat comes
                     one cycle later at each place, so that INV_BUSY is read at every phase of the edges that end
                     the walk and queue its drain.
backpressure  4      Random stalls of the AR channel, both response channels and the sender. Ended walks piling up
                     while both response credits are withheld. One channel withheld for long. ``axi_arready`` held low.
                     ENABLE cleared in mid-traffic, with the credit held low and the misses inside answered. Both
                     response queues filled behind withheld credit at every offset of their slots. ``axi_arready``
                     changes after the falling edge of ``core_clk``, as the input budget allows. INV_BUSY at 0 while
                     drains pile up with no command written. With channel 1 withheld, walks allocated once bank 1
                     is full and bank 0 is not.
resets        5      The register map and unknown addresses. A core reset alone in mid-traffic with reads held by
                     ``axi_arready``, a flit during it ignored and a CTRL write held until it ends. Snapshots held
                     between SNAPSHOT writes. A cfg reset alone in mid-traffic, with an access raised during it. A
                     cfg reset during an invalidation, then a second command. A command waiting behind a scrub, cut
                     by a cfg reset and written again. A core reset after a disable. A CTRL write in core reset cut by
                     a cfg reset. Cold walks through every place of the AR queue after a core reset. Every
                     register's value after each reset alone, and a cfg reset over an acknowledged access. A CTRL
                     read held over a cfg reset, acknowledged at the eighth ``cfg_clk`` edge after the release. A
                     cfg reset shorter than a ``cfg_clk`` period after each edge of a crossing write, which is then
                     never acknowledged. A core reset at every ``core_clk`` spacing from the request of a CTRL,
                     INV_COMMAND or SNAPSHOT write and a MISSES read until after its ``reg_ack``, with ``core_clk``
                     running and stopped in the reset, and a watch that fails ``reg_ack`` rising for a crossing
                     access at a ``cfg_clk`` edge in core reset. Core resets of 1 to 6 core cycles at every
                     spacing from the request until one ``cfg_clk`` period after the latest ``reg_ack``: an access
                     acknowledged before the reset has no effect after it (CORE_ENABLED 0 and no credit after a
                     CTRL write, INV_BUSY 0 at every back-to-back STATUS read after an INV_COMMAND write), and one
                     cut by the reset is performed after it.
random        6 to 9 Traffic over eight contexts with random latency, order and stalls, with invalidations after
                     remaps, withheld credit and ENABLE cleared at random times.
merge_disable 10     Metal-only ECO levels only. With MERGE_DISABLE set, misses of one page and of pages sharing its
                     upper levels on cold caches, each with its own walk and reads, and only the first walk filling
                     the caches. A full walk table of one page with ten more misses waiting at the intake, and the
                     misses accepted per cycle on one page. Waiters of a level-0 walk released as continuations
                     after the bit is set, which still join. The bit cleared while walks of one page run, and the
                     misses that follow joining the one unmarked walk. Eight bursts over eight pages with the bit
                     changed between them while walks run, each miss of a burst with the bit set adding one walk.
                     Walks, joins and reads counted exactly in each of these. The bit set and cleared during a scrub.
                     A cfg reset alone with a full table and five misses in the intake, which then merge. A core
                     reset alone with the bit set, idle and in mid-traffic. CTRL = 7 and one miss of one page every
                     50 cycles, so that a walk started in place of a join is always in flight, then an invalidation
                     by address of that page made with intake stopped. INV_BUSY must read 0 within one memory round
                     trip of the command, and no old translation may leave after it. A second command written
                     during the scrub of a first while a walk marked by the first still reads, which must be taken
                     after the scrub and before that walk ends, with INV_BUSY held until both are complete and both
                     contexts then walking their new tables.
============= ====== ==================================================================================================

A four-state simulation checks that no control output is unknown after reset, and a scan shift simulation runs
through every chain. The sign-off command checks the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in every mode and corner, electrical rules, the layout, the power grid
and IR drop, and DRC and LVS. The RTL also passes the lint rules for hand-written SystemVerilog with the language
standard read strictly, and so does the metal-only ECO's patched copy.

The sign-off's default draw leaves one mutant of the RTL alive, survivor 4: the clear of the register side's
pending-invalidation bit inverted. STATUS ORs that bit into INV_BUSY, but the bit is 1 only from the first edge
of an INV_COMMAND write to one edge after its ``reg_ack``, and no other access can read STATUS in that time, so
the mutant changes no output. The equivalence checker proves ``ptw_registers`` with the mutant equal to the RTL,
with every input free and from the register side's reset, and finds a control mutant that never clears the bit
different at ``reg_rdata[1]`` (``make prove-mutants``, whose rows are in ``tests/mutants/survivors.csv``).

Mutants of other draws
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutation check draws its mutants from the text of the RTL, and ``--seed`` draws others for a review.
The draws of seeds 3 and 5 were run on release 1.2's RTL, and the table gives each mutant that the testbench let
survive there, with its class and the case that catches it now. A functional mutant changes a translation, an
answer or a register value that the interface defines, and a timing mutant changes only when something happens.
An equivalent mutant changes nothing that the interface defines, for the reason given.

==== ====== ========== ================================================ ============================================
Seed Mutant Class      Change                                           Caught by
==== ====== ========== ================================================ ============================================
3    0      functional The mark of place 1 of bank 0's continuation     not caught (see below)
                       queue is left out of INV_BUSY.
3    16     functional The drain queue's head mark is taken from        invalidate, marked drains at every place
                       another place, or lost, at one read pointer.
3    17     functional Level-0 entry 13's pointer bit 21 stuck at 0.    faults and later runs, spread table pages
3    21     equivalent The pre-compare correction's valid flag is stuck not applicable
                       at 1. The flag is read only for the entry
                       allocated at the edge before, and it is 1 after
                       every such edge.
3    23     timing     A join at the page depth sets the shallow flag   merge, own-page joins on the last entry
                       of entry 49, so that its table descriptors
                       detach and drain the lists.
3    26     functional The release register's mark is left out of       invalidate, marked drains at every place
                       INV_BUSY, which falls for one cycle when the
                       last marked walk ends.
3    94     functional The end of a register crossing is taken in any   resets, short cfg resets
                       state, so that a cfg reset just after the core
                       acknowledged ends the CTRL transfer early and
                       acknowledges it without a request.
3    108    functional A level-2 fill at SEL reads no tags, and writes  merge, fills from consecutive descriptors
                       over the way of the fill before it.
5    4      functional A drain's mark is inverted where it enters the   backpressure, INV_BUSY with no command
                       drain queue.
5    5      functional An invalidation by address compares bit 5 of     invalidate, level-0 clears by address
                       the context as 1 for level-0 entry 15.
5    18     functional A new walk takes the full bank when only one     backpressure, walks with one bank full
                       bank has room.
5    22     functional Bit 23 of level-0 entry 14's pointer is lost on  merge and later runs, spread table pages
                       a hit.
5    23     functional Place 38 of the drain queue reads its mark       backpressure, INV_BUSY with no command
                       inverted.
5    25     functional A level-0 fill cancelled at the command edge     invalidate, level-0 sweep with entry 7 as
                       still writes entry 7's pointer, context and VA.  the victim
5    27     equivalent A fill of a tag held in level-2 way 1 writes     not applicable
                       nothing. The way already holds the tag and the
                       same pointer, unless the tables changed without
                       an invalidation, where the interface lets either
                       fill of one tag be written last.
5    96     functional A join at the edge of entry 48's table           merge, joins at table descriptor edges
                       descriptor leaves its lists live as well as
                       detached.
5    100    functional A fill is selected while the fill before it is   merge, fills from consecutive descriptors
                       at RD, and its read falls on that fill's write.
==== ====== ========== ================================================ ============================================

One functional mutant is not caught. Mutant 0 of seed 3 changes INV_BUSY only while a marked continuation waits in
that place after all other marked work has ended, including its own walk's translation. No case builds that. A
continuation leaves its queue at the first SEL cycle that no scrub step, fill or full survivor buffer takes. A
scrub keeps INV_BUSY at 1 by itself, a fill leaves the next SEL cycle free, and a full survivor buffer empties
once the keys between SEL and MRG have passed, so none of them holds a continuation for as long as its walk's
last read, drain and translation take.
