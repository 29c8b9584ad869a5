Run 33: spare cells in both grades, and a first functional patch
================================================================

The block and the speed grade were built with the spare-cell plan (specification, Spare cells) from a clean clone
of commit 6c63814, eight threads on eight cores, beside other work: 44 clusters of 13 cells, 572 spare cells in
each grade, the spare flops hung on the nearest leaf of their clock's tree after the trees were built, and two
clusters in the middle of the waiter banks' channel. The kit-update ECO then ran on the block and again changed no
cell (0 of 55,783).

============================  ==================  ==================  ==================  ==================
Figure                        Block, run 31       Block, run 33       Grade, run 31       Grade, run 33
============================  ==================  ==================  ==================  ==================
Placed setup WNS (flow)       +115.5 ps           +116.1 ps           +44.4 ps            +44.3 ps
After the trees (flow)        +24.6 ps            +62.3 ps            +18.8 ps            +33.2 ps
Global route (flow)           +75.2 ps            +70.4 ps            +50.1 ps            +15.6 ps
Final SS setup (flow)         +74.3 ps            +88.8 ps            +66.9 ps            +27.6 ps
Final FF hold (flow)          +7.9 ps             +7.9 ps             +11.5 ps            +10.4 ps
Standard cells, final         55,910              55,783              57,058              57,319
============================  ==================  ==================  ==================  ==================

The floorplan check passed on both grades with the spares (44 clusters on their grid points, every register
within 23.5 um of a cluster, 88 of 88 spare flops on a clock tree, every cfg_clk register within 22.0 um of a
cfg_clk spare flop), and the equivalence of the block's placed netlist with the RTL, as CI runs it, found no
difference with the spares in place. A sign-off of the block without the function checks passed 13 checks (lock,
size, design, structure, placement, crossings, LVS, equivalence, grid, electrical, parasitics, corners, slack:
setup +91.9 ps at SS, hold +6.3 ps at FF) and the speed grade's 7, before both were stopped once the next build
had superseded these layouts.

The speed grade lost 39 ps against run 31 at the end of the flow. The same build in a working checkout gave the
cause: the two clusters in the middle of the waiter banks' channel took the room of the banks' write-data hold
buffers, and the write data lost 21 to 39 ps in three builds and nothing in two with the clusters at the
channel's ends. Commit 01f4270 moves them there (run 34).

The functional patch of MERGE_DISABLE (scripts/functional_patch.py) ran on both start databases with the real
spares. 1,399 of the block's 14,965 compare points change, and two registers are new. Three substitutions of start
nets by patched ones left 51 points, and the patch then stopped:

::

    FUNCTIONAL PATCH FAILED: compare point ('register', 'u_core.u_walk_table.marked\\[0\\]') cannot be built
    FUNCTIONAL PATCH FAILED: the logic for the loads of net13198 cannot be built

The change marks a walk started in place of a join with the late join match, a term that the patch adds to each
of the 50 entries' mark flops. The start netlist has no single net that carries the mark into all entries, so
the patch would need a gate for each entry, more than the clusters near the walk table hold. On the earlier
trial databases with spares placed by hand the script built patches of 27 spares and 33 moved loads (before its
checks on fresh patterns) and of 101 to 124 spares with over 500 moved loads (after them). No metal-only ECO
database was built.
