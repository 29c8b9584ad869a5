Run 18: the whole sign-off from a clean checkout
================================================

``make signoff`` ran from a clean clone of commit efaadcc, with the flow on eight cores (CPUS=0-7, THREADS=8)
and the sign-off at four jobs. It rebuilt the kit's run-time copies, synthesis, floorplan, placement, clock
trees, routing, the final database and the GDS, then ran the whole sign-off and the project's own checks on
the final layout. The flow took 3 minutes and the sign-off 60. The layout is the same as that of runs 15 and
17: the dense M8 and M9 grid, with the drop fed from the block's M9 pins.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1493 s
   PASS  power        4 of 4 items passed, 2140 s
   PASS  bench        14 of 14 items passed, 2386 s
   PASS  routing      5 of 5 items passed, 2556 s
   PASS  electrical   13 of 13 items passed, 2645 s
   PASS  slack        42 of 42 items passed, 2651 s
   PASS  ir           2 of 2 items passed, 2736 s
   PASS  gatesim      20 of 20 items passed, 3168 s
   PASS  clocks       16 of 16 items passed, 3367 s
   PASS  drc          3 of 3 items passed, 3472 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3615 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hoopoe_ptw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked limits beside it, and compares them
in the project's own checkout and in CI. The record check wrote the figures to runs/signoff.csv.

The project's own checks passed on the same layout: the floorplan and scan targets (52.0% at the floorplan,
53.7% placed, 19 of 19 macros facing logic, 449 of 449 pins on their edge, nothing above M7, SLVT and the
banned classes at 0%), the clock report, the timing at 12% more M1 to M7 capacitance (setup +81.2 ps at SS,
hold +12.6 ps at FF, no repair needed), the four-state reset check on the final netlist and the scan shift
through all eight chains (13,408 flops).

==============================  ==================  ==================
Figure                          Run 14 (a0e0440)    Run 18 (efaadcc)
==============================  ==================  ==================
Verdict                         FAIL (ir, gatesim)  PASS
Setup slack, SS                 +60.6 ps            +96.4 ps
Hold slack (shift mode, FF)     +10.4 ps            +12.2 ps
IR drop VDD / VSS               22.3% / 25.5%       1.03% / 2.29%
Power at TT                     118.5 mW            118.6 mW
Standard cells, final           55,294              55,539
Wire length                     453,311 um          453,967 um
Clock skew, core_clk (SS)       35 ps               35 ps
Gate-level runs                 10 of 20            20 of 20
Mutants caught                  28/30, 19/20        28/30, 19/20
==============================  ==================  ==================

Three mutants survived, as they did with the testbench of run 14: the register port's reset synchronizer with
its first stage stuck at 1 (release one edge early), the read clock of the 64x64 table word inverted, and one
bit of the level-2 walk cache's replacement choice inverted. The testbench was then given checks for them,
and run 20 caught all three. DRC
ran on the deck's sample of 55 windows, not on the whole die.
