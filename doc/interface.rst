Hoopoe-PTW interface
====================

Hoopoe-PTW takes TLB misses on a credit-controlled request channel, walks stage-1 page tables over an AXI4 read
port and returns translations on two credit-controlled response channels. A 32-bit register port on its own clock
sets the enables, starts invalidations and reads the counters. Everything here is seen at the top module
``hoopoe_ptw`` with its parameter ``WALK_DEPTH`` at 50, its default.

Ports
-----

Directions are seen from the block. ``core_clk`` times all ports but the register port, which ``cfg_clk`` times.
The scan ports are used only in scan mode (``scan_en`` = 1) and are ignored in functional mode.

================== ===== ===== ========= ================================================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= ================================================================
tlb_req_valid      in    1     core_clk  a request flit is on ``tlb_req_flit``
tlb_req_flit       in    96    core_clk  request flit
tlb_req_credit     out   1     core_clk  credit of the block's intake
tlb_rsp0_valid     out   1     core_clk  a response flit is on ``tlb_rsp0_flit``
tlb_rsp0_flit      out   64    core_clk  response flit of channel 0
tlb_rsp0_credit    in    1     core_clk  credit of the TLB receiver of channel 0
tlb_rsp1_valid     out   1     core_clk  as channel 0
tlb_rsp1_flit      out   64    core_clk  as channel 0
tlb_rsp1_credit    in    1     core_clk  as channel 0
axi_arvalid        out   1     core_clk  AXI4 AR channel
axi_arready        in    1     core_clk  AXI4 AR channel
axi_arid           out   6     core_clk  walk index, $clog2(WALK_DEPTH) bits
axi_araddr         out   40    core_clk  descriptor address
axi_rvalid         in    1     core_clk  AXI4 R channel
axi_rready         out   1     core_clk  1 whenever the core is out of reset
axi_rid            in    6     core_clk  AXI4 R channel, width as ``axi_arid``
axi_rdata          in    64    core_clk  descriptor
axi_rresp          in    2     core_clk  response, bit 1 set is an external abort
axi_rlast          in    1     core_clk  expected 1 on each beat, not used
reg_req            in    1     cfg_clk   access request
reg_write          in    1     cfg_clk   1 for a write
reg_addr           in    8     cfg_clk   byte address of a 32-bit register
reg_wdata          in    32    cfg_clk   write data
reg_ack            out   1     cfg_clk   access complete
reg_rdata          out   32    cfg_clk   read data, valid while ``reg_ack`` is 1 for a read
core_clk           in    1               core clock, 850 MHz
cfg_clk            in    1               control clock, 100 MHz, asynchronous to ``core_clk``
core_rst_n         in    1     async     core reset, active low
cfg_rst_n          in    1     async     control reset, active low
scan_en            in    1     scan      scan shift enable, 0 in functional mode
scan_in            in    8     scan      scan chain inputs, chains 0 to 6 on core_clk and 7 on cfg_clk
scan_out           out   8     scan      scan chain outputs
================== ===== ===== ========= ================================================================

Request flit
------------

A flit is captured at each ``core_clk`` edge at which ``tlb_req_valid`` is 1 and the core is out of reset.

======= ==============================
Bits    Field
======= ==============================
95:88   context slot
87:52   VA[47:12]
51:24   table base PA[39:12]
23:0    requester tag
======= ==============================

All requests of one context carry the same table base. Software invalidates a context before it changes the
context's table base, because walk-cache entries and merges are tagged by context only. The requester tag is
returned unchanged and need not be unique.

Response flit
-------------

Every accepted request is answered exactly once, on one of the two response channels.

======= ==================================================================================================
Bits    Field
======= ==================================================================================================
63:40   requester tag
39      fault
38:37   level at which the walk ended (1 is a 1 GB block, 2 a 2 MB block, 3 a 4 KB page)
36:9    PA[39:12]
8:6     AttrIndx[2:0]
5:4     SH[1:0]
3:2     AP[2:1]
1       UXN
0       PXN
======= ==================================================================================================

For a level-1 block, PA[39:30] comes from the descriptor and PA[29:12] from the request's VA. For a level-2 block,
PA[39:21] comes from the descriptor and PA[20:12] from the request's VA.

