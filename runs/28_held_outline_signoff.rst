Run 28: the block and the speed grade on the held outline
=========================================================

After run 27 the block holds release 1.0's outline (commit 35a13e7), and the level-0 fill cancelled at an
invalidation's command edge no longer loads its entry (RTL commit 23c9763). ``make`` rebuilt the block, the ECO
and the speed grade from the committed files at 23c9763 in a working checkout whose only other changes were
documents, and ``signoff run --record`` then ran whole on the block (cores 0 to 6) and on the speed grade (cores 7
to 13), while ``make own-checks`` ran on core 14. The ECO's sign-off was not repeated.

============================  ==================  ==================
Figure                        Block               Speed grade
============================  ==================  ==================
Outline                       208.008 x 129.6 um  the block's
Setup WNS at SS, func         +68.5 ps            +80.9 ps
Hold WNS at FF                +12.9 ps            +11.1 ps
Hold WNS at SS                +38.8 ps            +36.3 ps
Flow, final, SS / FF hold     +63.0 / +13.4 ps    +69.2 / +11.2 ps
Standard cells, placed        48,967              49,098
Standard cells, final         55,816              56,336
Synthesized cells             44,383              44,477
SLVT share, final             0%                  4.96%
============================  ==================  ==================

The slack figures are the worst of the sign-off's own reports in both modes. The ECO changed no cell of the new
block (``make eco-count``: 0 of 55,816).

When this record was last written the two sign-offs had passed lock, size, structure, design, placement,
crossings, LVS, equivalence, grid, electrical, parasitics, slack, corners, coverage and power, the block also the
RTL check, and the speed grade also the bench and the drop (1.21% VDD, 2.68% VSS at the M9 pins), with no check
failing. Their remaining checks (routing, macros, exceptions, constraints, clocks, SDC, gate-level runs, DRC,
mutants, goals and the record, and the block's bench and drop) had not finished, so neither level is signed off by
this run as recorded here, and runs/signoff.csv still holds release 1.1's figures. 16 of the 17 own checks had passed
on these layouts, the views checks of all three levels among them. The power comparison had not finished.

The block's pins of the west and south edges are not release 1.1's: the floorplan's pin placer sets them from the
netlist, and 318 of the 451 pins stand elsewhere on their edges. The outline, the notch's pins and the 19 macros
are release 1.1's exactly. Release 1.2 waits for the block to place those pins from release 1.1's pin plan.
