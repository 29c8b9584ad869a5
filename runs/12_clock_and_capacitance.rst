Run 12: clock report and the kit revision's capacitance
=======================================================

Two own checks run on the final layout of each whole sign-off. The clock report gives the insertion
delay and skew of both clocks at the registers, and of the SRAM clock pins beside them, on the final
SPEF at SS, TT and FF. It fails if a clock reaches a register or a macro without a tree. On the layout of
commit 8c455d4:

.. code-block:: text

   clock    sinks      count     min    mean     max    skew   early
   core_clk registers  15396   282.0   302.0   336.8    54.8   241.3     (SS)
   core_clk macros        19   309.4   330.2   350.2    40.8
   cfg_clk  registers    144    80.5    81.9    83.3     2.8    67.7
   core_clk registers  15396   159.1   172.2   193.5    34.3   136.5     (FF)
   core_clk macros        19   171.2   188.0   200.6    29.4

Given the placed database, which has no tree, it failed as it should:

.. code-block:: text

   CLOCK REPORT FAILED: 5503 faults, such as
   core_clk reaches u_command_sync.u_request_sync.q$_DFF_P_/CLK without a tree

The capacitance check writes a copy of the kit's extraction rules with the coupling and fringe
capacitance of every M1 to M7 pattern raised by 12%, extracts the routed layout with it, counts the
failing endpoints at SS and FF, and repairs those on a copy to count the cells that the kit-update ECO
would change, against its 5%. It fails if the count is over that share or timing still misses.

=============================  ==========  =============================
Figure (commit 8c455d4)        Kit rules   M1 to M7 capacitance +12%
=============================  ==========  =============================
Setup WNS at SS (ps)           +55.5       +46.4
Hold WNS at FF (ps)            +13.6       +14.0
Failing endpoints              0           0
Cells to resize or buffer      0           0
Banned cells to replace        0           0
=============================  ==========  =============================

With the capacitance tripled, as a bad kit revision, on the layout of run 10, it failed as it should:

.. code-block:: text

   SS: setup wns -635.9 ps, 4581 endpoints failing; hold wns 21.1 ps, 0 endpoints failing
   Repairs: 8516 cells resized, 7277 added, 0 removed, 0 banned to replace, of 64172 standard cells
   Repairs: 24.61% of the standard cells change, against the ECO's 5%
   CAPACITANCE MARGIN FAILED: the repairs exceed the ECO's share of changed cells or leave timing missed

The first version of the check also repaired hold up to the flow's pre-route margin, and so counted 1,396
cells on a layout where nothing failed. It now repairs only checks that fail, to the routed margin. The
layout keeps the banned classes at none, so the ECO's whole budget is left for the capacitance.
