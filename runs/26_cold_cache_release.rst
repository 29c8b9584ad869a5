Run 26: the cold-cache release
==============================

The workload run gained the case that measures ``translations_per_cycle_cold`` (testbench commit d4cdc45). A
first miss starts a walk at level 0 that ends in a 1 GB block at level 1, and 256 misses follow under the same
level-0 entry, each page in a 1 GB region of its own. Only ``WALK_DEPTH`` - 1 = 49 of them join the level-0
walk, because each join at s = 0 reserves an entry. They come back as continuations, and the others join the
page walks directly. The memory answers every read 400 cycles after its handshake. The case runs four releases
and prints the lowest, and the run fails below 1.95.

On the released RTL (RTL freeze 02406a9) the run failed:

.. code-block:: text

   cold release, two pages in turn after a core reset: 1.662 translations per cycle
   cold release, four pages in turn after a core reset: 1.620 translations per cycle
   cold release, three misses to one page for each to another after a core reset: 0.948 translations per cycle
   cold release, two pages in turn after an invalidation by context: 1.662 translations per cycle
   BENCH FAIL: cycle 20387: 0.948 translations per cycle on a cold release of 256 waiters, less than 1.95

Cause
-----

Two rules limited the release. A continuation kept its waiter slot, and so its bank. With two pages in turn the
level-0 walk's toggle put every continuation of one page into one bank, and that page's walk drained them from
that bank alone. Every page walk then pushed all its waiters back at each table descriptor, and drains run one
after another. With three misses to one page for each to the other, the walk of 192 waiters spent 96 cycles in
each table drain against 32 for the walk of 64, so its level-2 read came 104 cycles after the other's and its
level-3 read 168 cycles after. Its release began about 130 cycles after the other had ended.

The slot rule alone, tried first and not committed on its own (continuations take their slot at MRG in their walk's toggle bank, the admission count keeping one
slot for each between release and MRG) balanced the banks. It gave 1.969, 1.910, 0.992 and 1.939: each release
was split 32 and 32 or 64 and 64 between the channels, but the releases of four pages stood two cycles apart,
the time of each table drain's finish, and the timeline of the uneven pattern was unchanged.

Fix
---

A table descriptor now leaves a walk's lists live when every waiter on them joined at the walk's page (s = 3) and
no join reaches the walk at that edge. A flag in each entry records any join or survivor at s < 3, and is cleared
when the lists detach. The descriptor enters the drain queue with no heads, and the empty drain sends the walk on
to its next read. Page walks reached through continuations no longer wait at each table descriptor for a drain
of their own waiters, only for the drains queued ahead of theirs. Both rules are in RTL commit d35c2dd and the specification's Lists
and release, Deadlock rules and Throughput sections.

=================================================== ============ ============ ============
Release (workload run, seed 1)                      02406a9      slot rule    d35c2dd
                                                                 alone
=================================================== ============ ============ ============
two pages in turn, after a core reset               1.662        1.969        2.000
four pages in turn, after a core reset              1.620        1.910        2.000
three to one, after a core reset                    0.948        0.992        2.000
two pages in turn, after an invalidation by context 1.662        1.939        1.969
``translations_per_cycle_cold``                     0.948        0.992        1.969
=================================================== ============ ============ ============

The other figures of the workload run are unchanged at d35c2dd (6 cycles, 1.000, 50, 47.76 and 2.000), and the
other nine runs pass in both simulators with every assertion, the two new ones included. The release after the
invalidation leaves 65 translations on one channel and 63 on the other, one cycle over the ideal.

Synthesis at 850 MHz counts 44,484 cells at a depth of 50 (13,424 registers) and 43,653 at 48, against 44,036 at
release 1.0, so an entry costs 415 cells and the change 448, a little over one entry. The specification's depth
table still gives 50 (Walk-table depth).

Not covered: the case of a walk's own page whose joins interleave with joins at a smaller depth in step with the
walk's toggle, which still drains at one translation per cycle (specification, Throughput). No limit asks for it.
