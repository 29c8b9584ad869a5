Run 35: spare cells in the base layers of both grades
======================================================

Both grades were built with ``make gds`` from commit bd10f5a in a working tree, each on its released settings,
slot, pins and macros, with the spare cells of the specification's Spare cells section. The class table of runs 21
and 27 was taken with ``scripts/timing_classes.tcl`` on each level's placed and final layouts and set beside
release 1.2's layouts of run 31, and the sign-off's slack, electrical and placement checks ran on each final
layout. Three builds and two trials came before the decisive build. They are described under Builds, since
they decided where the spare flops take their clock and where the waiter banks' channel keeps its clusters.

What was placed
---------------

Each grade holds 44 clusters of 13 cells, 572 spare cells, fixed before detailed placement. The floorplan check
on the placed layouts:

.. code-block:: text

   utilization placed                          54.0%   (figure)                 ok
   spare clusters on the grid                  44/44   one on each grid point   ok
   spare cells as planned                    572/572   13 a cluster             ok
   spare clusters near their point             44/44   within 2.7 um            ok
   spare inputs tied, outputs open                 0   0 faults                 ok
   spare share of standard cells               1.16%   (figure)                 ok
   spare share of cell area           73.8 um2, 0.85%   (figure)                 ok
   register farthest from a cluster          23.5 um   <= 25 um of wire         ok
   spare flops on a clock tree                 88/88   core_clk, cfg_clk near registers ok
   cfg_clk register farthest from            22.0 um   <= 25 um of wire         ok
   FLOORPLAN CHECK PASSED

The speed grade's lines are the same but for a utilization of 54.1%, 23.2 um and 21.2 um. The check passes on
both final layouts too, and the 572 spares of each grade stand in its final DEF with the place, cell and
orientation that they had at placement, so no stage after detailed placement moved, resized or removed one, and
no repair used one. It failed, as it must, on copies of the block's placed layout with cluster r3c3 removed
(``spare clusters on the grid 43/44 ... MISS``, ``r3c3 is missing``) and with cluster r1c5 moved 5.4 um east
(``r1c5 is centred at (121.203, 11.880), its grid point is (115.808, 11.880)``). On the block's placed netlist the
equivalence check with the RTL passed (``EQUIVALENT (exit 0)``), the scan shift found 13,409 flops on the
chains and 13,409 scan flops in the netlist less the spares, and the early sign-off passed its lock, placement,
constrained, exceptions and sdc checks, as it did on the grade's. The clocked spare flops leave no unclocked
register for the constraints' check.

Classes
-------

Slack at SS in ps. Release 1.2 columns: the layouts of run 31. Spares columns: the decisive build. Placement is
before the clock tree with ideal clocks; final is after extraction, with propagated clocks.

=========================================== ======= ======= ======= ======= ======= ======= ======= =======
Class                                       Block   Block   Block   Block   Grade   Grade   Grade   Grade
                                            1.2     spares  1.2     spares  1.2     spares  1.2     spares
                                            placed  placed  final   final   placed  placed  final   final
=========================================== ======= ======= ======= ======= ======= ======= ======= =======
counters' increment                         +180.6  +180.6  +74.3   +97.7   +96.2   +95.1   +91.4   +103.9
walk table's free-entry select              +182.6  +182.6  +118.4  +120.3  +104.2  +104.1  +144.7  +121.8
waiter banks' write data                    +152.3  +152.1  +74.6   +97.8   +71.4   +71.3   +66.9   +64.3
waiter read data to the drain registers     +203.0  +203.0  +151.6  +166.6  +44.4   +43.5   +102.3  +131.6
``axi_rid`` to the beat registers           +202.5  +202.5  +131.8  +175.7  +61.1   +61.1   +103.5  +87.7
walk table to the list heads                +150.6  +150.5  +79.9   +103.4  +64.7   +64.6   +91.4   +103.9
``axi_arready`` to ``reads_outstanding``    +141.4  +141.4  +157.4  +148.6  +56.1   +56.1   +148.4  +119.6
worst                                       +115.5  +116.1  +74.3   +97.6   +44.4   +43.5   +66.9   +38.2
=========================================== ======= ======= ======= ======= ======= ======= ======= =======

