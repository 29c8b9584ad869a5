Run 11: the first whole sign-off
================================

``make signoff`` rebuilt the block from a clean checkout of commit 8c455d4 to GDS and ran the whole
sign-off, both modes at SS, TT and FF, then the project's own checks. The flow closed at SS with +55.5 ps
of setup and at FF with +13.6 ps of hold on its own extraction, with no router violation and 65,190
standard cells. Timing, clocks, routing, DRC, LVS, equivalence and the RTL comparison passed. Three checks
failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 18.336 % (at most 3), 128 mV at u_core.u_walk_cache.g_way[0].u_level1_tag.g_64x21.u_macro (214.921, 83.184)
           fail drop/VSS: 25.655 % (at most 3), 180 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (210.409, 4.896)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload,seed=1: ... BENCH FAIL: cycle 0: response 0 with tag c422e9 that is not outstanding

The port check found the one scan input whose chain needed no hold buffer. Buffering the ports passes
over inputs under case analysis, as the scan inputs are in functional mode, so the placement stage now
gives each scan input a buffer of its own (commit after 8c455d4).

The drop is worst at the level-1 macros on the east edge, and the average drop on VDD is already 19 mV
(2.7%). The bumps of each rail stand over every second M9 strap, 43.2 um apart, and no M9 strap lies over
the east edge's macro stack, whose current crosses 11 to 30 um of M8 and M9. At 0.4 ohm a square, straps
of 1.6 um at a 21.6 um pitch spread the current poorly. M8 and M9 carry nothing but supply, so the next
grid covers them far more densely (straps of 2 um, the kit's widest, at a smaller pitch), puts a strap
pair over the east edge's macros, and takes the bump plan from the chip rather than from this block.

Every gate-level run stopped at the first cycle, on the synthesized netlist as on the final one, with a
response flit that the output register held from its random power-up state before the synchronous reset
cleared it. The layout does not change it, and it is left to the testbench and the RTL.

==========================  ===================
Figure                      Commit 8c455d4
==========================  ===================
Standard cells              65,190
Setup WNS at SS (flow)      +55.5 ps
Hold WNS at FF (flow)       +13.6 ps
Shift hold at FF (flow)     +13.6 ps
Router violations           0
Sign-off slack items        42 of 42
Sign-off setup / hold       +67.8 ps / +13.4 ps
Power (workload, TT)        120.1 mW
IR drop VDD / VSS           18.3% / 25.7%
Capacitance +12%            no endpoint fails
==========================  ===================

The project's own checks ran on the same layout: the floorplan and scan check, the four-state check of the
netlist and the shift through all eight chains passed, and so did the clock report and the timing at the
revised capacitance (run 12). The mutation score (25 of 30 caught, against 85%) is the testbench's. The
record check failed because runs/signoff.csv holds no row yet.
