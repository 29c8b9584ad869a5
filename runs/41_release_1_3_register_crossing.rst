Run 41: the five levels at the release bars, with the register-crossing mend
============================================================================

One ``make signoff SIGNOFF_FLAGS=--release`` of the five levels from a clean clone of commit d55f315 (the mend
of commit c356a47, the testbench of dc8bc92, the placement change of b5951dc and run 40's records), in an empty
build folder, started at 05:23. The builds took 13 minutes and gave the final DEFs and synthesized netlists of
run 40 byte for byte (block, speed grade and kit-update ECO), so run 40's records apply. ``make ci`` ran on
another clean clone of d55f315 beside the builds and passed its 13 steps in 23 minutes.

Block and speed grade
---------------------

::

    SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================  =======================  =======================
Figure                                     block, 850 MHz           speed grade, 1.0 GHz
=========================================  =======================  =======================
setup at SS (run 38 / run 39)              +103.0 ps (+105.7)       +64.6 ps (+66.5)
hold at FF (run 38 / run 39)               +13.8 ps (+1.1)          +10.9 ps (+10.5)
drop, VDD and VSS                          1.03%, 2.29%             1.21%, 2.68%
coverage, lines and branches               100%, 100% (886, 347)    100%, 100%
mutants, all and control                   96.7% (29 of 30), 100%   96.7% (29 of 30), 100%
gate-level runs                            20 of 20                 20 of 20
power, workload at TT                      117.8 mW                 138.5 mW
wire length                                455,171 um               437,282 um
wall time on five cores                    121.7 min                126.3 min
=========================================  =======================  =======================

Both records pass, each figure within its bar of run 40's (excepted endpoints 384, recorded 384). The block's
worst setup path runs through the free-entry select (``free_entry[0]`` to ``free_entry[47]``), and its worst hold
at FF is a drain-queue slot's register into another. Branch coverage is 100% (347 of 347), up from 99.7%. The
one surviving mutant is the inverted clear of the register side's pending-invalidation bit, which no access can
observe (run 40). The bench's ten runs took 42 s in all, and the sign-off notes that over 40 s gatesim and
mutants grow slow: the two levels took 122 and 126 minutes on five cores, against 47.7 and 53.2 in run 38, and
gatesim alone 108 minutes of the block's. DRC ran on the sample of 55 of the die's 273 windows.

Own checks and views
--------------------

The own checks ran on three cores once the block had passed. 17 of 23 passed by the time of this record
(floorplan, spare and scan targets, clock reports, the capacitance margin, the kit revision, the kit-update ECO's
change count, four-state reset and scan shift on the final netlists of all five levels). The view check failed
on all five levels with the same twelve faults:

::

    build/views/hoopoe_ptw/hoopoe_ptw_func_SS.lib: setup rise of core_rst_n to cfg_clk has no path in the layout
    build/views/hoopoe_ptw/hoopoe_ptw_func_SS.lib: setup rise of core_rst_n to core_clk is -167.6 ps, the layout's is -6.3 ps

The mend gives ``core_rst_n`` a second synchronizer, on ``cfg_clk``, so the timing models carry a setup arc of
the reset to each clock. The check timed each input against the one clock of its worst path, and with the
input delay on ``core_clk`` the worst path of ``core_rst_n`` ended at the new synchronizer. Commit 2053584 times
every input against each capturing clock in turn (``find_timing_paths -to`` the clock). A first form that
limited the paths to each clock's registers failed on ``tlb_req_valid``, whose worst path ends at a clock
gate's enable, by 25.7 ps, which shows the comparison still catches a gap. The check's timing part was then
run again with the mended script on the views that run 41 wrote:

=========================  ===============================  =========================
Level                      arcs compared (func, scan)       widest gap
=========================  ===============================  =========================
hoopoe_ptw                 1,651 and 1,683                  0.59 ps
hoopoe_ptw_eco             1,651 and 1,683                  0.58 ps
hoopoe_ptw_fast            1,651 and 1,683                  0.74 ps
hoopoe_ptw_metal_eco       1,651 and 1,683                  0.41 ps (scan FF)
hoopoe_ptw_fast_metal_eco  1,651 and 1,683                  0.74 ps
=========================  ===============================  =========================

The abstract and the pin order written by run 41 are one file each across the five levels and equal run 38's
byte for byte (sha256 355395b5... and 141ae43a...), which are release 1.2's.

Not finished
------------

The block's metal-only ECO passed after 143 minutes:

::

    SIGNOFF PASS hoopoe_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +63.4 ps, hold +13.4 ps, frozen check 0 changes on the base layers, pins and pin order, equivalence of
13,431 registers and 212 outputs with the patched RTL's netlist, coverage 100% and 100%, mutants 96.7% and 100%,
record within its bars. At the time of this record the speed grade's metal-only ECO was still running and the
kit-update ECO's sign-off had just started, since the run holds at most three sign-offs side by side. The
release is therefore not named by run 41.