At placement no class of either grade moved by more than 1.1 ps. At the end of the flow the block gained on
every class but ``reads_outstanding`` (-8.8 ps). The grade lost 22.9 ps on the free-entry select, 15.8 ps on the
beat registers and 28.8 ps on ``reads_outstanding``, and its worst path is now ``tlb_req_valid`` to the intake's
clock gate (``u_intake.u_in_gate.u_icg/ENA``, 3 levels), +38.2 ps here and +45.3 ps in the flow's own timing,
against +72.4 ps at release 1.2. The waiter banks' write data, the grade's worst class at release 1.2, stands
within 2.6 ps of it.

Three of these four are input paths, and they lost together because the port budgets count from the mean clock
arrival at the registers: the grade's tree arrives 16 ps later on average than release 1.2's at SS (mean 307.5
against 291.3 ps, ``scripts/clock_report.tcl``), and the reference pin that the constraints take for that mean
arrives at 318.1 ps against 287.1 ps:

.. code-block:: text

   release 1.2   287.1 ^ u_core.u_fan_out.u_drain_queue.g_slot[16].g_gated.stored[22]$_DFF_P_/CLK
                 757.1 v input external delay
   spares        318.1 ^ u_core.u_fan_out.g_bank[1].u_pushback.g_slot[0].g_enabled.stored[60]$_DFFE_PP_/CLK
                 788.1 ^ input external delay

The trees are built without the spare flops, which join them afterwards, so the later tree is the tree builder's
answer to a placement that legalization changed around the clusters, not the spares' load. The free-entry select
moved by -22.8, +21.8, -42.4 and -22.9 ps in the four builds and by +10.3 and -74.3 ps in the two trials, with
the clusters in the same places in all but the channel. No cluster was moved for these classes, since no build
showed a loss that followed a cluster.

Builds
------

============ ======== ============================================================ ======== ======== ========
Build        Commit   Change                                                       Block    Grade    Grade
                                                                                   final    final    write
                                                                                                     data
============ ======== ============================================================ ======== ======== ========
release 1.2  6860d04  no spares (run 31)                                           +74.3    +66.9    +66.9
1            85e4110  spare flops on the clock's root net as sinks of the tree     +93.3    +45.9    +45.9
2            0770cbb  AOI22 and OAI22 tied for one input at a time, no cell moved  +71.7    +44.6    +44.6
3            2b2589c  spare flops hung on the nearest leaf once the tree stands    +88.8    +27.6    +27.6
trial A               build 3 with the two clusters of the banks' channel left out          +50.3    +64.1
trial B               build 3 with those clusters at the channel's ends                     +49.9    +67.1
4            bd10f5a  the channel's clusters at its ends (flow commit 01f4270)     +96.4    +45.3    +64.3
============ ======== ============================================================ ======== ======== ========

Setup WNS at SS in ps from the flow's final timing, and the class of the waiter banks' write data in the grade.

Builds 1 and 2 differ only in the tie net of four pins in each cluster, and their placed layouts time alike to
0.1 ps, yet their final classes differ by up to 45 ps in the grade (free-entry select +121.9 and +166.5 ps) and
83 ps in the block (counters +155.0 and +71.7 ps). That is the flow's spread at the end for a change that moves no
cell, so a class was put down to the spares only where its loss came back build after build.

In builds 1 and 2 the spare flops were sinks of the tree builder. Every macro clock buffer of the grade then came
out 9.1 to 13.8 ps away from the registers of its leaf (``Clock: ... 11.0 ps from the registers of
clkbuf_leaf_106_core_clk``), all of them BUFx6f, where release 1.2 matched them within 0.1 to 2.0 ps, nine
with BUFx12. A trial of the tree on build 2's placement with the spare clocks tied gave 0.1 to 9.1 ps, so the tree
script now builds the trees without the spare flops and hangs each on its nearest leaf afterwards, as it does the
macros (commit 2b2589c). Build 3 matched all 22 within 0.1 to 5.1 ps and build 4 18 of them within 5.4 ps.

The waiter banks' write data lost 21.0, 22.3 and 39.3 ps in builds 1 to 3. Each time the worst path ended in a
chain of hold buffers in the banks' channel, beside the clusters r1c2 and r2c2:

