Run 34: spare cells in both grades, the waiter banks' channel cleared
=====================================================================

Both grades were built again from a clean clone of commit b311aa8, which moves the two spare clusters of the
waiter banks' channel to the channel's ends (run 33), eight threads on eight cores beside other work. The
kit-update ECO again changed no cell of the block (0 of 55,826).

============================  ==================  ==================  ==================  ==================
Figure                        Block, run 31       Block, run 34       Grade, run 31       Grade, run 34
============================  ==================  ==================  ==================  ==================
Placed setup WNS (flow)       +115.5 ps           +116.1 ps           +44.4 ps            +44.3 ps
After the trees (flow)        +24.6 ps            +91.3 ps            +18.8 ps            +6.2 ps
Global route (flow)           +75.2 ps            +91.3 ps            +50.1 ps            +21.5 ps
Final SS setup (flow)         +74.3 ps            +96.4 ps            +66.9 ps            +45.3 ps
Final FF hold (flow)          +7.9 ps             +12.8 ps            +11.5 ps            +11.4 ps
Standard cells, final         55,910              55,826              57,058              57,677
SLVT share, final             0%                  0%                  7.34%               7.92%
============================  ==================  ==================  ==================  ==================

The floorplan check passed on both grades: 44 of 44 clusters on their grid points, within 2.7 um, 572 of 572 spare
cells as planned, every input tied and every output open, 88 of 88 spare flops on a clock tree, every register
within 23.5 um (block) and 23.2 um (grade) of a cluster and every cfg_clk register within 21.2 um of a cfg_clk
spare flop. The spares are 1.16% of the standard cells and 73.8 um2, 0.85% of their area. The early sign-off of
the block's placed layout passed its five checks, as CI runs it. Global routing of the speed grade ended with 5
overflows, which detailed routing cleared.

The speed grade ends 21.6 ps below release 1.2 in the flow, where the block gains 22.1 ps. Its class table was not
taken on these layouts.

A sign-off of each grade without the function checks (``--only lock,design,logic,timing,layout,decks,gatesim``,
four cores each, beside other work) passed 13 checks on the block and 13 on the speed grade: lock, size, design,
structure, placement, crossings, grid, LVS, equivalence, electrical, parasitics, corners and slack.

============================  ==================  ==================
Sign-off                      Block               Speed grade
============================  ==================  ==================
Setup WNS at SS               +105.7 ps           +51.0 ps
Hold WNS at FF, func          +12.6 ps            +11.2 ps
Hold WNS at FF, scan          +1.1 ps             +11.2 ps
============================  ==================  ==================

Routing, macros, drop, power, exceptions, constraints, clocks, SDC, the RTL comparison, DRC and the gate-level
runs had not finished when both runs were stopped, so neither grade with
spares is signed off. The early sign-off of each grade's placed layout, as CI runs it, passed its five checks.

The functional patch of MERGE_DISABLE, with the script's last form (checks on fresh patterns and a SAT proof),
stopped on the block's spare layout as in run 33 ("compare point ('register',
'u_core.u_walk_table.marked\\[0\\]') cannot be built"), so no metal-only ECO database was built on these layouts.