A fault response has bit 39 set, the level of the faulting descriptor (0 to 3) in bits 38:37, the fault kind in
bits 10:9 with bits 36:11 zero, and bits 8:0 zero. The kind is 0 for a translation fault, 1 for an access-flag
fault and 2 for an external abort. nG and NS are not returned, because contexts are tagged by slot and all walks
are non-secure stage-1 walks.

Descriptors
-----------

Walks use the AArch64 stage-1 format with a 4 KB granule, a 48-bit VA and a 40-bit PA. The read at level k has
the address {table PA[39:12], index, 3'b000}, where the index is VA[47:39], VA[38:30], VA[29:21] or VA[20:12] for
k = 0 to 3. Level 0 reads from the request's table base. A walk can start below level 0 when the walk caches hold
the pointer, so which levels are read depends on the caches and on merges, but each read of a walk is one of
these four addresses.

The R beat of a read is decoded as follows, in this order.

============================================ ================================================================
Condition                                    Result
============================================ ================================================================
``axi_rresp[1]`` = 1                         external abort at level k
desc[0] = 0                                  translation fault at level k
desc[1:0] = 2'b11, k = 0 to 2                table, next table PA[39:12] = desc[39:12]
desc[1:0] = 2'b01, k = 0 or 3                translation fault at level k
desc[1:0] = 2'b01, k = 1 or 2, desc[10] = 0  access-flag fault at level k
desc[1:0] = 2'b01, k = 1 or 2                block (PA[39:30] = desc[39:30] at level 1, PA[39:21] =
                                             desc[39:21] at level 2)
desc[1:0] = 2'b11, k = 3, desc[10] = 0       access-flag fault at level 3
desc[1:0] = 2'b11, k = 3                     page, PA[39:12] = desc[39:12]
============================================ ================================================================

The attributes returned are those of the final descriptor: AttrIndx = desc[4:2], AP[2:1] = desc[7:6],
SH = desc[9:8], PXN = desc[53] and UXN = desc[54]. Table descriptors' attribute bits are not accumulated. Bits
63:55, 52:40, 11 and 5 are ignored in all descriptors.

Credit flow control
-------------------

The request channel and both response channels use the level credit of the router ports in "FPGA Prototyping and
Parameterised based Resource Evaluation of Network on Chip Architecture", section V.A, with a skid of K = 3
because each direction crosses the die in one cycle. The same rule binds the block's intake and the TLB's
response receivers.

The receiver's credit output is a register. It may load 1 at an edge only when the receiver, counting its state
after that edge, has room for at least 3 more flits. The state after the edge includes the flit captured at that
edge, and room counts all places that can hold a flit, the input register included. A receiver may hold its
credit at 0 for other reasons. The sender registers the credit at each edge and launches a flit at edge m only
if its register held 1 after edge m-1. The flit is captured by the receiver at edge m+1.

This holds with exactly K = 3. Let e be the last edge at which the credit loads 1. The flits that can still
arrive are those launched at e, e+1 and e+2, on the values registered by the sender at e-1, e and e+1, and they
arrive at e+1, e+2 and e+3. No more than three flits therefore follow a room of at least 3. A receiver with
exactly three places never overflows, but it takes flits at well below one a cycle. A receiver sustains one flit
a cycle only if its room stays at 3 or more while it passes flits on at full rate.

The intake has 9 places, the IN register and the 8-entry FIFO. ``tlb_req_credit`` is 0 in core reset, until
INIT_DONE is set after a core reset, and while the core's copy of ENABLE is 0. In the diagram below the sender
launches whenever it may, the core takes the FIFO head at edge 0, stops, and takes it again from edge 10.

.. code-block:: text

   core_clk edge                 0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
   tlb_req_valid after the edge  1  1  1  1  1  1  1  0  0  0  0  0  0  0  1  1
   flit captured in IN           x  x  x  x  x  x  x  x  .  .  .  .  .  .  .  x
   FIFO head taken by the core   x  .  .  .  .  .  .  .  .  .  x  x  x  x  x  x
   places held after the edge    2  3  4  5  6  7  8  9  9  9  8  7  6  5  4  4
   room after the edge           7  6  5  4  3  2  1  0  0  0  1  2  3  4  5  5
   tlb_req_credit                1  1  1  1  1  0  0  0  0  0  0  0  1  1  1  1
   sender's credit register      1  1  1  1  1  1  0  0  0  0  0  0  0  1  1  1

