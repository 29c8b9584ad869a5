Run 36: the metal-only ECO of MERGE_DISABLE on both grades
===========================================================

The functional patch of MERGE_DISABLE was built and routed on the layouts of run 34 (clean clone of commit
b311aa8, whose design and flow files are those of this commit): for the block on the kit-update ECO's final
database, for the speed grade on its own final database. The patched RTL was synthesized with each grade's
settings by ``make metal-synth``. Each patch ran on one core, each route on six cores with eight threads. The
script's form that decided is commit 5ccc4da's. Routing used the make rules of ``mk/metal_route.mk`` unchanged.

Patch step
----------

The patch had stopped on both grades in runs 33 and 34 ("compare point marked[0] cannot be built"). A miss that
is kept from joining marks its own walk at allocation, and on 8,192 random patterns a given entry allocates on a
match while the bit is set too rarely for the script's rule of 64 patterns of evidence. On 65,536 patterns the
mark is one AND on the shared net that carries the allocation's mark into all 50 entries, and the block's patch
built. The first route then stopped because the register bit of CTRL had taken a spare flop of ``core_clk``, and
a spare flop keeps its leaf, so each new register now takes a spare flop of its own clock.

Block
-----

Three forms of the patch were routed on the block. The first two ran their logic in series through the start's
gates and through another moved net, so that the admission count path (``committed_entries``, from a walk
entry's mark through the join decision) crossed three or four spare gates and an OR2 that drove eight pins over
up to 67 um:

=============================================  ===========  ==========  ==============  ===============
Form of the patch                              Spare cells  Moved pins  SS setup WNS    Failing at SS
=============================================  ===========  ==========  ==============  ===============
reads anything built before it                 43           18          -125.8 ps       9 endpoints
no start net after a moved pin                 42           18          -89.1 ps        7 endpoints
no other moved net either; tree roots only     42           15          +39.9 ps        0
=============================================  ===========  ==========  ==============  ===============

The last form is the one committed. Its router and checks, from ``metal_eco.log``:

.. code-block:: text

   Metal eco: 42 spare cells, 42 new nets, 15 moved pins and 149 connections
   Metal eco: route took 8.0 s
   Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 353453 instances with fill
   Metal eco: 4 other nets rerouted by the router, such as _10047_ _10113_ net3204 net4463
   After SS: setup wns 39.9 ps, 0 endpoints failing; hold wns 40.2 ps, 0 endpoints failing
   After FF: setup wns 343.4 ps, 0 endpoints failing; hold wns 13.7 ps, 0 endpoints failing
   After scan_SS: setup wns 4139.9 ps, 0 endpoints failing; hold wns 31.0 ps, 0 endpoints failing
   After scan_FF: setup wns 4696.6 ps, 0 endpoints failing; hold wns 13.0 ps, 0 endpoints failing
   After limits: 0 slew, 0 capacitance and 0 fanout violations

The 40 gates are 9 AND2, 7 AOI22, 8 INV, 6 NAND2, 2 NOR2, 2 OAI22 and 6 OR2. The register bit of CTRL sits on
``spare_r2c4_flop_1`` (a ``cfg_clk`` flop) and the core's copy on ``spare_r3c5_flop_0``. The patched start
netlist equalled the patched netlist on three fresh sets of 65,536 patterns after one round, the script's SAT
proof gave no answer in 120 s, and the equivalence checker proved the patched netlist equivalent to the patched
RTL's synthesized netlist (``make metal-equiv``: "Verdict: EQUIVALENT"). The own checks of the level passed on the
routed netlist: four-state reset, scan shift (13,409 flops on the chains, the two new flops outside them) and its
views against its database.

Speed grade
-----------

The grade's timing repair has remapped the join decision into several restructured copies and buffer trees, so
no start net equals the old join and the patch must rebuild later decisions from the patched netlist's cones:

=============================================  =================================  ==========  ==============
Form of the patch                              Spare cells                        Moved pins  SS setup WNS
=============================================  =================================  ==========  ==============
reads anything built before it                 163 gates, 60 OR2 of 44 free       961         not built
tree roots only                                160 gates, 67 OR2 of 44 free       54          not built
no other moved net either, unless dearer       119 (2 flops, 117 gates)           54          -807.3 ps
=============================================  =================================  ==========  ==============

The routed form changed no cell (0 of 350,297 with fill). Its worst path at SS, from a walk entry's level through
eleven spare gates spread from r2c6 to r6c3 into a waiter bank's macro, missed by 807.3 ps, with 1,296 endpoints
failing at SS, 25 at FF (-12.9 ps) and 6 slew violations. Three forms have not closed it, so the grade's
metal-only ECO stays open, with this path and slack. What would have served is a base-layer measure rather than
more spares: the join and page-join decisions kept as single nets through repair (dont_touch, or an ECO gate with
one input tied on each), so that the patch gates them as in the block.

Not run
-------

The equivalence checker also proved the grade's patched netlist equivalent to its patched synthesized netlist,
so the grade's patch is right in function and fails in timing only. Neither level was signed off in this run.
