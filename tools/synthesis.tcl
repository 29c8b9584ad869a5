set out $::env(SYNTH_OUT)
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# the level's settings: its libraries' flavours and, for a speed grade, its core clock period
source flow/$::env(BLOCK)/setup.tcl
if {[info exists block(core_clk_period_ps)]} {
  set ::core_clk_period_ps $block(core_clk_period_ps)
}

# slow corner, the level's flavours
read_liberty {*}[lmap flavour $block(flavours) {set kit(lib,SS,$flavour)}] {*}$kit(macro_lib)
read_lef -tech $kit(tech_lef)
read_lef -library {*}$kit(cell_lef) {*}$kit(macro_lef)

# Only the DFFHQN flops have a scan twin (SDFH), which the layout swaps in. Negative-edge flops, DFFHQx4 and
# the scan cells themselves stay out of the netlist.
set_dont_use {DFFHQx4_* DFFLQ* SDF* ICGx*DC_*}

# registers stay as written, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $block(top) -parameter WALK_DEPTH=$::env(WALK_DEPTH) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# nets that a level keeps as single nets, so that a metal-only change can gate them at one place
if {[info exists block(kept_nets)]} {
  set_dont_touch $block(kept_nets)
}

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/hoopoe_ptw.v