The credit last loads 1 at edge 4, with room 3. The flits launched at 4, 5 and 6 fill the last three places at
5, 6 and 7. The credit loads 1 again at edge 12, the first edge after which room is 3, and the next flit is
launched at 14.

The block registers ``tlb_rsp0_credit`` and ``tlb_rsp1_credit`` in a flop beside each pin and launches a response
from its output register by the same rule. The diagram shows a TLB receiver with exactly three places that stops
taking flits while the block has responses to send, and takes them again from edge 7.

.. code-block:: text

   core_clk edge                 0  1  2  3  4  5  6  7  8  9 10 11 12 13
   tlb_rsp0_valid after the edge 1  1  1  0  0  0  0  0  0  0  0  1  1  1
   flit captured by the receiver .  x  x  x  .  .  .  .  .  .  .  .  x  x
   flit taken from the receiver  .  .  .  .  .  .  .  x  x  x  .  .  .  x
   places held after the edge    0  1  2  3  3  3  3  2  1  0  0  0  1  1
   room after the edge           3  2  1  0  0  0  0  1  2  3  3  3  2  2
   tlb_rsp0_credit               1  0  0  0  0  0  0  0  0  1  1  1  0  0
   block's credit register       1  1  0  0  0  0  0  0  0  0  1  1  1  0

A level credit carries no count, so a reset of either side alone leaves nothing to resynchronize. A flit that a
sender launches against the rule has no defined outcome.

AXI read port
-------------

Each read is a single beat of 8 bytes (ARLEN 0, ARSIZE 8 bytes, ARBURST INCR), and these fields are not ports.
``axi_arid`` is the index of the walk that issues the read, from 0 to ``WALK_DEPTH`` - 1 (0 to 49). A walk has at
most one read outstanding, so at most ``WALK_DEPTH`` reads are outstanding and no two carry the same ID. R beats
may return in any order. ``axi_rready`` is 1 whenever the core is out of reset and is never withdrawn, so the
interconnect must never wait on the block to return a beat. An R beat whose ID has no read outstanding is a
protocol error with no defined outcome. ``axi_rlast`` is expected to be 1 on each beat and is not checked.

``core_rst_n`` is also the reset of the interconnect's side of this port. ``axi_arvalid`` and ``axi_rready`` are 0
in core reset.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable. The block raises ``reg_ack``, a register, when the access is complete, with ``reg_rdata``
valid for a read, and holds it while ``reg_req`` stays 1. The host then drops ``reg_req`` and the block drops
``reg_ack``. A new access starts only while ``reg_ack`` is 0. ``reg_ack`` is 0 in cfg reset and no request is
seen then. The latency of an access is not fixed.

``reg_addr`` is the byte address of a 32-bit register, with bits 1:0 zero. A read of an unknown address returns
0, a write to one is ignored, and both are acknowledged. A read of INV_COMMAND or SNAPSHOT returns 0. Unlisted
bits read 0 and ignore writes. All registers
reset to 0 on cfg reset, except STATUS and the counters, which follow the core.

======= ================== ====== =========================================================================
Address Name               Access Fields
======= ================== ====== =========================================================================
0x00    CTRL               RW     [0] ENABLE, accept misses. [1] CACHE_ENABLE, use and fill the walk caches.
                                  [2] MERGE_DISABLE, no miss from the intake joins a walk (metal-only ECO
                                  levels only).
0x04    STATUS             RO     [0] INIT_DONE, walk-cache clear after core reset done. [1] INV_BUSY.
                                  [2] READS_IDLE, no AXI read outstanding. [3] CORE_ENABLED, the core's copy
                                  of ENABLE.
0x08    INV_CONTEXT        RW     [7:0] context slot of an invalidation
0x0C    INV_VA_LOW         RW     [31:0] VA[43:12] of an invalidation by address
0x10    INV_VA_HIGH        RW     [3:0] VA[47:44] of an invalidation by address
0x14    INV_COMMAND        WO     [1:0] 1 invalidates by context, 2 by context and address, 0 and 3 do nothing
0x18    SNAPSHOT           WO     a write of any value copies all counters into their snapshots
0x20    OUTSTANDING_READS  RO     AXI reads outstanding
0x24    MISSES             RO     requests accepted
0x28    WALKS              RO     walk-table entries allocated
0x2C    JOINS              RO     misses and continuations that joined a walk
0x30    READS              RO     descriptor reads issued (AR handshakes)
0x34    TRANSLATIONS       RO     responses sent, faults included
0x38    FAULTS             RO     fault responses sent
0x3C    FILLS_DROPPED      RO     walk-cache fills dropped because the fill queue was full
0x40    REPEATED_WALKS     RO     walks allocated by a key whose lookup missed a fill that landed between
                                  its RD and MRG stages
