Run 21: the speed grade's first passes
=======================================

The speed grade ``hoopoe_ptw_fast`` is the block at 1.0 GHz on the revised kit, in the block's outline and pin
plan. Before any change, the block's own layouts were timed at 1.0 ns with ``scripts/timing_classes.tcl``, which
gives the worst setup slack at SS of each class of path that bound the block (placement-estimated wires, ideal
clocks at placement, the installed kit's capacitance). The block's placed layout stood at -96.2 ps and its final
layout at -88.2 ps, in line with the 176.5 ps that the period loses against release 1.0's +96.4 ps.

.. code-block:: text

   Classes: hoopoe_ptw at 1000.00 ps, stage placed
   Class counters         -87.9 ps  27 levels  u_command_sync.increment[10]$_SDFF_PP0_/QN -> u_command_sync.g_counter[5].value[30]$_SDFF_PP0_/D
   Class free_entry       -82.1 ps  22 levels  u_core.u_walk_table.active[1]$_SDFFE_PP0P_/QN -> u_core.u_walk_table.free_entry[48]$_SDFF_PP0_/D
   Class waiter_write     -81.2 ps  22 levels  u_core.u_walk_table.active[21]$_SDFFE_PP0P_/QN -> u_core.u_fan_out.g_bank[1].u_waiter_bank.g_128x64.u_macro/wdata_in[23]
   Class any              -96.2 ps  21 levels  u_core.u_walk_table.active[21]$_SDFFE_PP0P_/QN -> u_core.committed_entries[7]$_SDFF_PP0_/D

Every class was deep logic of RVT cells mapped for a 1,176 ps cycle. The block's synthesis reads only LVT and
RVT and had 22 ps to spare at 850 MHz, so its netlist held 2,050 LVT cells and no SLVT. No class was a
placement or wire problem. The counters' increment and the free-entry select lie inside their units, and the
waiter banks' write data comes from the walk-table flops beside the banks' channel.

Fix
---

The grade synthesizes at 1,000 ps from the same RTL with LVT, RVT and the revised SLVT library (combinational
cells only, since the revision removed SLVT registers and clock gates), and placement, the tree and routing repair
with all three. Synthesis reached the clock with 4 ps to spare by its estimate of the layout, with 1,304 SLVT and
1,317 LVT cells among 44,066, and placed at +13.8 ps. Nothing else changed: the outline, pins and pin order come
from the block's floorplan (``block(slot)``), and the macros, grid, scan chains and clock trees come from the
block's scripts.

The first layout met setup in the flow's own timing (+16.5 ps at SS after extraction with the revised rules)
and in sign-off's slack check, but sign-off's electrical check failed on 16 pins at SS in both modes, worst
``rebuffer576/A`` at 0.450 ns against 0.32 ns. All 16 were on the buffer tree of ``scan_en``, where an INVx1 drove
23 fF of wire and seven loads. Both modes hold ``scan_en`` by case analysis, so the flow's timer gives those nets
no slew and ``repair_design`` passed them over. The block's tree had met the limit by chance. The grade now
repairs that tree once more with the case analysis lifted, after placement and after global route
(``block(repair_held_nets)``), and the final stage reports those nets (0 violations). The block's flow does not set
the option, so its layout is unchanged.

Classes at 1.0 ns
-----------------

Slack at SS in ps. Placement is before the clock tree with ideal clocks; final is after extraction with the
revised rules, with propagated clocks.

=================================================== ============= ============= ============= ============
Class                                               Block at      Grade at      Grade,        Levels,
                                                    placement     placement     final         grade final
=================================================== ============= ============= ============= ============
counters' increment to ``g_counter[*].value``       -87.9         +95.4         +38.6         19
walk table's free-entry select                      -82.1         +82.7         +39.8         19
``last_valid`` and ``marked`` to waiter write data  -81.2         +41.6         +22.9         20
waiter read data to the drain registers             -16.8         +68.3         +54.9         19
``axi_rid`` to the sequencer's beat registers       -45.6         +59.4         +43.3         8
walk table to the list heads                        -51.3         +64.9         +26.6         23
``axi_arready`` to ``reads_outstanding``            -75.6         +13.4         +34.7         9
worst                                               -96.2         +13.4         +22.9
=================================================== ============= ============= ============= ============

No class needed Vt assignment by hand, placement guides, useful skew or a change of the macros' clock latency.
The worst class at the end is the waiter banks' write data, whose cone from the walk table to the bank's pins
holds 20 levels.

================================  =================  =================
Figure (flow, SS)                 First layout       Second layout
================================  =================  =================
Commit                            7acbd12            8f76e4d
Setup WNS, placed                 +13.8 ps           +13.4 ps
Setup WNS, global route           -2.0 ps            +10.2 ps
Setup WNS, final                  +16.5 ps           +22.9 ps
Hold WNS, FF                      +11.2 ps           +14.2 ps
Standard cells, final             54,942             55,591
SLVT share, final                 2.08%              1.67%
Held-net slew violations          16 (sign-off)      0
================================  =================  =================

The flow took 2 to 3.5 minutes to GDS on eight cores. The class figures come from
``STAGE=placed|final PERIOD_PS=1000 scripts/timing_classes.tcl`` on each level's build.
