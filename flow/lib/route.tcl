source flow/lib/common.tcl

# behind the tree, port budgets count from its mean arrival
set ::clock_tree_built 1
load_stage cts $block(repair_corners)
add_scan_mode $block(repair_corners)
set_propagated_clock [all_clocks]

# global route, then repair on its wires
set_global_routing_layer_adjustment $block(signal_layers) $block(route_adjustment)
global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_held_nets
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt.congestion.rpt
check_placement -verbose
save_stage grt
report_stage grt
report_worst_paths $build/reports/grt.paths.rpt

# detailed route, then repair on extracted wires
set route_layers [list -bottom_routing_layer $block(bottom_layer) -top_routing_layer $block(top_layer)]
detailed_route -output_drc $build/reports/route.drc.rpt {*}$route_layers -verbose 1
set_extraction_rules_file $kit(rc_rules)
repair_routed_timing -hold_margin $block(routed_hold_margin) -extract_args "-ext_model_file $kit(rc_rules)" \
  -route_args $route_layers
save_stage routed