======= ================== ====== =========================================================================

Writes to CTRL, INV_COMMAND and SNAPSHOT cross to ``core_clk`` by one request and acknowledge handshake with the
data held stable, and ``reg_ack`` for such a write rises only after the core has taken it. Reads of the registers
from 0x20 to 0x40 cross by the same handshake and return the snapshot as it stands when the core acknowledges. The
core takes CTRL and SNAPSHOT at once. It takes an invalidation at once, or once the scrub of the one in progress
has ended (a few cycles for a command by address, about 513 for one by context). Every other access is answered
without the core.

STATUS bits cross from ``core_clk`` through two-flop synchronizers and are up to three ``cfg_clk`` cycles late.
The registers from 0x20 to 0x40 read the snapshot copied by the last SNAPSHOT write, which copies all counters
at one core edge. Counters are 32 bits and wrap. Counters reset to 0 on core reset, and snapshots are cleared as
stated under Resets.
OUTSTANDING_READS is a count of reads, not of events.

The counters take their events from registers, so a snapshot contains every event seen at the ports at least
three core edges before the snapshot edge, and may miss later ones. OUTSTANDING_READS follows the block's R
register, not the pin, so it counts a read from the edge of its AR handshake until the edge after its R beat.
A snapshot of an idle block is exact.

Enables
-------

CTRL holds ENABLE and CACHE_ENABLE at every level. MERGE_DISABLE, bit 2, exists only at the two metal-only ECO
levels, ``hoopoe_ptw_metal_eco`` and ``hoopoe_ptw_fast_metal_eco``, which add it to the released design by a
change in the metal layers alone. At the base levels, the block and its speed grade as released, bit 2 reads 0
and ignores writes, and merging is always enabled.

All three bits are 0 after cfg reset. Each change takes effect at the ``core_clk`` edge at which the core takes the
CTRL write, before ``reg_ack`` rises.

When ENABLE falls, ``tlb_req_credit`` loads 0 at the latest at the next edge. The flits already launched on earlier
credit (up to three) are accepted, and the misses inside the block are answered. Walks, fills and invalidations go
on. When ENABLE rises, ``tlb_req_credit`` follows the credit rule again, provided INIT_DONE is set.

When CACHE_ENABLE is 0, lookups miss the walk caches, so walks start at level 0, nothing is written
into the caches and no fill is queued, so FILLS_DROPPED does not count. Entries are kept. A key already between SEL and MRG when the enable changes may use either
setting, and fills queued at the change may be written or dropped. Both outcomes are correct, because software
invalidates before it sets CACHE_ENABLE again if the tables have changed. Merges and invalidations are not
affected by CACHE_ENABLE.

While MERGE_DISABLE is 1, a miss from the intake never joins a walk. It starts a walk of its own at the level
that the walk caches give it, and waits at the intake FIFO head for a free walk entry, as a miss that matches no
walk does. Each such miss adds one to WALKS and nothing to JOINS. The bit is read when the miss reaches MRG, so a
miss that is between SEL and MRG when the core takes the write follows the new value. Walks already in flight,
their waiters and the continuations that they release go on as before, and a continuation still joins a walk by
the rules of the specification, which JOINS counts.

A miss that would have joined a walk with the bit at 0 starts a marked walk, marked as an invalidation marks
work. No miss or continuation ever joins a marked walk, and it fills no walk cache, so at most one walk can be
joined for each key and depth (specification, Walk table and merge). Its translation is the one that a join
would have given. When MERGE_DISABLE returns to 0, misses join again, also walks that started while it was 1,
except the marked ones. Once every walk started in place of a join has ended, the block with MERGE_DISABLE at 0
behaves exactly as at the base levels. Until then INV_BUSY can read 1 without a command (see Invalidation).

Invalidation
------------

