Run 23: the three levels signed off from a clean checkout
=========================================================

``make signoff FAST_SIGNOFF_FLAGS=--record`` ran from a clean clone of commit d32c500. It rebuilt the block to
GDS, the kit-update ECO on its routed database and the speed grade to GDS, then ran the three sign-offs side by
side on four cores each (the block on cores 0 to 3, the ECO on 4 to 7, the speed grade on 8 to 11), while
``make own-checks`` ran on cores 12 to 14. The block and the ECO were held to the figures recorded for them at
release 1.0, and the speed grade recorded its own. The whole target took 68 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 3398 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  frozen       0 of 1 items passed, 30 s
   OPEN  goals        5 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN hoopoe_ptw_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 2430 s
   PASS  ir           2 of 2 items passed, 2707 s
   PASS  gatesim      20 of 20 items passed, 3453 s
   PASS  drc          3 of 3 items passed, 3583 s
   PASS  mutants      2 of 2 items passed, 3690 s
   SIGNOFF PASS hoopoe_ptw_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The speed grade is signed off. The block passes at its release 1.0 figures, and its final DEF and netlist are
those of run 20 byte for byte, so the change of the shared constraints and flow scripts left it as released. The
ECO's DEF is also that of run 20. The ECO stays open on the two checks that the sign-off command cannot run on an
ECO that changed nothing, as at release 1.0. The speed grade's layout is that of run 22 byte for byte, and its
figures are the same.

Every own check passed (``OWN PASS`` for each of 17): the floorplan and scan targets of the block and of the
grade against its slot (449 of 449 pins on the block's layer, place and edge in the same order, 19 of 19 macros
where the block has them, SLVT 4.94% placed, no banned cell), the clock reports, the block's margin at the revised
capacitance, the kit revision and the ECO's change count, the four-state reset check and the scan shift through
eight chains on each level's final netlist, the hand-off views of each level against its database, and the power
comparison.

==================================  ====================  ====================  ======================
Figure                              Block                 ECO                   Speed grade
==================================  ====================  ====================  ======================
Verdict                             PASS                  OPEN (tool rows)      PASS
Core clock                          1,176.47 ps           1,176.47 ps           1,000 ps
Setup WNS at SS                     +96.4 ps              +90.1 ps              +34.8 ps
Hold WNS at FF                      +12.2 ps              +12.5 ps              +13.9 ps
Static drop, worst rail             2.29%                 2.29%                 2.68%
Power at TT                         118.6 mW              118.8 mW              139.1 mW
Standard cells, final               55,539                55,539                55,591
Clock skew, core_clk (SS)           35 ps                 36 ps                 47 ps
Port skew                           15.9 ps               15.4 ps               25.2 ps
Views, widest model gap             0.86 ps               0.84 ps               0.96 ps
Clock report at SS, mean and skew   268.5 ps, 39.0 ps     not run               274.2 ps, 49.4 ps
Leakage SS, TT (own, no macro add)  2.64, 2.47 mW                               2.70, 2.48 mW
==================================  ====================  ====================  ======================

Peak memory was 31 GB with the three sign-offs and the power comparison's workload runs side by side. DRC ran on
the deck's sample of 55 of 273 windows at each level.
