Run 37: sign-off of the spare layouts and of the block's metal-only ECO
========================================================================

The layouts of run 34 (a clean clone of commit b311aa8, whose design and flow files are this commit's) were signed
off whole with ``--record``: the block and the speed grade side by side on five and four cores, then the
kit-update ECO on five. The metal-only ECOs were built again on them by the scripts of commit 193bf40 (``make
metal-patch metal-eco metal-eco-fast``), and the block's was signed off whole with ``--record`` on seven cores.
The project's own checks of the four built levels ran beside them on three cores. Other work shared the machine.

Sign-off
--------

===============================  ===================  ===================  ===================  ===================
Figure                           Block                Speed grade          Kit-update ECO       Block, metal-only
===============================  ===================  ===================  ===================  ===================
verdict                          SIGNOFF PASS, 28     SIGNOFF PASS, 28     SIGNOFF OPEN, 27     SIGNOFF PASS, 29
setup WNS at SS                  +105.7 ps            +51.0 ps             +96.4 ps             +66.3 ps
hold WNS at FF, scan / func      +1.1 / +12.6 ps      +11.2 / +11.2 ps     +4.8 / +13.4 ps      +5.9 / +13.4 ps
drop VDD / VSS                   1.03% / 2.29%        1.21% / 2.68%        1.03% / 2.29%        1.03% / 2.29%
DRC on the sample of windows     0 beyond stock       0 beyond stock       0 beyond stock       0 beyond stock
gate-level runs                  20 of 20             20 of 20 at 1.0 ns   20 of 20             20 of 20
coverage, lines / branches       100% / 99.7%         100% / 99.7%         100% / 99.7%         100% / 99.7%
mutants, all / control           100% / 100%          100% / 100%          100% / 100%          100% / 100%
cells added, removed, resized,                                             not measured         0, 0, 0, 0
moved (frozen check)                                                                            (117 nets rerouted)
power at TT, workload            117.6 mW             138.3 mW             117.7 mW             117.7 mW
wall time of the sign-off        90 min               112 min              97 min               89 min
===============================  ===================  ===================  ===================  ===================

The records that ``--record`` wrote are in runs/signoff.csv. Against release 1.2 (run 31) the block gains 19.5 ps
of setup and loses 9.3 ps of scan-mode hold at FF, and the speed grade loses 15.8 ps of setup and 0.6 ps of hold.
The kit-update ECO changed no cell of the spare block (0 of 55,826, own count).

Metal-only ECO of the block
---------------------------

The patch of run 36 had read ``reg_addr[4]`` and ``reg_wdata[2]`` at the ports, and the first sign-off of the level
failed its port buffer item there; an earlier one had failed the frozen check, whose layer list names the layers
held unchanged and had named the signal layers. With inputs read behind their buffers and V7, M8, V8 and M9
listed, the patch again takes 42 spares and moves 15 pins:

.. code-block:: text

   Metal eco: 42 spare cells, 42 new nets, 15 moved pins and 149 connections
   Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 353453 instances with fill
   After SS: setup wns 40.1 ps, 0 endpoints failing; hold wns 40.2 ps, 0 endpoints failing
   After FF: setup wns 343.6 ps, 0 endpoints failing; hold wns 13.7 ps, 0 endpoints failing
   After scan_FF: setup wns 4697.8 ps, 0 endpoints failing; hold wns 13.7 ps, 0 endpoints failing
   After limits: 0 slew, 0 capacitance and 0 fanout violations

The level's sign-off then passed all 29 of its checks, at the kit-update ECO's limits on the revised views, with
the patched RTL's netlist as the equivalence reference and the patched testbench's eleven runs (run merge_disable
with the review's cases M1 and M2 included) in its bench, coverage, gate-level and mutation checks. The frozen
check found 0 changes in the base layers, the pins, the pin order, the outline and V7, M8, V8 and M9, and its
goals held cells added, removed, resized and moved at 0. Setup at sign-off (+66.3 ps at SS) is 26 ps better than
the routing step's own estimate. The kit-update ECO's own layout has +96.4 ps, so the change costs 30.1 ps on the
admission count path.

The speed grade's patch, built again by the same scripts, is the same 119 spares and 54 moved pins; routed, it
misses setup by 815.6 ps at SS (1,284 endpoints) and 32.1 ps at FF (200 endpoints), so its level was not signed
off.

Own checks
----------

All twenty own checks passed: the floorplan, spare and scan checks and clock reports of both grades, the
capacitance margin, the kit revision, the ECO's change count (0 of 55,826), the four-state reset check and the
scan shift on the final netlists of the block, the speed grade, the kit-update ECO and the block's metal-only ECO
(13,409 flops on the chains in each block level, the metal-only ECO's two new flops outside them), and the views
of those four levels, and the power comparison. The standard cells with spares leak 0.196 mW (block) and
0.540 mW (speed grade) at SS, against 0.17 and 0.51 mW at release 1.2 (run 31), and the workload at TT takes 62.7
and 73.8 mW (62.6 and 73.6 mW).

The views of every level (``check-views``, ``check-eco-views``, ``check-metal-views``) passed, and the abstract and
pin order of the block, the speed grade, the kit-update ECO and the block's metal-only ECO are one file each, byte
for byte, and equal to those of release 1.2 (run 32).

Not run
-------

The speed grade's metal-only ECO was not signed off, and no run of the five levels with ``make signoff`` was made.