Software writes INV_CONTEXT (and INV_VA_LOW and INV_VA_HIGH for an invalidation by address), then INV_COMMAND.
The core takes the command at one ``core_clk`` edge, the command edge. An invalidation by context removes all
walk-cache entries of the context. An invalidation by address removes the entries of the context on the walk path
of the VA, which are the level-0 entry for VA[47:39], the level-1 entry for VA[47:30] and the level-2 entry for
VA[47:21].

At the command edge every walk, pipeline key, continuation and queued drain of the command's context is marked,
for both kinds of command. Work that a marked walk starts is marked too. Marked work fills no walk cache, and fills
of that context waiting in the fill queue are dropped. Every flit already held by a response channel, its output
register included, is marked whatever its context. Marked walks still answer their waiters.

INV_BUSY is 1 from the INV_COMMAND write until the command is complete. A STATUS read that starts after the
write's ``reg_ack`` shows INV_BUSY = 1 until the caches hold no entry that the command removes, no marked work
remains in the core and all marked flits have left their ports. Once INV_BUSY has fallen, no translation leaves the
block whose descriptors or cached pointers for the invalidated context (or VA) were read before the command edge.
Translations that leave before it falls may be of the old mapping.

Walks started in place of a join while MERGE_DISABLE is 1 are marked work as well (see Enables). INV_BUSY is
therefore also 1 while such a walk or its translation is in the block, even without a command, and a command
completes only when none of them is left. Under traffic that would merge, INV_BUSY can stay 1 for as long as such
misses keep arriving, so an invalidation with MERGE_DISABLE at 1 is made with intake stopped: software writes CTRL
with ENABLE = 0 and MERGE_DISABLE = 1, performs the invalidation, and sets ENABLE again once INV_BUSY has fallen
(integration notes, Register sequences). The walks in flight then end within a memory round trip for each level
that they still read. A CTRL write that changes MERGE_DISABLE while an invalidation runs is taken at once, the
invalidation goes on, and misses that reach MRG after the write follow the new value.

An invalidation by context scrubs all sets of both pointer caches and keeps the core busy for about 513 core
cycles, during which lookups stall. An invalidation by address takes a few cycles. An invalidation by address marks
all work of its context, so it can wait for walks that do not cover its VA. Completion also waits for marked flits,
so it waits as long as a TLB receiver withholds its credit.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, so its
clock must run while it is released, and the logic behind it leaves reset at the second rising edge of its clock
after the reset input rises. No port accepts a transfer while the logic behind it is in reset. From the first
``core_clk`` edge after ``core_rst_n`` falls, ``tlb_req_credit``, ``tlb_rsp0_valid``, ``tlb_rsp1_valid`` and
``axi_arvalid`` are 0 and the STATUS bits take their reset values. ``axi_rready`` is 0 from the assertion. A flit
on ``tlb_req_valid`` is ignored in core reset. In cfg reset ``reg_ack`` is 0.

A core reset alone drops all walks, waiters and queued responses without an answer and resets the counters and the
core's copies of ENABLE, CACHE_ENABLE and MERGE_DISABLE to 0. CTRL still reads the value last written. Intake
starts again only after a CTRL write has set ENABLE, and that write sets MERGE_DISABLE too, so every miss after the
reset follows the MERGE_DISABLE of that write. After the release the block writes all walk-cache tag words invalid
in 256 core cycles, then sets INIT_DONE. ``tlb_req_credit`` stays 0 until INIT_DONE is set and ENABLE has been
written to 1 again. An invalidation in progress ends with the reset, since the reset empties the caches, and
INV_BUSY falls. Accesses that stay on the register side are answered during a core reset. An access that crosses to
the core (a write to CTRL, INV_COMMAND or SNAPSHOT, or a counter read) is acknowledged only if ``core_rst_n`` stays
high from the ``cfg_clk`` edge at which the register side raises its request to the core until the edge at which
``reg_ack`` rises. An access cut by a core reset waits without ``reg_ack`` until the core is out of reset and is
then performed. If the core took it before the reset, it takes effect a second time. The counter snapshot is
cleared at the first ``core_clk`` edge after the core leaves reset, so a counter read answered after a core reset
returns 0 until the next SNAPSHOT write.
Software disables the block and waits for it to be idle before it asserts a core reset alone, as the integration
notes describe, so that no R beat of a read issued before the reset reaches the block after it.

