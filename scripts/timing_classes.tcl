source flow/lib/common.tcl

# The worst setup slack of each class of path that bound the block, at a stage of a level and at a core
# clock period that may differ from the level's own (PERIOD_PS). Wires are estimated from placement, or taken
# from the stage's SPEF where it has one.
set stage $::env(STAGE)
if {[info exists ::env(PERIOD_PS)]} {
  set block(core_clk_period_ps) $::env(PERIOD_PS)
}
if {$stage ni {floorplan global_place repaired placed}} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$stage ni {floorplan global_place repaired placed}} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

set classes {
  counters {-to {u_command_sync.g_counter*value*/D}}
  free_entry {-to {u_core.u_walk_table.free_entry*/D}}
  waiter_write {-to {*u_waiter_bank*u_macro/wdata_in*}}
  waiter_read {-from {*u_waiter_bank*u_macro/rdata_out*}}
  beat {-from {axi_rid*} -to {u_core.u_sequencer.beat*/D}}
  heads {-to {u_core.u_walk_table.head*/D}}
  outstanding {-to {u_core.u_sequencer.reads_outstanding*/D}}
  any {}
}
puts [format "Classes: %s at %.2f ps, stage %s" $block(top) $::core_clk_period_ps $stage]
foreach {name selection} $classes {
  set arguments {}
  foreach {option pattern} $selection {
    if {$option eq "-from" && [string match axi_* $pattern]} {
      lappend arguments $option [get_ports $pattern]
    } else {
      lappend arguments $option [get_pins $pattern]
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    error "class $name: no path"
  }
  set path [lindex $paths 0]
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_property $pin instance] is_buffer]} {
      incr levels
    }
  }
  puts [format "Class %-13s %8.1f ps %3d levels  %s -> %s" $name [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
