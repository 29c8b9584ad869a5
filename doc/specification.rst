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
depth moves the block's size more than anything else. It is 64, and the requirements accept 48 to 96. The RTL
supports 48 to 64, because one 64-word macro holds the walk-table words, and ``axi_arid`` is
$clog2(``WALK_DEPTH``) bits wide.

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
              allocation, reservations                                   list heads and bank toggle in flops,
                                                                         table words in one fakeregfile_64x64
sequencer     AR issue (ID = walk index), R return, descriptor decode,   ready vector, AR queue, R register, fill
              next level, fill requests, end of walk                     queue
fan-out       waiter lists, drains, translations, continuations          2 fakeregfile_128x64 waiter banks, free
                                                                         vectors, drain queue, continuation queue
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
writes the way that already holds the tag, or a victim way. Fills wait in the fill queue, and a fill is dropped
when the queue is full. Table descriptors' attribute bits are not accumulated, and block descriptors are not
cached.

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

The table word of an entry, in the fakeregfile_64x64, holds the table address of the walk's current level and
the two released-list heads. R-beat updates take its write port first, and allocation writes wait in a short
buffer. Its readers are the drain and an AR that could not issue at once. At one miss per cycle and 64 one-read
walks per 128 cycles this is about one write and half a read per cycle.

Lists and release
-----------------

Each walk has one waiter list in each bank. The live heads are flops beside the entry, so a join is one write of
the new waiter record (its next pointer is the old head) and a head update at the MRG edge, and back-to-back joins
to one walk need no bypass. A walk's joins alternate between the banks by a toggle flop in its entry and fall
back to the other bank only when one is full, so each release drains at two translations per cycle. Bank b's
translations leave on response channel b.

A waiter record has 64 bits: requester tag, VA[38:12], s, and the next pointer with its valid bit. The walk's
context and VA[47:39] come from its entry.

When a walk's level-k descriptor is taken, one edge changes the walk's level, or ends it, and detaches both live
lists. Joins committed at that edge belong to the detached lists, and joins after it are decided against the new
level. After a table descriptor the detached heads go into the walk's table word with the new table address, and
after a final descriptor they go into the drain queue with the descriptor. Either way the walk joins the drain
queue. The drain reads each record once. Waiters with s = k are released and waiters with s > k are pushed back
onto the live list.

A table descriptor at k < 3 fills the level-k cache and sends each released waiter back as a continuation from
level k+1 with that pointer. The walk's next AR, and so its next detach, waits until the drain of its previous
detached lists has finished and the survivors are back on its live list. Otherwise the next descriptor could
return before a survivor is back, and the survivor would be left on a list that no release reads. One-read walks
are not affected.

A page, a block or a fault ends the walk. Every waiter then gets the translation, with its own offset inside a
block, or the same fault. The entry and its AXI ID are freed at the edge that ends the walk, since the drain needs
only the detached heads and the final descriptor, which the drain queue holds.

Deadlock rules
--------------

Nothing waits at MRG. A new miss leaves the intake FIFO for SEL only when both of these hold:

- A free unreserved entry and a waiter slot are held for it.
- The entries in use, reserved and held, together with the ended walks whose drain is still queued, number fewer
  than the drain queue's depth, ``WALK_DEPTH`` + 8 (72 at a depth of 64).

Otherwise it waits at the FIFO head while continuations and fills go ahead. The second condition gives each walk
that can end a place in the drain queue, which holds each queued drain's final descriptor and heads. R beats are
never refused, so a final beat that found the drain queue full would lose its waiters.

At MRG the held entry is allocated, or becomes the reservation of a join at s < 3, because such a waiter will later
need an entry of its own, or is returned after a join at s = 3. A released waiter keeps its bank slot and its
reservation for its continuation, so a continuation always completes at MRG. Continuations take priority over new
misses at SEL and fills over both, and a fill is dropped when the fill queue is full. A drain waits only for the
continuation queue and the response channels, which always empty while the TLB receivers return credit.

Invalidation
------------

The register side writes a command, and the core latches its fields and acknowledges the crossing at once.
Completion shows in the INV_BUSY status bit, so a cfg reset cannot pair an old acknowledgement with a new command.
A command takes effect at one core edge, the command edge. By context it scrubs all sets of both pointer caches
and the level-0 entries, which takes about 700 cycles while lookups stall. By address it clears the three entries
that cover the VA.

At the command edge every walk, key between SEL and MRG, continuation and queued drain of the command's context is
marked, for both kinds of command. Whatever marked work starts is marked too, marked work fills nothing, and fills
of that context in the fill queue are dropped. Every flit already in a response queue or output register is
marked as well, whatever its context, because a flit carries no context. A marked walk takes no new joins.
INV_BUSY falls when the caches hold no matching entry, no marked work remains in the core and all marked flits
have left their ports. A translation held in
a response queue by a withheld credit therefore keeps the command busy until it has left.

Reset
-----

