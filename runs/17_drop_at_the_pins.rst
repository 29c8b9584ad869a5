Run 17: the drop fed from the block's pins
==========================================

Runs 11 to 15 fed the drop analysis from a bump array that the project assumed, and the figure moved with that
assumption: on the grid of run 15 it read 2.8% to 3.4% on VDD and 3.5% to 4.9% on VSS as the array's pitch and
position changed. The sign-off configuration now gives no sources, so the analysis feeds each rail over the
block's pin shapes on M9, and the bump-fed figures became the chip's estimate in the integration notes.

The layout is that of run 15 (commit 791dd35), rebuilt unchanged from commit 5dee261, and only the grid, power
and drop checks were run. The same layout was then fed from the other phase of the 40 um checkerboard, with
``scripts/power_sources.py --phase 1``, for the estimate.

.. code-block:: text

   fed from the pins
   pass drop/VDD: 1.0331 % (at most 3), 7.23 mV at u_core.u_walk_cache.g_way[3].u_level1_tag.g_64x21.u_macro (204.121, 14.064)
   pass drop/VSS: 2.2904 % (at most 3), 16 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (199.609, 4.896)
   note: static, with ideal supplies: VDD over its 34 pin shapes on M9; VSS over its 35 pin shapes on M9
   40 um array, phase 1
   fail drop/VDD: 3.786 % (at most 3), 26.5 mV at u_core.u_walk_cache.g_way[3].u_level1_tag.g_64x21.u_macro (204.121, 14.064)
   fail drop/VSS: 3.4447 % (at most 3), 24.1 mV at u_core.u_walk_cache.g_way[0].u_level1_data.g_64x28.u_macro (199.609, 67.536)

=============================  ==============  ==============  ==============
Feed                           IR drop VDD     IR drop VSS     Power
=============================  ==============  ==============  ==============
40 um array, phase 0 (run 15)  3.37%           4.95%           118.6 mW
40 um array, phase 1           3.79%           3.44%           118.6 mW
M9 supply pins                 1.03%           2.29%           118.6 mW
=============================  ==============  ==============  ==============

Fed from its pins, the block meets 3% on both rails. The level-1 macros on the east edge stay the worst points,
since their current enters through M5 and M6 straps over the macros, but the drop from M9 down is 16 mV at
most. Of the 118.6 mW, 107.9 mW is macro power: the specified 55 mW and the power of the macros' own Liberty
views, which the analysis adds together. The pending rows for the drop were removed.
