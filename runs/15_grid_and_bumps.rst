Run 15: a dense upper grid and a bump array
===========================================

The static drop of run 14 (22.3% on VDD, 25.5% on VSS) was worst at the level-1 macros on the east edge.
Three causes were found in the layout of commit 3d351ea. The bumps fed every second M9 strap, 43.2 um
apart, and no M9 strap lay over the east macro stack. M8 and M9 straps were 1.6 um wide at 21.6 um, so
each rail had one strap every 21.6 um at 0.4 ohm a square. The M8 straps also sat 0.8 um south of the M6
pairs that they were meant to cover, so each VDD strap overlapped its M6 strap by only 0.1 um.

Two grids were built in their own worktrees from commit 3d351ea with ``make final`` and judged with the
power, ir and grid checks:

- Grid 1: M9 straps of 2 um (the deck's maximum) at 1 um spacing, both rails interleaved on a 6 um pitch
  aligned so that a pair lies over the east stack, and M8 straps of 1.8 um centred over the M6 pairs, the
  rails alternating from pair to pair.
  Each level-1 data macro (64x28, 6 um tall) then had one M6 pair and the M8 strap of only one rail above
  it. The other rail reached it through M5 and M6 from the next pitch, and those macros read 115 to 130 mV
  against 25 mV for the one whose missing rail was the other.
- Grid 2: as grid 1, but the M6 straps of the two rails stand 2.7 um apart, each with an M8 strap of 1.7 um
  of its own rail centred over it, so both rails have M6 and M8 over every macro. The macros' M5 straps
  stand at 1.35 um instead of 2.7 um. M8 stays under 1.805 um, the width at which the kit asks for two cuts
  in every via from below, since the M6 to M8 stacks are single cuts.

The bumps were taken as a square array of 16 um pads with VDD and VSS alternating in a checkerboard, each
pad feeding every M9 strap of its net beneath it at three points, as written by a revised sources script.

.. code-block:: text

   grid 2, 40 um array, centred
   fail drop/VDD: 3.3706 % (at most 3), 23.6 mV at u_core.u_walk_cache.g_way[0].u_level1_tag.g_64x21.u_macro (204.121, 78.864)
   fail drop/VSS: 4.947 % (at most 3), 34.6 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (199.609, 4.896)
   grid 2, 30 um array, centred
   fail drop/VSS: 3.6504 % (at most 3), 25.6 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (199.609, 4.896)
   grid 2, 30 um array, a column over the east stack
   fail drop/VSS: 3.4729 % (at most 3), 24.3 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (199.609, 4.896)

Grid 2 cut the average drop to 3.5 mV on VDD and 4.4 mV on VSS, and the worst cell to 18.6 mV. The level-1
macros remain the worst points, 5 to 16 mV below the cells beside them, and the south-east corner is the
farthest from a VSS bump in every array tried. Grid 2 passed routing (5 of 5) and DRC (3 of 3, on 55 of 273
windows), and the flow closed with +88.3 ps of setup at SS and +8.8 ps of hold at FF (shift mode).

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         Run 14 grid     Grid 1          Grid 2          Grid 2          Grid 2
=============================  ==============  ==============  ==============  ==============  ==============
Bumps                          run 14 plan     40 um, centred  40 um, centred  40 um, east     30 um, centred
Bumps per rail                 14 and 9        7               7               7 and 6         12
IR drop VDD                    22.27%          18.62%          3.37%           2.82%           3.00%
IR drop VSS                    25.48%          19.45%          4.95%           4.29%           3.65%
Setup WNS at SS (flow, ps)     +97.2           +56.7           +88.3           +88.3           +88.3
Hold WNS at FF (flow, ps)      +8.7            +14.3           +8.8            +8.8            +8.8
Router violations              0               0               0               0               0
Standard cells, final          55,658          55,661          55,539          55,539          55,539
=============================  ==============  ==============  ==============  ==============  ==============

The run 14 grid was rebuilt here with the old bump script, so its figures repeat run 14's. Power was
118.6 mW in every run. The 30 um array with a column over the east stack gave 2.79% on VDD and 3.47% on
VSS. No grid met 3% on both rails. Grid 2 with the 40 um array, centred, was then taken into the
flow and the sign-off configuration (commit 791dd35) as the best state that assumes no more of the chip's
bump plan than a common micro-bump pitch, since it cuts the drop from 25.5% to 4.9% at no cost in timing or
routing. Grid 2 costs M7:
its via stacks to M8 now stand under every M6 strap, so every second M7 track is cut every 2.7 um, and the
router still closed without a violation. The next step is a stronger feed of the level-1 macros, such as
more M6 over the east stack or a bump column over it, and the bump plan itself, which the chip has to
confirm.
