source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $block(top)
read_constraints
check_constraints synthesis

source flow/$block(top)/floorplan.tcl

swap_scan_flops
global_connect
check_macros floorplan
check_supplies floorplan

save_stage floorplan
