source flow/lib/common.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set top $block(top)
set spef $build/${top}_$corner.spef
set ::clock_tree_built 1

# The level's core clock period is read by the constraints. The constraints handed off are written back by the
# timer, so they state the period as a number.
if {[info exists block(core_clk_period_ps)]} {
  set ::core_clk_period_ps $block(core_clk_period_ps)
}

read_views $corner
read_db $database/final.odb

# parasitics at this corner, extracted by the functional session
if {$view eq "model" && $mode eq "func"} {
  extract_parasitics -ext_model_file $kit(rc_rules)
  write_spef $spef
}
read_spef $spef

# The timing model is written from the copy of the constraints without the port drivers, so that no arc can
# hold the drive of a cell that the chip does not place.
if {$view eq "model"} {
  read_sdc_strict $build/model/${top}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${block_name}_${mode}_$corner $build/${top}_${mode}_$corner.lib
  exit
}

# constraints as signed off, and in the functional session the abstract and the netlist
read_sdc_strict [expr {$mode eq "func" ? $block(sdc) : $block(scan_sdc)}]
set_propagated_clock [all_clocks]
write_sdc $build/${top}_$mode.sdc
if {$mode eq "func"} {
  write_abstract_lef $build/$top.lef
  write_verilog $build/$top.v
}
