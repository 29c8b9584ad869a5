Run 31: the three levels of release 1.2 from a clean clone
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 6860d04, which places the block's
pins from release 1.1's slot (run 29) and gives every input one buffer kept through repair (run 30). The build of
the three levels took 12 minutes. The three sign-offs then ran side by side on four cores each, with the own
checks on the remaining three.

============================  ==================  ==================  ==================
Figure                        Block               ECO                 Speed grade
============================  ==================  ==================  ==================
Outline                       208.008 x 129.6 um  the block's         the block's
Pins, order, macros           as release 1.1      the block's         the block's
Setup WNS at SS, sign-off     +86.2 ps            +78.1 ps            +66.8 ps
Hold WNS at FF, sign-off      +10.4 ps            +9.7 ps             +11.8 ps
Flow, final, SS / FF hold     +74.3 / +7.9 ps     the block's         +66.9 / +11.5 ps
Standard cells, placed        48,660              the block's         48,643
Standard cells, final         55,910              55,910              57,058
Synthesized cells             44,383              the block's         44,477
SLVT share, final             0%                  0%                  7.34%
IR drop at the M9 pins        1.03% / 2.29%       1.03% / 2.29%       1.21% / 2.68%
============================  ==================  ==================  ==================

The ECO changed no cell of the block
(``make eco-count``: 0 of 55,910), so its layout, netlist and GDS are the block's.

Both grades passed every check that applies, 28 each, and their figures were written to runs/signoff.csv:

::

    SIGNOFF PASS hoopoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=0.086153 hold_slack_ns=0.010416 bench_translations_per_cycle_cold=1.969
      power_mw=117.51 die_area_um2=26958 synth_cells=44364 wire_length_um=4.339e+05
    SIGNOFF PASS hoopoe_ptw_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=0.066832 hold_slack_ns=0.011756 bench_translations_per_cycle_cold=1.969
      power_mw=138.07 die_area_um2=26958 synth_cells=44458 wire_length_um=4.4931e+05

The block's worst hold is in scan mode at FF (+10.4 ps; +12.1 ps in ``func``). DRC found no marker beyond the
rules that stock blocks break, on the sample of 55 of the 273 windows (60,471 and 59,430 stock markers), and the
router's checker none. Coverage reached 100% of lines and 99.7% of branches, and the mutants were caught 30 of
30 and 20 of 20 at both periods, with the two tests added after the freeze. The abstract and the pin order of the
block's and the speed grade's views equal byte for byte those written from the speed grade's release 1.1
layout, rebuilt at commit 17ed8d5 in a working checkout, whose abstract and pin order are the block's.

Own checks (``make own-checks``, 17 of 17 passed): floorplan and scan targets on both levels (449 of 449 pins,
4 of 4 sides and 19 of 19 macros as in the slot), clock reports, the margin at the revised capacitance, the
four-state reset check and the scan shift through 8 chains on the three final netlists, the kit revision, the
ECO's change count, the views of the three levels (models within 0.51, 0.49 and 1.00 ps of the layouts' own timing in
the block, the ECO and the speed grade) and the power comparison (leakage at SS 2.62 and 2.96 mW, workload power at TT 62.6 and 73.6 mW, block
and speed grade).

The ECO's sign-off was stopped after 16 checks had passed (lock, design, size, structure, placement, LVS,
equivalence, grid, crossings, RTL, electrical, parasitics, slack, corners, coverage, bench), with the frozen
check open on its 'tool:' row as before. Every DRC window of the three sign-offs took 4 to 37 minutes, against
about 4 in earlier runs, and the block's windows stood queued without running while the three sign-offs held
about 20 GB between them, so the ECO's was stopped to free memory and cores for the other two, which were then
moved to cores 0 to 7 and 8 to 14. Its DRC, gate-level runs, mutants and goals would run on the block's own
layout and netlist.
``make signoff`` itself therefore ended with an error once the two grades had passed. The ECO's sign-off was
then started again alone in the same clone, on all 15 cores with 14 jobs and ``--record``, and took 45 minutes:

::

    SIGNOFF OPEN hoopoe_ptw_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna,
      rebuilt, levels, faults, record
      setup_slack_ns=0.078066 hold_slack_ns=0.009654 power_mw=117.64 bench_translations_per_cycle_cold=1.969

The two open items are the 'tool:' rows of releases 1.0 and 1.1: the frozen check refuses a start equal to the
final layout, and the changed-share goal needs that check's counts. Its drop was 1.03% and 2.29%, DRC and the
router's checker found nothing beyond stock markers, and its gate-level runs and mutants passed as the block's.
The ECO's figures were recorded beside the grades' in runs/signoff.csv. No run at the release bars followed.

The table's row takes overflow 0 from the global router's final congestion report, DRC 0 from the sign-off and the
design area (13,690 um2, standard cells, taps and macros) from the final database's area report.
