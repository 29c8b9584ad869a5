Runs 43 to 45: the crossing capture after a core reset, rebuilt at every level
===============================================================================

Fault
-----

The register side raises ``reg_ack`` at a ``cfg_clk`` edge E and withdraws its request to the core only at the
next edge. ``ptw_command_sync`` cleared its state at a core reset and, once out of reset, captured any request
that its synchronizer showed high. A core reset that started after E and ended before the core saw the request
fall therefore made the core take the acknowledged access again: a CTRL write's enables were set again after the
reset, and an INV_COMMAND write's invalidation ran again with INV_BUSY up, with no access after the reset. The
window is about one ``cfg_clk`` period after ``reg_ack``, for resets shorter than that period. The resets run's
sweeps held every core reset for 30 to 60 core cycles, which always outlasted the request, so they passed.

Fix and test
------------

Commit effb874: a core_clk register ``request_seen_low``, cleared by the core reset and set at the first edge that
sees the synchronized request low, gates the capture and the Idle state's move to Captured. No signal crosses
anew. The comment on the register side's handshake, the specification (Clocks and resets), the README and the
qualified crossing entry of the command code and data were corrected to name the two registers that sample the
core-reset synchronizer's output, ``reg_ack`` and ``core_ready_registered``. The MERGE_DISABLE patches were
regenerated; only their hunk positions changed.

Commit 996375e: the resets run adds, for each kind of crossing access, a sweep of core resets of 1 to 6 core
cycles (in turn along the spacings) at every spacing from the request until the latest ``reg_ack`` plus one
``cfg_clk`` period and four cycles (spacings 0 to 56 at 850 MHz). After an INV_COMMAND write it reads STATUS back
to back for 700 core cycles: INV_BUSY must read 0 at every read when ``reg_ack`` came before the reset, and 1 at
the first read after ``reg_ack`` of a scrub by context cut by the reset. In Verilator, seed 5, 850 MHz:

=================================  =====================  =====================
Resets run, short-reset sweeps     RTL of d1ff0ea         RTL of effb874
=================================  =====================  =====================
CTRL write, points failing         5 of 57                0 of 57
INV_COMMAND write, points failing  4 of 57                0 of 57
SNAPSHOT write, MISSES read        0 of 57 each           0 of 57 each
=================================  =====================  =====================

The failing points are the first spacings with ``reg_ack`` before the reset (42 to 47): CORE_ENABLED read 1 and
``tlb_req_credit`` rose after INIT_DONE, and INV_BUSY read 1 34 to 51 core cycles after the reset. The check of
a cut scrub was seen to fail on a scratch copy of the fixed RTL whose Captured state never enters Command, so
that an invalidation is acknowledged without running: 14 points of each of the three INV_COMMAND sweeps. With the
fix the ten runs pass in Verilator in about 20 s, and the resets run passes at 1.0 ns.

``make ci`` on a clean clone of 996375e, beside the builds of run 43: 15 of 15 steps passed in 11 minutes 31
seconds (function checks 684 s), with survivor 4 of the default draw unchanged.

Run 43
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 996375e in an empty build folder, started at
18:44. A release run of the same commit was stopped during the block's placement, since a rebuild moves the
recorded figures beyond the record check's 2% (run 40). The builds took 13 minutes.

::

    SIGNOFF PASS hoopoe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hoopoe_ptw_fast (not signed off): 27 passed; failed: slack
            fail hold/scan/FF: -0.000117 ns (at least 0), scan_in[5] to
            u_core.u_fan_out.u_drain_queue.g_slot[36].g_gated.stored[45]$_DFF_P_/SI
    SIGNOFF OPEN hoopoe_ptw_eco (not signed off): 27 passed; open: frozen, goals

The block's metal-only ECO could not be built: its patch took 37 spares and left setup at SS 5.4 ps short on 7
endpoints (``marked[33]`` to ``head[24][1][*]``). The AND2 of the patch that rectifies net ``_15512_`` stood 41 um
from ``remap5943``, the driver of the join path's net ``_15046_``, at the median of its pins, so that driver drove
11 fF with a 74 ps slew into the patch's OR2 on the path. The make of the metal-only ECOs stopped there, so the
grade's was built by hand from the same commit (37 spares, +3.9 ps at SS in the flow). Both metal-only ECO
sign-offs of the run were stopped, the block's because its layout failed, the grade's because its patch rule was
about to change. The own checks all passed on the run's builds (23 of 23), among them the kit-update ECO's
count: 0 of 56,049 standard cells changed.

Mends
-----

