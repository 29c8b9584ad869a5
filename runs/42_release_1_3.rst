Run 42: release 1.3 at the release bars
=======================================

One ``make signoff SIGNOFF_FLAGS=--release`` of the five levels from a clean clone of commit 29f92a6, in an
empty build folder, started at 08:45. The builds gave the final DEFs and synthesized netlists of runs 40 and 41
byte for byte, so run 40's records apply, and every level's figures equal run 41's.

::

    SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

==========================  ==========  =========  ===================  ==========  ===========
Level                       setup (SS)  hold (FF)  mutants, all/control  drop (VSS)  wall time
==========================  ==========  =========  ===================  ==========  ===========
hoopoe_ptw                  +103.0 ps   +13.8 ps   96.7% / 100%          2.29%       106 min
hoopoe_ptw_fast             +64.6 ps    +10.9 ps   96.7% / 100%          2.68%       110 min
hoopoe_ptw_metal_eco        +63.4 ps    +13.4 ps   96.7% / 100%          2.29%       121 min
hoopoe_ptw_fast_metal_eco   +37.9 ps    +10.5 ps   96.7% / 100%          2.68%       about 190 min
hoopoe_ptw_eco              +95.0 ps    +13.4 ps   96.7% / 100%          2.29%       about 150 min
==========================  ==========  =========  ===================  ==========  ===========

Coverage is 100% of lines and branches on every level, and every level's gate-level runs pass. The kit-update
ECO fails only its two 'tool:' rows, as at every release: the frozen comparison refuses a start equal to the
final layout, and the changed-share goal needs its counts. The ECO changed no cell (own count). The project's
23 own checks all passed, the view check included.

``make ci`` ran on a clean clone of commit 07446ce beside the last two sign-offs and passed its 15 steps in
about 20 minutes (function checks 1,180 s, lint 1 s, mutant proofs 30 s).
