Run 1: merge loop too deep for the core clock
=============================================

The first placement of the full design (RTL of commit a677616, WALK_DEPTH 64) closed at -149 ps
against the 1176 ps period at SS, with scan flops, 5% OCV, the macros' 10% derate and the
uncertainty, on ideal clocks. Two groups of paths missed. The deeper one runs from the key's CMP
registers through the correction of the pre-compare, the deepest-prefix select and the join decision
into the fan-out's choice of a waiter slot, all in the MRG cycle, 37 to 40 cells deep:

.. code-block:: text

       slack levels  start -> end
      -149.4     26  axi_arready -> u_command_sync.g_counter[3].value[31]$_SDFF_PP0_/D
       -90.8     40  u_core.cmp_va[11]$_DFF_P_/QN -> u_core.u_fan_out.slot_candidate[8]$_DFF_P_/D
       -88.5     39  u_core.cmp_va[32]$_DFF_P_/QN -> u_core.u_fan_out.slot_candidate[7]$_DFF_P_/D
       -70.2     37  u_core.cmp_va[11]$_DFF_P_/QN -> u_core.u_fan_out.slot_candidate[9]$_DFF_P_/D

Synthesis had already called the clock missed by 86 ps on the merge paths. No placement setting
recovers a path of that depth, so the fix went to the RTL: the merge loop was shortened and the
paths out of it cut (commit 44d4c7c). The other group is the subject of run 4.

=========================  ===========  ===========
Figure                     a677616      44d4c7c
=========================  ===========  ===========
Synthesized cells          51,330       51,761
Placed standard cells      56,195       56,369
Placed WNS (ps)            -149.4       -0.7
Placed TNS (ps)            -1,796.0     -0.7
Worst merge path (ps)      -90.8        above +20
Worst hold, ideal clock    -5.1         -2.7
=========================  ===========  ===========

Both rows were made with the flow of commit 8e2b004 on the RTL of the commit named. Global routing
found no overflow in either. The equivalence check of the first had no answer after nine minutes and
was stopped, so that netlist is unproved. The clock tree was not built, so hold is on ideal clocks.
