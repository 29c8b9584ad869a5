Run 20: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 73236ac. It rebuilt the frozen block
to GDS and the kit-update ECO on its routed database, ran both levels' sign-offs side by side with the release
bars (the frozen block on cores 0 to 6, the ECO on cores 7 to 13, four jobs each), then the project's own
checks on each level and the hand-off views of both. The release bars compare every recorded figure with
runs/signoff.csv, which holds the figures of run 18 for the frozen block and those of the ECO's record run in
run 19, and let no open item stand. The flow and the ECO took 4 minutes, the sign-offs about 50 each, and the
own checks and views 8.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1210 s
   PASS  gatesim      20 of 20 items passed, 2498 s
   PASS  drc          3 of 3 items passed, 2724 s
   PASS  mutants      2 of 2 items passed, 2796 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   ERROR frozen       0 of 1 items passed, 33 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        5 of 6 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The frozen block passes every check at the release bars. The ECO level passes 28 checks, among them slack,
clocks, electrical, power, drop, DRC, LVS, equivalence and the gate-level runs at the revised Liberty and
extraction rules. Its two failures are the items that signoff/pending lists as faults of the sign-off
command: the frozen comparison refuses a start that is byte for byte the final layout, which is what an ECO
that changes nothing produces, and the goal on the changed share takes its figures from that comparison.
Without ``--release`` they stand as open items and the level's verdict is SIGNOFF OPEN. The ECO change count
stands in for both, and passed: 0 of 55,539 standard cells added, removed, resized or moved, no banned
instance, outline, pins, pin order and macros as frozen.

The project's own checks passed on both levels: floorplan and scan targets, clock report, timing at 12% more
capacitance with no repair needed, kit revision check, ECO change count, the four-state reset check and the
scan shift through all eight chains on each level's final netlist, and the hand-off views of both levels
against their databases (timing models within 1.44 ps of the block's own timing, shaped abstracts with no
obstruction in the notch).

With the testbench of commits e40a201, 710d407 and 15df9c8, every drawn mutant was caught on both levels:
the three survivors of run 18 (the register port's reset synchronizer stuck at release, the 64x64 table
word's read clock inverted, one bit of the level-2 victim counter inverted) now fail the backpressure,
resets and merge runs.

==============================  ==================  ==================
Figure                          Frozen block        ECO
==============================  ==================  ==================
Verdict at the release bars     PASS                FAIL (2 tool items)
Setup slack, SS                 +96.4 ps            +90.1 ps
Hold slack, worst (FF)          +12.2 ps            +12.5 ps
Port skew                       15.9 ps             15.4 ps
Clock skew, core_clk            35.1 ps             36.5 ps
IR drop VDD / VSS               1.03% / 2.29%       1.03% / 2.29%
Power at TT                     118.6 mW            118.8 mW
Mutants caught                  30/30, 20/20        30/30, 20/20
Standard cells changed          -                   0 of 55,539
==============================  ==================  ==================

DRC ran on the deck's sample of 55 of the die's 273 windows on both levels, as at every run. Four more draws
of 55 windows each (``--only drc --seed 1`` to ``4``, on the same layout) found no violation either. The draws
may overlap, so the share of the die that they cover together is not known, and the whole die has not been
checked in one run.
