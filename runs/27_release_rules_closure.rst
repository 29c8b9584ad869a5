Run 27: both grades closed again on the release rules
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 8dc84de, with the release rules of run 26
and the fill fix of the second review (RTL commits d35c2dd and e124345).

The rules were carried through both grades with their released settings, floorplan steps, pins and macros, and
with the speed grade's output buffers fixed beside their pins (run 25). The class table of run 21 was taken again with
``scripts/timing_classes.tcl`` on each level's placed and final layouts, at each level's own clock. Placement is
before the clock tree with ideal clocks; final is after extraction, with propagated clocks.

First layouts
-------------

On the first layouts of the fill fix the block ended the flow at +28.7 ps, where a build one RTL commit before
had ended at +103.7 ps. The worst class was the event counters' increment, which no change had touched:

.. code-block:: text

   u_command_sync.g_counter[3].value[0]  ->  u_command_sync.g_counter[3].value[28]
   clock network delay (propagated)   288.5 ps at launch, 247.3 ps at capture
   OR3x1_ASAP7_75t_R x 12 in a ripple of the carry, 23 levels
   slack (MET)                        28.7 ps

Synthesis maps the 32-bit increments as ripples of RVT OR3 cells, and the clock tree put 41 ps of skew against
this one. Repair after the tree worked to zero slack, so a class ended wherever placement and the tree put it,
30 to 100 ps apart between builds of nearly the same RTL. The speed grade moved the same way, from +36.4 to
+19.4 ps. Setup repair after the tree and after global route now keeps 40 ps over its estimate in both levels
(commit 8dc84de), which sizes and swaps such paths to LVT (and to SLVT in the grade) until they clear it.

Classes
-------

Slack at SS in ps. Release columns: the block of release 1.0 rebuilt from commit 17ed8d5, and the speed grade of
run 21. Release 1.2 columns: the layouts of commit 8dc84de, built by this run's ``make signoff``.

=================================================== ========== ========== ========== ========== ========== ==========
Class                                               Block      Block      Block      Grade      Grade      Grade
                                                    1.0 final  1.2 placed 1.2 final  1.1 final  1.2 placed 1.2 final
=================================================== ========== ========== ========== ========== ========== ==========
counters' increment to ``g_counter[*].value``       +99.9      +168.0     +120.1     +38.6      +123.1     +118.9
walk table's free-entry select                      +88.3      +195.6     +74.6      +39.8      +61.4      +115.0
waiter banks' write data                            +99.7      +167.4     +81.8      +22.9      +38.4      +56.3
waiter read data to the drain registers             +161.5     +186.9     +134.5     +54.9      +134.6     +136.9
``axi_rid`` to the sequencer's beat registers       +127.5     +161.6     +119.3     +43.3      +59.1      +98.8
walk table to the list heads                        +122.4     +121.7     +73.2      +26.6      +58.5      +88.1
``axi_arready`` to ``reads_outstanding``            +152.5     +178.5     +180.4     +34.7      +36.5      +144.1
worst                                               +88.3      +87.8      +73.2      +22.9      +21.4      +56.3
=================================================== ========== ========== ========== ========== ========== ==========

The block's placed classes of release 1.0 were +80.2 ps at worst. At placement the speed grade's worst path is a
new class, the fill queue's read pointer through admission to ``tlb_req_credit`` (+21.4 ps, 25 levels), which
the tree's repair clears (it is not among the final worst). The release rules add the per-entry flag and the
keep decision to the list heads' enable, two levels on the join path, and the release-rule RTL no longer carries a
continuation's slot down the pipeline.

At the end of the flow the grade gained on every class, and its worst rose from +22.9 to +56.3 ps. The block's
final classes are lower than at release 1.0 on four classes (free-entry select, write data, read data and list
heads), by 14 to 49 ps, though all stand at +73 ps or more and above the repair's 40 ps, which is the only point at
which repair acts. The list heads class runs from the key's compare with the entry written at the previous edge
(``follow_shared``) through the join select, which the release rules do not change, so the loss is placement's,
not the logic's. No class needed Vt assignment by hand, placement guides or useful skew.

================================  =================  =================
Figure (flow, SS)                 Block              Speed grade
================================  =================  =================
Setup WNS, placed                 +87.8 ps           +21.4 ps
Setup WNS, final                  +73.2 ps           +56.2 ps
Hold WNS at FF, final             +7.4 ps (shift)    +9.2 ps (shift)
Standard cells, placed            48,868             48,150
Standard cells, final             56,708             55,950
SLVT share, final                 0%                 6.35%
Output buffers fixed at pins      no                 220
================================  =================  =================

The speed grade's outputs: the run-25 fix holds on the new layout, and the views check passes with every model
within 0.87 ps of its layout (build of the same commit in the working tree).

Sign-off
--------

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 27042 (at most 27000)
   SIGNOFF FAIL hoopoe_ptw_fast (not signed off): 27 passed; failed: goals
   FAIL  goals        5 of 7 items passed, 0 s
           fail die_area_um2: 27042 (at most 27000)
   OPEN  frozen       0 of 1 items passed, 57 s
   SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 27 passed; failed: goals; open: frozen

Every other check of the speed grade and the ECO passed, DRC, gate-level runs (20 of 20), coverage and mutants
among them, with ``translations_per_cycle_cold`` at 1.969, setup +65.5 ps and hold +4.3 ps for the grade, and
setup +73.2 ps and hold +10.8 ps for the ECO. The 17 own checks passed. The block's sign-off had passed 20 checks
when it was stopped, to free its cores for the fix below.

The die had grown to 208.656 x 129.6 um. The floorplan sizes the outline from the cell area at 52%, and the release
rules add 0.5% of cell area, so the width grew by three steps of four sites. That broke the die-area limit and
moved the outline out of the chip's slot. The block now holds release 1.0's outline, 208.008 x 129.6 um, by a
setting (commit 35a13e7), and the utilization at the floorplan comes to 52.2%. The recorded figures of this run
were not committed, since they belong to the wider outline.

The testbench's new sweep across the command edge of an invalidation (commit 1eba7dd) then failed run invalidate
at a 1.0 ns period: a level-0 fill cancelled at the command edge still loaded its entry, and when it replaced a
valid victim the entry kept its bit with the old pointer. RTL commit 23c9763 opens the entry's clock gate only for
a fill that is not cancelled. Run 28 signs off the layouts of both changes.

