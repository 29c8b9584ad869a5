Run 6: registered events and the first clock tree
=================================================

Commit adaaaae sends the core's event pulses from flops, so the AXI handshake no longer reaches the
counters in the cycle that it arrives (run 4). With the flow and RTL of commit 80f9391 the design met
the core clock after placement and after the clock tree, at SS with scan flops, 5% OCV, the macros'
10% derate and the uncertainty:

=============================  ===========  ===========
Figure                         Placed       Clock tree
=============================  ===========  ===========
Standard cells                 57,217       59,114
WNS (ps)                       +86.6        +44.0
TNS (ps)                       0            0
Worst hold (ps, SS)            -6.2 ideal   +11.6
Design area (um2, macros in)   14,383       14,645
=============================  ===========  ===========

Synthesis gave 52,496 cells, of them 15,524 registers. The tree of core_clk has 15,401 sinks, nine
levels, 256 to 290 ps of latency and 33 ps of skew. Port budgets were read again behind the tree, so
they count from its mean arrival. The worst paths now end at the waiter banks' write data and at the
fan-out's slot choice:

.. code-block:: text

       slack levels  start -> end
        44.0     26  u_core.u_walk_table.follow_shared[2]$_DFF_P_/QN -> ...g_bank[0].u_waiter_bank.g_128x64.u_macro/wdata_in[28]
        59.0     23  u_core.u_fan_out.g_bank[1].free[2]$_SDFF_PP1_/QN -> u_core.u_fan_out.slot_candidate[5]$_DFF_P_/D
        60.0      9  u_core.rd_va[28]$_DFF_P_/QN -> u_core.u_walk_table.cmp_match[3][0]$_DFF_P_/D

Global routing after placement ends without overflow at 19% of the tracks. Its tightest spot is at
the inside corner, beside the walk-table words' macro, at 119%, with 0.7% of the die above 100%.

The placed netlist was proved equal to the RTL, and the floorplan and scan check passed (utilization
52.0% at the floorplan, seven chains of 2,193 to 2,197 core_clk flops and one of 132 cfg_clk flops, no
SLVT cell and no banned cell). Hold was repaired at SS alone: the fast corner is not yet loaded, so
hold at FF is unchecked, as are routing and extracted parasitics.
