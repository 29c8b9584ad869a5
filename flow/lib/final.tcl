source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage routed $block(repair_corners)
add_scan_mode $block(repair_corners)
set_propagated_clock [all_clocks]

# fill, then the router's check of the finished rows
filler_placement $block(fill_cells)
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $block(bottom_layer) -top_routing_layer $block(top_layer) \
  -output_drc $build/reports/final.drc.rpt
check_macros final
check_supplies final

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
save_stage final

# the timer takes the extraction through its SPEF
extract_parasitics -ext_model_file $kit(rc_rules)
write_spef $build/final.spef
read_spef $build/final.spef
check_constraints final
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/reports/final.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.limits.rpt
report_design_area > $build/reports/final.summary.rpt
foreach corner $block(repair_corners) {
  puts [format "Final %s: wns %.1f hold %.1f" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
  puts [format "Final shift %s: hold %.1f" $corner [sta::worst_slack -min -corner scan_$corner]]
}
report_cell_shares final
report_held_nets final
report_worst_paths $build/reports/final.paths.rpt
