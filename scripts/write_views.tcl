source flow/lib/common.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set spef $build/${block_name}_$corner.spef
set ::clock_tree_built 1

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
  read_sdc_strict $build/model/${block_name}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${block_name}_${mode}_$corner $build/${block_name}_${mode}_$corner.lib
  exit
}

# constraints as signed off, and in the functional session the abstract and the netlist
read_sdc_strict [expr {$mode eq "func" ? $block(sdc) : $block(scan_sdc)}]
set_propagated_clock [all_clocks]
write_sdc $build/${block_name}_$mode.sdc
if {$mode eq "func"} {
  write_abstract_lef $build/$block_name.lef
  write_verilog $build/$block_name.v
}
