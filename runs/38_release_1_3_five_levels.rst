Run 38: the five levels at the release bars, in one make signoff
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 97aedeb into an empty build folder on
this machine's 15 cores. Beside it ran only two scratch patch steps of one core each, during the metal-only ECOs'
sign-offs (below). It built the block to GDS, the kit-update ECO and the speed grade to GDS, then the metal-only
ECOs of both grades, and ran the five sign-offs at the release bars and the project's own checks as jobs
(``scripts/run_jobs.py``).

Build
-----

The three levels built in about nine minutes, with the figures of run 34 (the same design and flow files): the
block's routing step ends at +96.4 ps at SS and its kit-update ECO again changes no cell (0 of 55,826, own count).
The metal-only ECO build took 11.5 minutes and ended with status 2, because the speed grade's routed patch
misses setup:

.. code-block:: text

   hoopoe_ptw_metal_eco:      Patch: 42 spares, 42 new nets, 15 loads moved
                              After SS: setup wns 40.1 ps, 0 endpoints failing; hold wns 40.2 ps
                              After FF: setup wns 343.6 ps, 0 endpoints failing; hold wns 13.7 ps
   hoopoe_ptw_fast_metal_eco: Patch: 119 spares, 119 new nets, 54 loads moved
                              Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 350297 instances with fill
                              After SS: setup wns -815.6 ps, 1284 endpoints failing; hold wns 38.4 ps
                              After FF: setup wns -32.1 ps, 200 endpoints failing; hold wns 11.5 ps
                              Error: metal_eco.tcl, 357 metal eco: failing checks remain

Both patches equal their patched netlists on three fresh sets of 65,536 patterns; the script's own SAT proof
gives no answer within 120 s on either, and the sign-off's equivalence check proves each routed netlist against
its patched RTL's netlist (below). The speed grade's database is written all the same, so that its sign-off can
judge it.

Jobs
----

::

    job                         cores  start min  end min  wall min  peak GB  status
    hoopoe_ptw                      5        0.0     47.7      47.7     14.9  0
    hoopoe_ptw_fast                 5        0.0     53.2      53.2     15.2  0
    metal-eco-build                 5        0.0     11.5      11.5      4.1  2
    hoopoe_ptw_metal_eco            5       11.6     77.9      66.3     17.2  0
    own-checks                      3       47.7     79.8      32.1      5.5  0
    hoopoe_ptw_fast_metal_eco       5       53.3    112.6      59.3     18.7  1
    hoopoe_ptw_eco                  5       78.0    126.1      48.2     15.5  1
    all jobs: 126.2 min, machine memory in use at most 41.9 GB

The whole target took 131 minutes with the build. At most three sign-offs ran side by side, as planned, and the
machine held at most 41.9 GB of its 48.

Sign-off
--------

::

    SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hoopoe_ptw_fast_metal_eco (not signed off): 28 passed; failed: slack, record; not applicable:
      antenna, rebuilt, levels, faults

=================================  ================  ================  ================  ================  ================
Figure                             Block             Speed grade       Kit-update ECO    Block, metal      Grade, metal
=================================  ================  ================  ================  ================  ================
verdict at the release bars        PASS, 29          PASS, 29          FAIL, 28 (tool)  PASS, 30          FAIL, 28
setup WNS at SS                    +105.7 ps         +51.0 ps          +96.4 ps         +66.3 ps          -783.1 ps
hold WNS at FF, scan / func        +1.1 / +12.6 ps   +11.2 / +11.2 ps  +4.8 / +13.4 ps  +5.9 / +13.4 ps   +11.2 / +11.2 ps
drop VDD / VSS                     1.03% / 2.29%     1.21% / 2.68%     1.03% / 2.29%    1.03% / 2.29%     1.21% / 2.68%
DRC, sample of 55 of 273 windows   0 beyond stock    0 beyond stock    0 beyond stock   0 beyond stock    0 beyond stock
gate-level runs                    20 of 20          20 of 20          20 of 20         22 of 22          22 of 22
coverage, lines / branches         100% / 99.7%      100% / 99.7%      100% / 99.7%     100% / 99.7%      100% / 99.7%
mutants, all / control             100% / 100%       100% / 100%       100% / 100%      100% / 100%       100% / 100%
frozen check: cells added,         not applicable    not applicable    cannot run       0, 0, 0, 0        0, 0, 0, 0
removed, resized, moved
power at TT, workload              117.7 mW          138.5 mW          117.9 mW         117.9 mW          138.5 mW
=================================  ================  ================  ================  ================  ================

The block and the speed grade passed at the release bars with their record checks (22 of 22 figures within their
bars of run 37's records) and the testbench of commit 97aedeb, whose cases of commits df1f9d9 and c0e0cc9 run 37
had not yet had. Their timing, drop, DRC and cell figures equal run 37's, built from the same design and flow
files; their power at TT is 0.1 and 0.2 mW above run 37's, with this testbench.

The block's metal-only ECO passed every one of its 30 checks at the release bars, its record included (run 37's):
the frozen check found the base layers, the pins, the pin order, the outline and V7, M8, V8 and M9 unchanged, and
its goals held cells added, removed, resized and moved at 0. The equivalence check proved its routed netlist
against the patched RTL's synthesized netlist, and the bench, coverage, gate-level and mutation checks ran the
patched testbench.

The kit-update ECO passed 28 checks, its record included, and failed only its two 'tool:' rows, tried again with
the installed sign-off (1.6d), which a release run does not let stand: the frozen check refuses a start equal to
the final layout ("frozen.start is the final layout itself", since the ECO again changed no cell), and the
changed-share goal has no cell counts without it. The project's change count stands in (0 of 55,826).

The speed grade's metal-only ECO passed 28 checks, among them the frozen check (0 cells added, removed, resized or
moved), equivalence with the patched RTL's netlist, DRC, LVS, gate-level runs, hold and drop. It failed setup at
every corner, -783.1 ps at SS (1,274 of 27,706 endpoints), -295.2 ps at TT and -18.8 ps at FF, and its record
check, since no run has recorded the level's figures (a level that fails is not recorded).

The worst path at SS, from the routing step's report, runs from a walk entry's level register through the
grade's restructured join logic (528 ps after the clock), then through eleven spare gates in series, five of
them AND2 cells in the clusters r5c2, r6c6, r4c7, r1c2 and r4c1 far apart on the die (924 ps in all), then
through the start's inverter and buffer tree to a waiter bank's write data (279 ps). The patch has 108 ps for its
spares on that path, about one spare gate and its wire, so no choice of spare cells can close it: the patch must
rebuild the join decision from the grade's restructured cones because no single net of the grade's layout carries
it. A scratch patch step on the grade's placed netlist (build/hoopoe_ptw_fast/placed.v, which has the spares but
no clock tree or post-tree repair) also needed 115 spares and moved 106 loads, so the join decision is already
spread when placement ends, not only by the repair after the clock tree.

Own checks
----------

All 23 own checks passed: floorplan, spares and scan targets and clock reports of both grades, the capacitance
margin, the kit revision, the kit-update ECO's change count (0 of 55,826), four-state reset and scan shift on the
final netlists of the block, the speed grade, the kit-update ECO and both metal-only ECOs, the views of all five
levels against their databases, and the power comparison. The abstract and the pin order written from the five
levels are one file each, byte for byte (sha256 355395b5... and 141ae43a...).

Not run
-------

The speed grade's metal-only ECO was not recorded, since it fails setup.
