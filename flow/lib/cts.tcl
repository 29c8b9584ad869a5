source flow/lib/common.tcl

load_stage placed $block(repair_corners)
source flow/$block(top)/clock.tcl
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt

# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
add_scan_mode $block(repair_corners)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose
check_constraints cts
global_connect
check_macros cts
check_supplies cts
save_stage cts
report_stage cts
report_worst_paths $build/reports/cts.paths.rpt
