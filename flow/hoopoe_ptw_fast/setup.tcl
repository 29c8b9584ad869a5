# Speed grade: the block closed at 1.0 GHz on the kit revision's views. Every setting that is not named here
# is the block's own.
source flow/hoopoe_ptw/setup.tcl

# core clock period in ps, which the block's constraints read
set block(core_clk_period_ps) 1000

# libraries: SLVT for combinational cells too, since the revised kit has no SLVT flip-flop, latch or clock gate
set block(flavours) {LVT RVT SLVT}

# the released block's floorplan, whose outline, pins and pin order the grade takes
set block(slot) build/hoopoe_ptw/floorplan.def

# repair the scan enable's tree, which case analysis hides from the timer
set block(repair_held_nets) 1

# placement
# The grade's setup repair behind the clock tree starts from failing paths and moves cells, and it pulled 111 of
# the output buffers inward along their input wires, so the buffers are fixed beside their pins once placed.
set block(fixed_output_buffers) 1

# The join and page-join decisions and the allocation's mark stay single nets through synthesis and repair, so
# that a metal-only change can gate each where it is made. Spread over restructured copies, as synthesis and
# placement otherwise leave them, they took MERGE_DISABLE's patch to 119 spares and a path 783 ps too slow.
set block(kept_nets) {u_core.u_walk_table.mrg_join u_core.u_walk_table.mrg_join_page u_core.mrg_marked}

# Hold repair after detailed routing keeps 20 ps, where the block keeps 5. Scan-mode port budgets count from the
# register whose clock arrival is nearest the mean, which the sign-off picks on its own extraction: on the layout
# of commit 996375e its reference arrived 13.7 ps earlier at FF than the flow's, and the path from scan_in[5]
# that the flow held at +14.1 ps failed sign-off by 0.1 ps.
set block(routed_hold_margin) 20
