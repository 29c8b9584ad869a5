Run 46: release 1.4 at the release bars
=======================================

One ``make signoff SIGNOFF_FLAGS=--release`` of the five levels from a clean clone of commit 87b94d2, in an
empty build folder, started at 23:27. The builds took about 15 minutes and gave the layouts of runs 43 to 45:
56,049 standard cells in the block and the kit-update ECO, 61,570 in the speed grade (its final DEF equal byte for
byte to run 45's), 45 spares in the block's metal-only patch and 47 in the grade's. The sign-off jobs then took
152.9 minutes, with at most three sign-offs side by side and 36.0 GB of memory in use at most.

::

    SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

==========================  ==========  =========  ====================  ==========  ===========  ========  =========
Level                       setup (SS)  hold (FF)  mutants, all/control  drop (VSS)  wire length  power     wall time
==========================  ==========  =========  ====================  ==========  ===========  ========  =========
hoopoe_ptw                  +82.1 ps    +6.6 ps    96.7% / 100%          2.29%       431,723 um   117.8 mW  65 min
hoopoe_ptw_fast             +78.6 ps    +8.7 ps    96.7% / 100%          2.68%       462,052 um   138.6 mW  65 min
hoopoe_ptw_metal_eco        +32.5 ps    +9.1 ps    96.7% / 100%          2.29%       433,962 um   117.9 mW  82 min
hoopoe_ptw_fast_metal_eco   +25.0 ps    +9.1 ps    96.7% / 100%          2.68%       464,234 um   138.6 mW  83 min
hoopoe_ptw_eco              +75.5 ps    +9.1 ps    96.7% / 100%          2.29%       431,723 um   117.9 mW  59 min
==========================  ==========  =========  ====================  ==========  ===========  ========  =========

Every level's figures lie within the record check's 2% of runs/signoff.csv: the block and the kit-update ECO
were recorded in run 43, the speed grade and the block's metal-only ECO in run 44, and the grade's metal-only ECO
in run 45. Coverage is 100% of lines and branches on every level, and every level's gate-level runs pass. The
mutant that survives on every level is survivor 4 of the default draw, the inverted clear of the register side's
pending-invalidation bit, proved equivalent by ``make prove-mutants`` (README, Register crossing at a core reset).

The kit-update ECO fails only its two 'tool:' rows, as at every release, tried again with signoff 1.6d: the
frozen comparison refuses a start equal to the final layout ("frozen.start is the final layout itself"), and the
changed-share goal needs the counts that comparison gives. The project's count stands in: 0 cells resized, added
or removed of 56,049 standard cells, none banned by the kit revision. The metal-only ECOs' frozen checks count no
change on the base layers, V7, M8, V8, M9, the pins, the pin order and the outline, at both grades. The grade's
metal-only ECO signs off at +25.0 ps setup at SS, 12.9 ps less than at release 1.3; its patch ends at +3.9 ps in
the flow (runs 43 to 45).

The project's 23 own checks all passed on the run's builds, the view checks of all five levels among them. The
abstract and the pin order of all five levels are one file each and equal release 1.2's byte for byte (sha256
355395b5... and 141ae43a...).

``make ci`` (through the continuous integration's script, with an empty HOME) on a clean clone of 87b94d2 beside
the run's sign-offs: 15 of 15 steps passed in about 20 minutes (function checks 733 s).