Commit 86e1e62: the patch reads a start net more than 40 um (Manhattan, under two cluster pitches) from its
driver through the free spare buffer nearest that driver, shared by the net's far inputs. On run 43's layouts the
block's patch takes 45 spares (2 flops, 35 gates, 8 buffers) and ends at +3.7 ps at SS in the flow, the
``marked[33]`` paths above +12 ps; the grade's takes 47 (2 flops, 38 gates, 7 buffers), +3.9 ps.

Commit 883f850: the grade's hold repair after detailed routing keeps 20 ps, where it kept 5. The failing path's
launch counts from the register whose clock arrival is nearest the mean; at FF that reference arrived at 139.4 ps
on the sign-off's extraction and at 153.1 ps on the flow's, so the flow held the path at +14.1 ps. The rebuilt
grade ends at +63.4 ps setup and +20.1 ps hold (scan FF) in the flow, with 61,570 standard cells at the end, 2,687
more than before the repair after routing (58,883).

Run 44
------

In a clone of commit 883f850 whose build took run 43's kits, block and kit-update ECO (their inputs are the same
at both commits): the speed grade rebuilt, both metal-only ECOs built, and ``signoff run --record`` of the grade
and both metal-only ECOs, with the grade's and the metal-only ECOs' own checks.

::

    SIGNOFF PASS hoopoe_ptw_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hoopoe_ptw_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==========  =========  ====================  ==========  ===========  ========
Level (run)                setup (SS)  hold (FF)  mutants, all/control  drop (VSS)  wire length  power
=========================  ==========  =========  ====================  ==========  ===========  ========
hoopoe_ptw (43)            +82.1 ps    +6.6 ps    96.7% / 100%          2.29%       431,723 um   117.8 mW
hoopoe_ptw_eco (43)        +75.5 ps    +9.1 ps    96.7% / 100%          2.29%       431,723 um   117.9 mW
hoopoe_ptw_fast (44)       +78.6 ps    +8.7 ps    96.7% / 100%          2.68%       462,052 um   138.6 mW
hoopoe_ptw_metal_eco (44)  +32.5 ps    +9.1 ps    96.7% / 100%          2.29%       433,962 um   117.9 mW
=========================  ==========  =========  ====================  ==========  ===========  ========

Coverage is 100% of lines and branches on every level, and every level's gate-level runs pass. The kit-update
ECO is open only on its two 'tool:' rows, as at every release: the frozen comparison refuses a start equal to
the final layout, and the changed-share goal needs its counts. Its pending reason still gave the count of run 37
in this run; it now gives run 43's. The block's metal-only ECO's frozen check counts no change on the base
layers, V7, M8, V8, M9, the pins, the pin order and the outline, and its equivalence proves 13,438 registers and
212 outputs equal to the patched RTL's netlist. The sign-off recorded each level's figures; the block's wire length
moved by -5.1% against run 40's record, beyond the 2% that a release run holds.

The own checks of the grade and both metal-only ECOs ran again on run 44's builds: floorplan, clock report,
four-state reset, scan shift and views of the grade, four-state reset, scan shift and views of both metal-only
ECOs, and the power comparison, all passed. The abstract and the pin order of all five levels are one file each
and equal release 1.2's byte for byte (sha256 355395b5... and 141ae43a...).

``make ci`` on a clean clone of 883f850 beside two of run 44's sign-offs: 15 of 15 steps passed in 16 minutes 16
seconds (function checks 966 s).

The sign-off of the grade's metal-only ECO in run 44 had passed 17 checks when the machine was shut down, and its
result was lost with the build.

Run 45
------

A clone of commit cbea914 in an empty build folder: the speed grade and its metal-only ECO built again, with the
layouts of run 44 (61,570 standard cells in the grade; the patch takes 47 spares, 2 flops, 38 gates and 7
buffers, and ends at +3.9 ps at SS in the flow). ``signoff run --record`` of the grade's metal-only ECO with
``--only bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals`` renewed the figures that the
record check compares, which had been run 42's, beyond its 2% (wire length 439,505 um against 464,234 um). The
nine checks passed; goals failed because its formulas need the frozen check's cell counts, which the run left
out. It is no sign-off of the level: the release run signs off every check.

::

    SIGNOFF FAIL hoopoe_ptw_fast_metal_eco (not signed off): 9 passed; failed: goals; not applicable: record;
    not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, ...
    figures: synth_cells=44443 cell_area_um2=9738 wire_length_um=4.6423e+05 power_mw=138.61 period_ns=1
    setup_slack_ns=0.024955 hold_slack_ns=0.009118 timed_endpoints=55884

Setup is +25.0 ps at SS and hold +9.1 ps at FF, against +37.9 ps and +10.5 ps at release 1.3, and IR drop passed.
Not run in this record: a release run at the release bars, which the next release needs.