A cfg reset alone resets the register port's registers and leaves walks running. After the release, and before it
answers any access, the register block sends CTRL = 0 to the core, so intake stops (CORE_ENABLED falls), the walk
caches are no longer used and merging is enabled again. Misses still in the intake when the core takes that
transfer join walks by the rules for MERGE_DISABLE at 0. If the core is in reset at that time, the transfer and all
accesses wait until it is out. A crossing access cut by a cfg reset takes effect in full or not at all, and is not
acknowledged. The core takes in an INV_COMMAND write within three ``core_clk`` edges of the request, even while an
invalidation is in progress, and from then on a cfg reset that cuts the write does not stop the command. It is
performed after the first command completes, without ``reg_ack``. An invalidation that the core has taken runs to
completion and shows in INV_BUSY. Counters and snapshots are kept.

An access that starts in the first ``cfg_clk`` cycle after cfg reset ends is answered after the CTRL transfer.
With the core out of reset and ``core_clk`` at 850 MHz, an access to a register that the register side answers
itself, waiting when ``cfg_rst_n`` rises, is acknowledged at the eighth rising edge of ``cfg_clk`` after that. A
request flit on the first ``core_clk`` cycle after a core reset ends cannot occur, because ``tlb_req_credit`` is
still 0. An R beat cannot arrive then either, because the interconnect shares the reset.

Requests that meet
------------------

The block never drops or duplicates an answer. Where the table says that an order is free, the testbench accepts
any order.

=============================================== ================================================================
Case                                            Outcome
=============================================== ================================================================
two misses to one page of one context           With MERGE_DISABLE at 0, the second joins the first's walk at
                                                depth 3 if that walk is in flight and unmarked at its MRG edge,
                                                else it starts a walk of its own. Both are answered with the
                                                same page. The order of the two answers and their channels are
                                                free.
two misses to one page with MERGE_DISABLE set   Each starts a walk of its own. If the first's walk is in flight
                                                and unmarked at the second's MRG edge, the second walk is
                                                marked, takes no joins and fills no walk cache. Both are
                                                answered with the same page, and both count in WALKS. The order
                                                of the two answers and their channels are free.
a miss and a change of MERGE_DISABLE            The miss follows the new value if the core takes the write
                                                before the miss's MRG edge, and the old one otherwise.
misses sharing a prefix                         A miss joins a walk that shares its VA through the walk's
                                                current level, or starts its own walk, by the rules in the
                                                specification's section Walk table and merge. The translation
                                                is the same either way.
misses of two contexts with one VA              They never join, and each is walked from its own table base.
a miss and a fill to one set                    If the fill lands while the miss is between RD and MRG, the miss
                                                can start a walk that repeats reads. It is counted in
                                                REPEATED_WALKS and its answer is correct.
two fills of one tag                            Either may be written last. Both hold the same pointer unless the
                                                tables changed without an invalidation.
a join and a release of one walk                A join committed at the edge that takes the walk's descriptor
                                                belongs to the released lists. A join after that edge is decided
                                                against the walk's new level. Each waiter is answered once.
a miss and the end of the walk it would join    At the edge where the walk ends, the miss joins and gets the
                                                final answer, or starts a walk of its own. Both are correct.
a miss and an invalidation                      The miss is answered once. The answer is of the old mapping only
                                                if it leaves before INV_BUSY falls.
a fill and a scrub or address clear             A fill of the command's context that is queued at the command
                                                edge, or comes from a marked walk, is never written. Fills of
                                                other contexts are kept, and their order with the scrub is free.
a command written while one is in progress      The INV_COMMAND write waits without ``reg_ack`` until the
                                                first command's scrub has ended and the core takes the second.
                                                INV_BUSY stays 1 until both are complete. A cfg reset that cuts the waiting write does not
                                                stop the second command, which is then performed without
                                                ``reg_ack``.
CTRL written while an invalidation runs         Taken at once, and the invalidation goes on.
two translations for one channel                The order within a channel and the choice of channel are free.
a new miss and a full walk table or waiter bank The miss waits at the intake FIFO head. The credit falls when
                                                the FIFO fills, and nothing is lost.
R beats while the block is stalled              Each beat is accepted on arrival, whatever the state of the
                                                response channels.
a TLB receiver that withholds its credit        Drains are taken one at a time, and a drain ends when the lists
                                                of both banks have left. The other channel sends its part of the
                                                drain in progress and then waits too. Intake stops once
                                                admission runs out. Nothing is lost.
register access and a reset                     As stated under Resets.
=============================================== ================================================================
