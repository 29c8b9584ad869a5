Hoopoe-PTW design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it for ordinary operation, for limits, errors and mode changes, and for the budgets, and
reported only faults that they could show with a failing case. The plan was fixed as stated below, and the
specification contains the fixes. The runs named in the last column are the testbench's runs, described in the
specification's section Verification, and the random runs are the four seeds of run random.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The live list heads sat in the 1R1W table word, which is read one edge after a join is decided. A join
       committed around a walk's descriptor return missed the detached list and was lost or given another page's
       frame. Two joins to one walk on consecutive edges both read the old head, and a join to the walk's own page
       after its last descriptor was left behind. The read port also needed one read per join and one per return.
     - high, lost or wrong translations
     - Live heads in flops beside each entry, updated at MRG. One edge changes the walk's level, or ends it, and
       detaches both lists, and joins at that edge belong to the detached lists. The drain queue carries the
       released heads with the descriptor. Survivors (s > k) go back onto the live list.
     - Pipeline model. Run merge (joins in every cycle around the descriptor returns of one walk and of two).
       The random runs.
   * - R2
     - With the credit high while the receiver had room for one more flit, a TLB receiver that filled at edge u
       showed its low credit to the block only at u+1, and the flits launched at u and u+1 arrived into a full
       buffer. Two or three translations were lost each time a receiver filled.
     - high, lost translations and hung requesters
     - A skid of K = 3 for the intake and the TLB receivers alike, stated with its cycle diagrams in the interface
       document. S3 settles how the room is counted.
     - The TLB receivers, which fail on overflow and hold exactly three places in every run but workload. They
       stall at random in runs invalidate, backpressure and random. A flit lost at the intake shows as an
       unanswered miss in every run.
   * - R3
     - With cold caches miss A allocated W0 at level 0, misses B1 to B63 joined W0 at s = 0 and reserved the other
       63 entries, and miss C could neither allocate nor reserve. C waited at MRG and stopped SEL, so W0's
       continuations and fills never passed and no entry was freed. The same loop closed through a full fill
       queue, which stopped R beats, or through full waiter banks.
     - high, deadlock
     - Nothing waits at MRG. A new miss leaves the intake only with an entry and a waiter slot held for it.
       Continuations keep their reservation and a slot in the admission count and always complete, fills are
       dropped when their queue is full, and R beats are always accepted.
     - Message model (3 walk entries, 4 waiter slots, one-slot queues). Run merge (a full table of level-0 and
       level-2 joins, then one more miss, and 300 waiters of one page, more than the banks hold). No run reads
       FILLS_DROPPED, so a full fill queue is not known to have been reached.
   * - R4
     - The bank was chosen by the global free count. With misses alternating between pages P and Q, every waiter
       of P landed in bank 0 and every waiter of Q in bank 1, so each release drained at one translation per
       cycle.
     - medium, two translations per cycle missed
     - Each walk's joins alternate between the banks by a toggle flop in its entry, using the other bank only
       when one is full.
     - Run workload (``translations_per_cycle`` on a release of 256 waiters over four interleaved walks, under
       warm caches). Run merge (each walk's waiters in a full table leave on both channels in turn). Run
       workload (``translations_per_cycle_cold``, since continuations take their slot at MRG, C1 below).
   * - R5
     - An entry held no read for about six cycles between its final R beat and the next AR on it (heads read,
       drain, free, MRG, ISS), giving ``WALK_DEPTH`` x 128 / 134 reads per round trip instead of the depth
       (47.8 at a depth of 50), and the figure counted reads as walks.
     - medium, throughput target
     - The entry and its AXI ID are freed at the final R beat. The figure counts one-read walks per 128-cycle
       round trip, expected as ``WALK_DEPTH`` x R / (R + g), with a limit of 0.95 of the depth. S5 settles g.
     - Run workload (``walks_per_round_trip`` with R = 128, and ``walk_table_depth``, which fails unless
       ``WALK_DEPTH`` reads are outstanding at the peak).
   * - R6
     - An invalidation by address was acknowledged while a key that had read the old level-2 pointer at RD was
       still between RD and MRG. The key then started an unmarked walk and returned a translation from the old
       table after the acknowledgement. A waiter released from a marked walk and held in the continuation queue
       through a scrub did the same.
     - high, stale translation after an invalidation
     - The command takes effect at one edge. Every matching walk, pipeline key, continuation and queued drain is
       marked there, whatever marked work starts is marked, marked work fills nothing, matching queued fills are
       dropped, and completion waits for all marked work.
     - Run invalidate (commands by address and by context while misses of the context stream in, old
       translations accepted only until INV_BUSY falls). The random runs (commands after remaps at random
       times). Message model with invalidation (2 walk entries, 2 waiter slots). Keys reach each stage and queue
       by chance of the streams, not by a directed case.
   * - R7
     - The walk-cache valid bits sit in the SRAM tag words, so they read X after power-up and old entries stayed
       valid after a core reset alone. With reads outstanding at a core reset, old R beats for reused IDs were
       taken as new walks' descriptors.
     - high, X on outputs and wrong PA
     - After ``core_rst_n`` is released every tag word is written invalid (256 cycles) before
       ``tlb_req_credit`` rises. ``core_rst_n`` also resets the interconnect's side of the AXI port, and software
       disables the block and waits for it to be idle before a core reset alone.
     - Four-state simulation (no control output unknown after reset). Run resets (a core reset alone in
       mid-traffic with reads held by ``axi_arready`` and no read before a new miss after it, accesses in the
       first cycles after each reset). Every run checks that ``tlb_req_credit`` stays low for 256 edges after a
       core reset. No run changes the tables across a core reset, so an old cache entry that survived one would
       go unseen.
   * - R8
     - A command was acknowledged only at completion, about 80 ``cfg_clk`` cycles later. A cfg reset in between,
       then a new command, and the old completion was taken as the new command's acknowledgement, so the new
       invalidation never ran.
     - high, stale translations
     - The core latches the command's fields and acknowledges the crossing at once. Completion is a status bit.
     - Run resets (a cfg reset during an invalidation, then a second command, and a command waiting behind a
       scrub, cut by a cfg reset and written again).
   * - R9
     - The outline was sized as (cells + macros) / 0.52 on the whole rectangle, so the L-shaped core started at
       56% utilization.
     - medium, starting utilization missed and arms shrunk
     - W x H = (cells + macros) / 0.52 x 12/11, about 203 x 127 um with a 51 x 42 um notch, set again at the
       first synthesis.
     - CI floorplan check of the utilization of the L-shaped core
   * - R10
     - A response flit of tag (24), status (2), level (2) and PA (28) left 8 bits for 9 bits of attributes and
       permissions.
     - medium, wrong memory type or permission
     - One fault bit, with the fault kind and level carried in the PA field of a fault response. Nine bits carry
       AttrIndx, SH, AP[2:1], UXN and PXN. nG and NS are not returned, for the reason given in the interface
       document.
     - The scoreboard of every run, which checks every response field against the reference. Run faults (every
       fault kind at every level, blocks with their offsets).
   * - R11
     - The ECO may change 5% of instances. Leaving up to 3% of them in the banned classes left 2% for repairs,
       and the swaps fall on the same critical paths as the 12% capacitance rise.
     - medium, ECO budget
     - The frozen block holds under 2% of its instances in the three banned classes, counted at every layout.
       Each routed layout is also timed with 12% more capacitance on M1 to M7 to count the repairs it needs.
     - CI floorplan check of the banned-class share, and the timing of each routed layout at +12% capacitance.

The review left the IR drop open, because the plan gives no strap widths or pitches. The grid is sized at the
floorplan and checked by the sign-off drop analysis from the first full pass.

Second review
-------------

The fixed plan was reviewed a second time, and five more faults were shown, S1 to S5. Each is fixed by a change
that the specification contains.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Walk W at level 1 has waiters A (s = 1) and B (s = 2). Its level-1 table descriptor detaches both lists,
       and the drain waits because a scrub holds the continuation queue. W issues its level-2 read straight from
       the R register, and the level-2 descriptor, a block, ends W. The drain then pushes B back onto the list of
       a walk that has ended. B is never answered, or is answered with another walk's translation once the entry
       is reused.
     - high, lost or wrong translations
     - A walk's next AR, and so its next detach, waits until the drain of its previous detached lists has
       finished and the survivors are back on its live list. One-read walks are not affected.
     - Message model, whose variant without the fix finds such a case. Pipeline model. Run merge (level-0 waiters
       released while a scrub holds every lookup, so that the walk's next read waits for the drain).
   * - S2
     - Both response credits are withheld, so drains stop. Each final R beat frees its entry, waiting misses
       allocate the freed entries, and their one-read walks end too. Ended walks pile up beyond the drain queue's
       depth, and the next final beat, which cannot be refused, has no place for its descriptor and heads. Its
       waiters are lost.
     - high, lost translations
     - A new miss also needs (entries in use + reserved + held + ended walks whose drain is still queued) below
       the drain queue's depth, ``WALK_DEPTH`` + 8. The drain queue holds each drain's final descriptor and heads.
     - Message model, whose variant without the fix overflows the drain queue. Run backpressure (ended walks
       piling up while both response credits are withheld).
   * - S3
     - The plan's count of K = 3 (one flit launched at the edge at which the credit falls, one already decided,
       one for the receiver's register) counts room before the edge and leaves out the input register. Counted
       that way, a receiver of an input register and three queue places that stops taking flits receives five
       flits into four places, and a receiver of an input register and two places never raises its credit.
     - high, lost flits
     - The credit loads 1 only while the room after the edge, the input register included, is at least 3. The
       specification's rule then holds with exactly K = 3, and the interface document gives its proof and the
       cycle diagrams for the intake and the TLB receivers.
     - The TLB receivers, which fail on overflow and hold exactly three places in every run but workload. They
       stall at random in runs invalidate, backpressure and random.
   * - S4
     - A translation of the old mapping sits in a response queue at the command edge, held there by a withheld
       credit. The core's marked work ends, INV_BUSY falls and software changes the tables. The queued
       translation then leaves after completion.
     - high, stale translation after an invalidation
     - At the command edge every flit already in a response queue is marked, and INV_BUSY stays set until the
       marked flits have left the port.
     - Run invalidate (translations held in both response queues by withheld credit across a command by
       address, with INV_BUSY read as 1 until they leave, and one channel withheld across a command by
       context).
   * - S5
     - The g = 4 of R5's fix cannot be reached through the stage table. SEL to the AR handshake takes five edges,
       and with the entry counted free only after the edge that frees it, the waiting miss reaches SEL two edges
       after the final beat. Then g = 7, and the figure is 128 / 135 = 0.948 of the depth (47.4 at a depth of
       50), below the limit of 0.95 (47.5).
     - medium, throughput limit missed
     - A level-3 beat in the R register counts at SEL as a free entry at the edge that frees it, so g = 6 and the
       expected figure is ``WALK_DEPTH`` x 128 / 134 = 47.8 at a depth of 50.
     - Run workload (``walks_per_round_trip`` of at least 0.95 of the depth, 47.5 at 50).

Found by model checking
-----------------------

The pipeline model raised one more case. It is not a fault of the design, and it is kept here with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A walk waiting in the AR queue reads its table word at the edge that writes that word, and the macro
       returns the old data, so the read is issued to an old address.
     - high if it occurred, wrong translations
     - None needed. A walk reaches the AR queue's head one edge after its word is written, and nothing writes
       the word of a walk that waits in the queue, so the design cannot have the case.
     - The random runs. Pipeline model, whose variant without its lookup rule finds the case.

Review of the changes made during the build
-------------------------------------------

The changes that the build made to the plan, as the specification now describes them, were reviewed in the same
way, from the requirements, the plan and the specification only. Three faults were shown against the text, B1 to B3. The
RTL already held each case, and the specification now states the rule that it follows. The other cases worked through held: the walk at the deepest usable depth stays unique with marks and
continuations, no drain, survivor buffer or continuation queue waits on itself, and at a depth of 50 the figures
are 47.8 walks per round trip against 47.5 and six edges from miss to read.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At a depth of 50 both response credits are withheld and misses of one-read walks wait at the intake. Walks
       end and are replaced until 50 entries are in use and 8 ended walks wait to drain, a count of 58. Walk A's
       level-3 beat is taken into the R register at edge t. At SEL t+1 A's entry counts as free and A's drain is
       not yet queued, so the count reads 57 and one more miss is admitted, which makes it 59. The 50 walks then
       end while the credits are still withheld, and the 59th final beat finds the 58-place drain queue full.
       The beat cannot be refused, so its descriptor and heads are lost and its waiters are never answered.
     - high, lost translations
     - None needed in the RTL. Its drain bound counts a walk from allocation until the walk's drain leaves the
       queue, and the early free of a level-3 beat applies to the entry bound alone, so the count in the case
       stays at 58 and the miss waits. The specification now says so.
     - Run backpressure piles up ended walks behind withheld credit and checks that nothing is lost. No run is
       known to hold the count at exactly 58.
   * - B2
     - A fill or scrub step reads its set at RD and writes it two edges later, with SEL empty at the edge after
       it. A scrub step selected at edge e reads at e+1 and writes at e+3. The next step, selected at e+2, reads
       at e+3, so the single-port macros must read one set and write another at one edge. Every scrub step meets
       the next in this way, and a key or fill selected two edges after a fill meets the fill's write. Either the
       write is lost, and an entry that the command removes survives it, or the read returns the wrong set.
     - high if built as stated, stale or wrong pointers
     - None needed in the RTL. The empty SEL edge is the one two edges after the step's own SEL: a step selected
       at e reads at e+1 and writes at e+3, and selection at e+2 is held while the step is at RD, so no read
       falls on e+3. A step selected at e+1 reads at e+2. The specification now states which edge is empty.
     - Runs invalidate and random (stale translations after scrubs); the write edge itself is not checked.
   * - B3
     - A command by context Y is followed by one by context X, written during Y's scrub. During the scrub, walk W
       of context X, allocated before Y's command, takes a level-0 table descriptor, and its level-0 fill waits
       behind the scrub steps. W's one waiter survives, W reads level 1, gets a block and ends. Y has no marked
       work left, so it completes as its scrub ends, W's fill is selected first, and X's command is taken while
       the fill is between SEL and its write. The fill is neither queued nor from a marked walk, so it writes W's
       old level-1 pointer at or after the level-0 clear. No scrub step covers the level-0 entries, so later
       misses of X walk from the old table after INV_BUSY falls, or INV_BUSY never falls if it waits until the
       caches hold no entry of X.
     - high, stale translation after an invalidation
     - At the command edge every fill of the command's context at SEL, RD or CMP is cancelled, as keys in those
       stages are marked, so the old pointer is never written. The specification says so. The RTL held this
       case but missed a fill taken into SEL at the command edge itself, F1 below.
     - Not covered by a directed case. F1's case covers the command edge.

Review of the build after the first full pass
---------------------------------------------

The build as it stood after the first full pass was reviewed once more, from the requirements, the
specification, the sign-off configuration and the run records. Five faults were shown, L1 to L5. None of them
asks for a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The drop analysis fed the block from a bump array that the project assumed, lately a 40 um checkerboard
       centred on the die. On the grid of run 15 the figure moved from 2.8% to 3.4% on VDD and from 3.5% to
       4.9% on VSS as the array's pitch and position changed, and the worst point, the south-east level-1 data
       macro, lay over 50 um from a VSS bump only because of where the checkerboard fell. A figure that rests
       on an invented bump map can neither pass the block nor fail it.
     - high, sign-off figure without a basis
     - The drop is signed off at the block's boundary, as the timing is at the port budgets. The sign-off
       feeds each rail over the block's M9 supply pins, and the chip's drop from its bumps to those pins is
       the chip's share. The dense M8 and M9 grid of run 15 is kept, and the bump-fed figures move to the
       integration notes as an estimate for the chip.
     - Run 17 (fed from the pins) beside the estimates of runs 15 and 17, and the whole run 18.
   * - L2
     - The specification said that the drop analysis takes 55 mW for the 19 macros. The sign-off adds each
       macro's specified power to the power of the macro's own Liberty view, about 108 mW of macro power in
       runs 14 and 15.
     - low, wrong text
     - The specification now gives the sum and says that the analysis is pessimistic by the Liberty part,
       which is kept.
     - Power figures of run 18.
   * - L3
     - No whole sign-off had been made on the layout with the dense grid. The recorded figures and the README
       still came from run 14, on the old grid and an older testbench.
     - medium, figures of another layout
     - A whole ``make signoff`` from a clean checkout, recorded in runs/signoff.csv, and the README's table
       from that run.
     - Run 18.
   * - L4
     - The README's picture showed the routed signal wires over the whole die, so the macros, the notch and
       the placement could not be seen.
     - low, documentation
     - ``make picture`` draws the final database with the macros, the placed logic and the M8 straps of the
       upper grid, without signal wires, fill or supply pins.
     - ``make picture`` on the final database of run 18.
   * - L5
     - The continuous integration took about 36 minutes against an aim of 20. The function checks ran beside
       the flow without fixed cores, and the four checks of the placed netlist ran one after another.
     - low, turnaround
     - The function checks hold seven cores for the whole run, the flow holds the other eight, and the checks
       of the placed netlist run side by side on those eight, each at a fixed thread count. Each step prints
       its time.
     - The continuous integration's own log.

Review of the cold-cache release change
---------------------------------------

Continuations were changed to give up their slot at release and take one again at MRG in their walk's toggle
bank, with the admission count keeping a slot for each of them. One reviewer who had no part in the change
worked it through against the whole specification: both banks full, the drain queue, survivor buffers and
continuation queues full, invalidation by context and by address during a drain and with continuations between
release and MRG, a core reset with drains queued, a cfg reset alone, fills and scrub steps holding SEL, the MRG
loop and the free-slot candidates, and the budgets. The slot count, the candidates, the queues, invalidation,
the resets, the six-cycle budget, one miss per cycle, walks per round trip (47.76 of 50, no cycle added) and the
warm figure held. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The cold figure's case asked for 256 misses after the first to join the level-0 walk as continuations.
       Each join at s = 0 reserves an entry, so only ``WALK_DEPTH`` - 1 of them join, the rest wait at the
       intake, and the 256th waited for the first final translation and allocated a walk of its own after the
       others had ended, about 0.62 translations per cycle.
     - medium, a stated case that cannot be built
     - 255 misses follow the first. The first ``WALK_DEPTH`` - 1 join as continuations and the rest join the
       pages' final walks directly, and the figure counts all 256 translations.
     - Run workload (``translations_per_cycle_cold``, three patterns, after a core reset and after an
       invalidation by context).
   * - C2
     - Misses X1, Y1, X2, Y2 and so on, X the walk's own page and Y joining at s = 0. The walk's toggle puts
       every X in one bank, the X are survivors and keep it, and the walk's final release runs at one
       translation per cycle. The specification said that each release drains at two per cycle.
     - medium, a stated rule untrue
     - Not built: one toggle for each join depth in each entry (150 flops at a depth of 50 and a select on the
       deepest depth inside the MRG loop) would fix it. The specification now states the case as a known
       limit, and the claim is narrowed to walks whose joins do not interleave in step with the toggle.
     - Not covered by a limit. The case is stated in the specification's Throughput section.
   * - C3
     - The text returned a released slot when the drain read it. The drain reads a record again while its
       continuation queue is full, so a slot returned at the first read could be taken by a continuation at
       MRG and rewritten while the drain still followed the old record's next pointer.
     - low, wrong text (the RTL frees the slot when the record is taken)
     - The slot returns when the record passes to the continuation queue. An assertion checks that the record
       that a drain holds is never in a free vector.
     - The assertion in every run. It failed in runs merge and random on a copy of the RTL that also freed
       survivors' slots.
   * - C4
     - The allocation toggle was named but not defined: whether a continuation's allocation advances it, and
       which bank a new walk's own toggle starts at.
     - low, missing rule
     - The specification defines it: one flop, advanced by every allocation, continuations' included, and the
       walk's toggle starts at the other bank.
     - Run merge (one join per entry, whose two waiters must leave on different channels).
   * - C5
     - Texts left stale by the change: the Testbench table's five figures, rows R3 and R4 here, and the
       models' description, in which continuations kept their slot.
     - low, wrong text
     - Updated with the change, and the models take the new rule.
     - ``make model``.

A second reviewer who had no part in the change worked through the rule that keeps a walk's lists at a table
descriptor, and the slot rule where the two meet, against the whole specification and the RTL, with a harness of
its own around the core: joins at and around the descriptor edge, joins at s = 3 after the level change, survivors
still buffered, marked walks and invalidation around the descriptor edge, final descriptors after kept ones, the
drain queue's depth and admission with empty drains, a core reset with empty drains queued, entry reuse, full
queues, and the budgets and figures. The rule held in each case. Three faults were shown, and the
testbench case for the first found a fourth.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A walk's level-0 descriptor pushes a fill, and SEL takes that fill from the fill queue at the very edge at
       which the core takes an invalidation of the walk's context. A fill leaving the queue at that edge is not
       marked there, and the cancel at SEL sees only a fill that was already in SEL, so the fill wrote its entry
       three edges later, after the level-0 clear, or into a level-2 set that the scrub had already read. A miss
       to the same address after INV_BUSY fell then walked from the old table and returned the old frame. Level-1
       fills by address and level-2 fills by context failed the same way. This was in the RTL since release 1.0.
     - high, stale translation after an invalidation
     - The fill is flagged at the command edge and dropped at RD (RTL commit e124345), and the specification's
       Invalidation section names the case.
     - Run invalidate, which sweeps a walk's level-0, level-1 and level-2 descriptors across the command edge
       one cycle at a time and fails on the RTL without the fix (the old frame, and 7 descriptor reads where 8
       were due). The core-level harness of the review gave the same.
   * - F2
     - The rule that keeps a walk's lists live at a table descriptor was in neither model, although the
       specification said that the release rules were model-checked. Two wrong forms of the rule (a join at the
       descriptor edge left on the kept lists, and the flag not set by a survivor at s < 3) give wrong frames,
       and the testbench catches both, but run merge alone does not catch the first.
     - medium, a stated check not made
     - The models take the rule, with both wrong forms behind switches that must fail.
     - ``make model``.
   * - F3
     - "Reads on after each table descriptor within a few cycles" was untrue while other drains are queued: a
       kept walk's empty drain waits behind them, 26 cycles behind a drain of 41 translations and 322 cycles
       while both response credits were withheld.
     - low, text
     - The specification states the 8 cycles only with no other drain queued and no walk at ISS, and says that
       the empty drain waits in the drain queue like any other.
     - Run merge (the 8 cycles on every entry).
   * - F4
     - Found by run invalidate's sweep at a 1.0 ns period. A level-0 fill that writes at the command edge is
       cancelled there, which kept its entry's valid bit from being set, but the entry's clock gate still loaded
       the fill's context, VA and pointer. With all 16 entries valid the fill replaces the victim, which keeps its
       bit, so the entry held the invalidated VA with the old pointer after INV_BUSY fell, and a miss to it got
       the old frame. This was in the RTL since release 1.0.
     - high, stale translation after an invalidation
     - The entry's clock gate opens only for a fill that is not cancelled (RTL commit 23c9763).
     - Run invalidate at both periods, whose level-0 sweep starts with all 16 entries valid. On the RTL
       without the fix it fails at 850 MHz (R beat 16 cycles after the request) and at 1.0 ns (19 cycles), with
       7 descriptor reads where 8 were due and the old frame.


Review of the MERGE_DISABLE change
----------------------------------

CTRL bit 2, MERGE_DISABLE, which only the metal-only ECO levels have, was worked through against the whole
specification by one reviewer who had no part in it, in simulation of the patched RTL with its assertions: the
bit at 0 and at 1, set and cleared at random in mid-traffic over four contexts, with the walk table full, with
continuations queued, with a key between SEL and MRG at the change, during a scrub, across each reset alone and in
the first cycle after it, the admission count and reservations with joins refused, two walks of one page and the
walk caches, the counters, and the MRG loop and six-cycle budgets. With the bit at 0 the workload run gave the
release's figures, and no cycle is added to either budget. The walk started in place of a join must be marked:
without the mark, two walks of one page stay usable and the select's one-hot assertion fires. Four faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 12 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With CTRL = 7 and one miss of one page every 50 cycles, a marked walk is always in flight, and INV_BUSY
       waits for marked walks of any context. An invalidation by address of an idle context was acknowledged at
       cycle 3,099 and INV_BUSY first read 0 at cycle 7,292, after the stream had stopped (35 cycles with the bit
       at 0). INV_BUSY also read 1 with no command written, so the integration notes' invalidation sequence does
       not end under such traffic.
     - high, an invalidation that does not complete
     - Specification and integration notes: with MERGE_DISABLE at 1, an invalidation is made with intake
       stopped (ENABLE = 0, then the command, then ENABLE = 1 once INV_BUSY has fallen), and INV_BUSY may read 1
       without a command while walks started in place of joins are in flight. The RTL is kept. Blocking every
       join, continuations' included, would drop the mark but change continuations and allow the bit to be
       cleared only with the block idle, and a flop of its own in each entry is beyond the spare cells.
     - Run merge_disable (the stream above at a round trip of 400 cycles, then an invalidation by address of
       the stream's page with intake stopped, after its table was changed). INV_BUSY must read 0 on every STATUS
       read raised later than the command's ``reg_ack`` plus one round trip, 32 cycles and three ``cfg_clk``
       cycles, and no translation of the old table may leave after the read that shows 0. INV_BUSY at 1 with
       no command is printed, not required. The case fails on copies of the RTL whose INV_BUSY leaves out
       marked walks, or stays 1 after a command taken with the bit set.
   * - M2
     - The interface said that a second INV_COMMAND write waits until the first command completes. The core
       takes it once the first command's scrub has ended: a second command was acknowledged 128 cycles after the
       first, with the first's marked translation still in the block. This was so since release 1.0, and with the
       change the text read as if a second command could hold the register port for as long as INV_BUSY stays 1.
     - medium, interface statement untrue
     - The interface states what the core does: a second command is taken once the scrub of the one in progress
       has ended, and INV_BUSY stays 1 until both are complete.
     - Run merge_disable (a command by context, then one by address for another context written during its
       scrub, while a walk marked by the first reads with a round trip of 1,500 cycles). The second must be
       acknowledged no earlier than 256 cycles after the first's request and before the first's walk ends,
       INV_BUSY must stay 1 until the translations of both marked walks have left, and both contexts must then
       walk their new tables from level 0. The case fails on copies of the RTL that acknowledge the second
       command without performing it, or that take it only once the first is complete.
   * - M3
     - The specification says that the merge rules are model-checked, but neither Murphi model had the blocked
       miss, which allocates while a walk is usable and is marked at allocation.
     - medium, a stated check not made
     - Both models take MERGE_DISABLE, changed at any edge, with an invariant of at most one usable walk at the
       deepest depth, and the form without the mark behind a switch that must fail.
     - ``make metal-model``: both patched models pass at two entries (417,004, 951,535 and 1,078,334 states), and
       the forms without the mark and with the page join ungated fail on two misses of one page. The three-entry
       cases are checked only by the released models, which have no MERGE_DISABLE.
   * - M4
     - "With MERGE_DISABLE at 0 the block behaves exactly as at the base levels" was untrue while walks started
       with the bit at 1 are still in flight: INV_BUSY read 1 with no command after CTRL = 3.
     - low, text
     - The interface adds "once every walk started in place of a join has ended".
     - Run merge_disable, case of the bit cleared while walks of one page run.