.. code-block:: text

   release 1.2  _49189_/Y  AO332x1   38.45 32.40  1041.9
                hold8901/Y BUFx4     37.15 14.31  1107.5
                ...wdata_in[18]                   1108.1
   build 3      _49309_/Y  AO332x1   38.29 31.86   995.6
                hold9742/Y BUFx2     38.02 19.98  1033.7
                hold9743/Y BUFx4     37.75 18.90  1074.5
                hold9744/Y BUFx2     37.42 21.33  1105.7
                hold16488/Y BUFx2    37.15 19.71  1149.2
                ...wdata_in[58]                   1149.8

Trial A left the two clusters out and the class came back to +64.1 ps, but 171 registers of the channel were then
26 to 35 um from a cluster. Trial B put them at the channel's south and north ends, where the class reached +67.1
ps with every register within 23.2 um, and build 4 keeps that (commit 01f4270), at +64.3 ps.

Sign-off
--------

``signoff run signoff/LEVEL.toml --only slack,electrical,placement --out build/spare_check_LEVEL -j 2`` on each
final layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 1932 s
   PASS  slack        42 of 42 items passed, 1934 s
   figures: die_area_um2=26958 core_area_um2=25263 cell_area_um2=9278.8 period_ns=1.1765 setup_slack_ns=0.10575
     hold_slack_ns=0.001088
   SIGNOFF PARTIAL hoopoe_ptw (not signed off): 3 passed; not run: lock, design, ...

   PASS  placement    4 of 4 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 1342 s
   PASS  slack        42 of 42 items passed, 1344 s
   figures: die_area_um2=26958 core_area_um2=25263 cell_area_um2=9418.3 period_ns=1 setup_slack_ns=0.051006
     hold_slack_ns=0.01124
   SIGNOFF PARTIAL hoopoe_ptw_fast (not signed off): 3 passed; not run: lock, design, ...

Setup at SS is +105.8 ps in the block (+86.2 ps at release 1.2, run 31) and +51.0 ps in the grade (+66.8 ps),
where the grade's worst is ``tlb_req_valid`` to the intake's clock gate. Hold is +11.2 ps in the grade (+11.8
ps) and +1.1 ps in the block (+10.4 ps), on ``scan_in[3]`` to the first flop of chain 3
(``u_command_sync.snapshot[180]``) in scan mode at FF, where the flow's own timing gave +8.8 ps. The block passes,
but its hold margin is thin, and it lies on a port path, whose budget follows the tree's mean arrival as the
grade's input paths do. The electrical check found every spare tie net, with up to 17 pins on one tie cell,
within the limits.

Figures
-------

================================  ==================  ==================  ==================  ==================
Figure (commit bd10f5a)           Block, 1.2          Block, spares       Grade, 1.2          Grade, spares
================================  ==================  ==================  ==================  ==================
Setup WNS, placed                 +115.5 ps           +116.1 ps           +44.4 ps            +43.5 ps
Setup WNS at SS, final            +74.3 ps            +96.4 ps            +66.9 ps            +45.3 ps
Hold WNS at FF, final             +6.8 ps (shift)     +8.8 ps (shift)     +11.5 ps            +11.4 ps
Setup WNS at SS, sign-off         +86.2 ps            +105.8 ps           +66.8 ps            +51.0 ps
Hold WNS, sign-off                +10.4 ps            +1.1 ps             +11.8 ps            +11.2 ps
Standard cells, placed            48,660              49,232              48,643              49,215
Standard cells, final             55,910              55,826              57,058              57,677
Spare cells                       none                572                 none                572
Utilization, placed               53.7%               54.0%               53.8%               54.1%
SLVT share, final                 0%                  0%                  7.34%               7.92%
Design area, final                13,690 um2          13,703 um2          13,773 um2          13,843 um2
Global route overflow, final      0                   0                   4                   5
Router's violations, final        0                   0                   0                   0
================================  ==================  ==================  ==================  ==================

Release 1.2's figures are those of run 31 (commit 6860d04). The flow took 23 minutes for the block on two cores
and 14 for the grade on five, beside other work.

Not run
-------

The whole sign-off was not run on these layouts: DRC, LVS, equivalence and gate-level runs of the final
netlists, power and drop, and the function checks were left out, and so were the kit-update ECO on the new block
and the hand-off views. The trials ran in a scratch copy of the tree, with the spare script changed by hand and a build folder of their
own.