A core reset alone drops all walks and waiters, and the walk caches are cleared after it. Before a core reset
alone, software disables the block and waits until it is idle, so that no R beat of an earlier read can reach a
reused ID. ``core_rst_n`` also resets the interconnect's side of the AXI port. A cfg reset alone returns the
register port to its reset values, sends CTRL = 0 to the core and leaves walks running. The interface document
states what each enable does when it changes and what each reset of one domain alone does at the ports.

Throughput
----------

The testbench's memory answers each read exactly R = 128 cycles after its AR handshake. With one-read walks
(distinct pages under cached level-2 pointers) and the table kept full by waiting misses, an entry is idle only
for the g cycles from its final R beat to the next AR handshake on it. Walks per round trip are then
``WALK_DEPTH`` x R / (R + g).

g follows from the stage table. The final beat is taken into the R register at edge t. A level-3 beat in the R
register always ends its walk, so SEL counts its entry as free at edge t+1, the edge that frees it, and admits the
waiting miss at that edge. The miss passes RD at t+2, CMP at t+3 and MRG at t+4, where it allocates the freed
entry, ISS at t+5, and its AR handshake is at t+6. Hence g = 6, and the expected figure at a depth of 64 is
64 x 128 / 134 = 61.1 against a limit of 0.95 x 64 = 60.8. If the entry were counted free only after the edge that
frees it, g would be 7 and the figure 64 x 128 / 135 = 60.7, below the limit. The margin is 0.3 walks, so no cycle
may be added between the final R beat and the next AR.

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
============================ ====================================================================== ============

Clocks and resets
-----------------

``core_clk`` (850 MHz, 1.17647 ns) drives everything but the register port. ``cfg_clk`` (100 MHz) drives the
register port and its registers and is asynchronous to ``core_clk``. Commands and enables cross to ``core_clk`` by
a request and acknowledge handshake through ``sync_2ff`` with the data held stable, and counter reads cross back
the same way from a snapshot. STATUS bits cross through ``sync_2ff``. No other signal crosses.

``core_rst_n`` and ``cfg_rst_n`` are active low, one for each domain. Each is asserted asynchronously and released
through ``reset_sync`` in its own domain. All other registers use the synchronized reset synchronously, so they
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
area, and so the outline, which is then fixed.

=================== ===== ================ ========== ========================================================
Macro               Count Size (um)        Area (um2) Use
=================== ===== ================ ========== ========================================================
fakeram7_256x34     4     8.93 x 42.00     1,500.2    level-2 tags
fakeram7_256x32     4     8.36 x 42.00     1,404.5    level-2 pointers
fakeram7_64x21      4     5.51 x 11.20     246.8      level-1 tags
fakeram7_64x28      4     14.63 x 6.00     351.1      level-1 pointers
fakeregfile_64x64   1     8.36 x 28.00     234.1      walk-table words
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
inside corner                       sequencer and AXI registers, the walk-table word macro, the fill queue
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
Strap widths and pitches are set in the floorplan script and checked by the sign-off drop analysis from the first
full pass.

Static IR drop is at most 3% of the supply per rail at the typical corner, which is 21 mV at 0.7 V. The block is
one level, so the whole limit is its own. The analysis takes 3.5 mW for each 256-word macro, 1.5 mW for each
64-word macro and 5 mW for each 1R1W macro, 55 mW for the 19 macros, and the cells' power from the activity of the
testbench's sustained workload.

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
loaded with 4 fF in every mode. The scan ports are budgeted only in scan mode.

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

Verification
------------

The merge, release, reservation and invalidation rules are model-checked in Murphi before the walk-table and
fan-out RTL is written. The message model covers misses, joins, allocation with a held entry and waiter slot,
reservations, descriptor returns (table, page, block, fault), detach and drain with survivors, continuations,
fills and dropped fills, and invalidation with marking and completion. A message that a state does not expect is
an error. The pipeline model follows SEL, RD, CMP, MRG, ISS, the R register and the drain cycle by cycle, with
the tables, the table word's port order and only the stalls and bypasses stated here. Both run at three walk
entries, four waiter slots, one-slot continuation and fill queues and two contexts, the smallest size at which the
deadlock cases appear. They check ownership, data, order and deadlock, and run outside CI. The credit rule is not
modelled, since the proof in the interface document covers it. Each counterexample becomes a testbench case.

A Python reference model computes translations and faults from the page tables in the testbench's memory image.
The self-checking SystemVerilog testbench is written from this specification and the interface document, not from
the RTL. It has at most twelve runs, one of them the sustained workload at 850 MHz, which measures throughput and
gives the activity for power. Its TLB receivers raise credit by the rule, stall at random and fail on overflow. They
hold exactly three places, except in the run that measures translations per cycle, where they need room to take
a flit every cycle. Its memory answers out of order, injects errors and has the fixed latency of the throughput
run. Each finding of the design review has a covering run, listed in the design review document.

A four-state simulation checks that no control output is unknown after reset, and a scan shift simulation runs
through every chain. The sign-off command checks the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in every mode and corner, electrical rules, the layout, the power grid
and IR drop, and DRC and LVS.
