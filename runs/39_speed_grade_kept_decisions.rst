Run 39: the speed grade with its join decisions kept as single nets, and its metal-only ECO
=========================================================================================

Run 38 left the speed grade's metal-only ECO 783.1 ps short at SS, because no single net of the grade's layout
carries the join and page-join decisions, so that MERGE_DISABLE's patch rebuilt them from 119 spare cells. Commit
a1ea7e7 keeps those two decisions and the allocation's mark (``u_core.u_walk_table.mrg_join``,
``u_core.u_walk_table.mrg_join_page`` and ``u_core.mrg_marked``) as single nets in the grade: synthesis gives
them no buffers and merges no logic across them, and placement holds their drivers through every repair, which
may still buffer the nets. The block's settings hold no such nets, so its levels are those of run 38.

The grade and its metal-only ECO were built from a clean clone of commit a1ea7e7 (``make BLOCK=hoopoe_ptw_fast
gds``, ``make metal-eco-fast``, eight threads on eight cores), then signed off side by side with ``--record`` on
seven cores each, with the levels' own checks on the fifteenth. The same build in a scratch folder, made first,
gave the same final DEF byte for byte, and the class table below was taken on it.

The grade's base layers
-----------------------

===============================  ==================  ==================
Figure                           Run 38 (97aedeb)    Run 39 (a1ea7e7)
===============================  ==================  ==================
synthesis, cells (FLOW-040)      44,477              44,514
estimated miss at synthesis      41 ps               38 ps
placed setup WNS (flow)          +43.5 ps            +22.5 ps
after the trees (flow)           +6.2 ps             +5.8 ps
global route (flow)              +21.5 ps            +43.9 ps
final SS setup (flow)            +45.3 ps            +53.6 ps
final FF hold (flow)             +11.4 ps            +11.6 ps
standard cells, final            57,677              58,143
SLVT share, final                7.92%               11.34%
design area, final report         13,843 um2          13,930 um2
===============================  ==================  ==================

Sign-off of the grade with ``--record`` (seven cores, 36 minutes):

::

    SIGNOFF PASS hoopoe_ptw_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +66.5 ps at SS (+51.0 ps in run 38), +157.9 ps at TT and +203.7 ps at FF; hold +10.5 ps at FF in scan mode
and +11.6 ps in ``func`` (+11.2 ps); drop 1.21% VDD and 2.68% VSS, as before; DRC on the sample of 55 of 273
windows clean beyond the stock rules; LVS, equivalence, gate-level runs 20 of 20 at 1.0 ns, coverage 100% and
99.7%, mutants 100% and 100%; 138.3 mW at TT on the workload. The figures went into runs/signoff.csv, which the
record check of a later run holds them to, so that check was not applicable here.

Classes
-------

Slack at SS in ps, by ``scripts/timing_classes.tcl``, against the spare layouts of run 35 (the same as run 38's).

=========================================== ======= ======= ======= =======
Class                                       run 35  run 39  run 35  run 39
                                            placed  placed  final   final
=========================================== ======= ======= ======= =======
counters' increment                         +95.1   +143.4  +103.9  +148.0
walk table's free-entry select              +104.1  +54.4   +121.8  +74.5
waiter banks' write data                    +71.3   +22.5   +64.3   +53.6
waiter read data to the drain registers     +43.5   +96.8   +131.6  +66.8
``axi_rid`` to the beat registers           +61.1   +71.4   +87.7   +97.3
walk table to the list heads                +64.6   +74.1   +103.9  +83.8
``axi_arready`` to ``reads_outstanding``    +56.1   +49.3   +119.6  +81.1
worst                                       +43.5   +22.5   +38.2   +53.6
=========================================== ======= ======= ======= =======

The kept decisions cost the classes that run through them at placement, the free-entry select (-49.7 ps) and the
waiter banks' write data (-48.8 ps), since neither can be copied nor merged with its readers any more. Repair
after the trees won most of that back on the write data, with more SLVT cells (11.34% against 7.92%), and the
final worst path is 15.4 ps better than run 35's, while the free-entry select, the list heads, the drain
registers and ``reads_outstanding`` end 20 to 65 ps lower than in run 35, all still above the worst class.

The metal-only ECO
------------------

.. code-block:: text

   Patch: 30 spares, 30 new nets, 5 loads moved
   Check: the patched start netlist equals the patched netlist at all 14965 compare points on 3 times 65536
     fresh patterns (seeds 3, 1003, 2003), and every register keeps its clock
   Metal eco: 30 spare cells, 30 new nets, 5 moved pins and 99 connections
   Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 347873 instances with fill
   Metal eco: 11 other nets rerouted by the router
   After SS: setup wns 23.9 ps, 0 endpoints failing; hold wns 28.4 ps, 0 endpoints failing
   After FF: setup wns 202.9 ps, 0 endpoints failing; hold wns 11.6 ps, 0 endpoints failing
   After limits: 0 slew, 0 capacitance and 0 fanout violations

The patch now gates the kept decisions where they are made, as in the block: 30 spare cells (two flops and 28
gates) and 5 moved pins, against 119 and 54 in run 38, and the routed patch costs 29.7 ps at SS in the flow's
timing.

Sign-off of the grade's metal-only ECO with ``--record`` (seven cores, 45 minutes):

::

    SIGNOFF PASS hoopoe_ptw_fast_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +39.5 ps at SS, so the patch costs 27.0 ps of the grade's +66.5 ps; hold +11.0 ps at FF in scan mode and
+11.6 ps in ``func``. The frozen check found 0 changes in the base layers, pins, pin order, outline and V7, M8, V8
and M9 against the grade's layout, with 94 nets rerouted, and its goals held cells added, removed, resized and
moved at 0. Equivalence with the patched RTL's netlist, the patched testbench's eleven runs in bench, coverage
(100% and 99.7%), gate-level runs (22 of 22) and mutants (100% and 100%), DRC, LVS, drop (1.21% and 2.68%) and
every electrical check passed. Its figures went into runs/signoff.csv too.

Own checks
----------

The eight own checks of the two levels passed: the grade's floorplan, spare and scan check, its clock report,
four-state reset and scan shift on both final netlists, and the views of both levels against their databases.
The abstract and the pin order of both are those of every level of run 38, byte for byte. The placement step
hung 6 spare flops on ``cfg_clk`` against 4 in run 38, since the placement around the register block moved; the
floorplan check's rules for them hold (every ``cfg_clk`` register within 21.8 um of a ``cfg_clk`` spare flop).

Not run
-------

No run of the five levels at the release bars was made on commit a1ea7e7, so release 1.3 is not named. The
block, its kit-update ECO and its metal-only ECO take no kept nets (the new settings are the grade's, and the
new code in synthesis and placement runs only where a level names kept nets). Built again at commit a1ea7e7 in
the clean clone that CI had used, the block's synthesized netlist, placed DEF and final DEF, the kit-update ECO's
final DEF and the block's metal-only ECO's final DEF equal run 38's byte for byte; they were not signed off again. The grade's records now hold run 39's figures, so a later release run holds the grade
to them.
