Run 19: the kit-update ECO
==========================

The late kit revision bans INVxp33 and INVxp67 at every threshold, and every SLVT flip-flop, scan flop, latch
and clock gate, and raises the wire capacitance of M1 to M7 by 12%. It was applied to the frozen routed
database as a scripted ECO (``make eco``, commit ee9ce4a), with the frozen database, RTL and scripts left as
they are. Kit preparation writes the revised views under ``build/kit_revised``: Liberty at SS, TT and FF for
each threshold without the banned cells, and the extraction rules and layer RC with the coupling and fringe
capacitance of every M1 to M7 pattern scaled by 1.12. The kit revision check found them different from the
installed views in exactly those cells and layers:

.. code-block:: text

   asap7sc7p5t_RVT_SS.lib: 200 of 202 cells kept, 2 of 2 banned cells removed
   asap7sc7p5t_SLVT_SS.lib: 167 of 202 cells kept, 35 of 35 banned cells removed
   rcx_revised.rules: 2005 wire patterns of Metal 1 2 3 4 5 6 7 compared against 1.12 x the kit's
   set_rc.tcl: M1 M2 M3 M4 M5 M6 M7 and the wire estimates compared against 1.12 x the kit's
   KIT REVISION CHECK PASSED

The ECO stage found no banned instance by query, and at the revised capacitance no setup, hold, slew or
capacitance check failed at SS or FF in either mode, so no repair ran. The incremental route and the fill left
the layout as it was, and the ECO's DEF and netlist are byte for byte those of the frozen database. The frozen
kit preparation had already barred the fractional-drive cells, and the flow reads no SLVT library, which is why
nothing was banned. From the stage's log:

.. code-block:: text

   Eco: 0 of 0 banned instances swapped, of 55539 standard cells
   Before SS: setup wns 81.2 ps, 0 endpoints failing; hold wns 39.8 ps, 0 endpoints failing
   Before scan_FF: setup wns 4818.0 ps, 0 endpoints failing; hold wns 10.0 ps, 0 endpoints failing
   Before limits: 0 slew, 0 capacitance and 0 fanout violations
   Eco: 0 added, 0 removed, 0 resized (0 of them banned), 0 moved, of 55539 standard cells (0.00%)
   Eco: 0 banned instances left

The count of ECO changes against the frozen DEF agreed: 0 of 55,539 standard cells changed, none banned. The
frozen figures at the installed views are from the whole sign-off of commit efaadcc, which passed, and the
ECO's from its whole sign-off below.

======================================  =========================  ====================
Figure                                  Frozen, installed views    ECO, revised views
======================================  =========================  ====================
Banned instances                        0                          0
Swapped, added, removed                 -                          0, 0, 0
Resized, moved                          -                          0, 0
Changed share (limit 5%)                -                          0.00%
Setup WNS at SS (flow, ps)              +88.3                      +81.2
Hold WNS at FF, shift (flow, ps)        +8.8                       +10.0
Setup WNS at SS (sign-off, ps)          +96.4                      +90.1
Hold WNS at SS, shift (sign-off, ps)    +32.3                      +36.1
Hold WNS at FF (sign-off, ps)           +12.6                      +12.5
Hold WNS at FF, shift (sign-off, ps)    +12.2                      +12.5
Slew, capacitance violations            0, 0                       0, 0
Power at TT (sign-off, mW)              118.6                      118.8
IR drop VSS (sign-off)                  2.29%                      2.29%
======================================  =========================  ====================

The ECO's sign-off ran in parts first (timing, then logic, layout and decks, in
``build/signoff/eco_timing`` and ``build/signoff/eco_layout``) and then whole, in
``build/signoff/hoopoe_ptw_eco``, with the revised views at SS, TT and FF in both modes. Static drop was
1.03% on VDD and 2.29% on VSS, and power 118.8 mW at TT. Three checks did not pass:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 37 s
           error run: frozen.start is the final layout itself
   ERROR goals        5 of 6 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hoopoe_ptw_eco: run once with --record, and commit it
   SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 27 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels, faults

The frozen check refuses a start whose file is the same as the final layout's, and here the two DEFs are
equal byte for byte, since the ECO changed nothing. It therefore compared nothing, and the goal on the
changed share, which is computed from that check's figures, had none to compute. The ECO change count
stands in for both until the sign-off can compare equal layouts, and both stand in signoff/pending as faults
of the sign-off command. The record check failed because runs/signoff.csv held no figures of the ECO yet. They
were then written by a run of the checks that give the recorded figures (bench, size, placement, routing,
power, slack, exceptions, constrained, sdc and goals) with ``--record``, on the same layout.

Each own check was seen to fail once on a bad input. The kit revision check failed with 3,069 faults on views
written from a revision that left INVxp67 in and scaled the capacitance by 1.2. The count failed on a copy of
the frozen database with 20 INVxp33 and 10 SLVT scan flops planted (30 banned instances), and on the placed
database against the final one (30.64% changed). The ECO stage on the planted copy swapped all 30 for INVx1
and LVT scan flops and routed their 90 nets again with no violation. With a revision that triples the
capacitance, the repairs ran (1,206 cells added, 1,045 resized and 152 moved, 4.33%), setup at SS stayed at
-207.1 ps, and the stage failed, as it must.

Not checked: the repairs have run only on that tripled capacitance, never on the real revision, which asked
for none. The sign-off's comparison with the frozen layout did not run, as said above. The macros have only a
typical view, which the revision does not touch, so paths through them are timed as before and stay
estimates. TT is timed by the sign-off but not repaired by the stage.
