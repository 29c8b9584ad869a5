Run 9: clocking the SRAMs from the register tree
================================================

The clock tree stage takes the 22 clock pins of the 19 macros off their nets before the trees are built,
so that the builder does not give them a tree of their own, and hangs them on the register tree afterwards.
The first way hung each pin on the nearest leaf net. The level-1 macros on the east edge have few
registers near them, so some leaves took a wire of 45 to 50 um, and after routing the repair reported a
register clock pin on such a leaf past its slew limit:

.. code-block:: text

   [WARNING RCX-0952] 17 pin(s) are past their library's limit of slew or load ..., the worst by 22 %:
   u_core.u_walk_cache.cmp_level1_pointer\[20\]$_DFF_P_/CLK.

Giving each macro a buffer of the leaf's size, fed from the leaf's input, kept the leaves' slew, but the
macros then arrived late, because a macro clock pin loads 25 fF, as much as fifty register clock pins. The
clock report of that routed layout, on extracted wires at SS:

.. code-block:: text

   clock    sinks      count     min    mean     max    skew   early
   core_clk registers  15395   257.4   275.9   297.9    40.6   219.2
   core_clk macros        19   296.2   314.4   329.1    32.9

A late macro clock adds to the 50 ps hold that the macros ask of their inputs. Each macro clock pin now
has its own buffer, and its size is chosen among the tree's buffers for the pin to arrive with the
registers of the leaf it stands beside. With the same placement:

=============================  =================  ==================
Figure (SS, extracted)         Buffer a macro     Buffer sized a pin
=============================  =================  ==================
Register latency (ps)          257 to 298         258 to 302
Macro latency (ps)             296 to 329         272 to 302
Pins past a slew limit         0                  0
Routed setup WNS (ps)          +21.6              +18.9
Routed hold WNS, FF (ps)       +11.9              +12.1
=============================  =================  ==================

Finding these figures also showed that an extraction alone does not reach the timer: the final stage
reported setup +87 ps and hold -17 ps from a timer that had no wire parasitics. It now writes the SPEF and
reads it back before its reports, and the clock report reads the same file.
