source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage floorplan

# nets that a level keeps for a metal-only change: their drivers stay as synthesis built them, so that repair
# may buffer the nets but neither copies nor restructures the decisions that they carry. They are held before
# the timing-driven placement, whose repairs removed the driver of one of them.
if {[info exists block(kept_nets)]} {
  foreach name $block(kept_nets) {
    set net [get_nets $name]
    if {![llength $net]} {
      error "no kept net $name"
    }
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set_dont_touch [get_property $pin instance]
    }
  }
  puts "Placed: [llength $block(kept_nets)] kept nets, their drivers held"
}

# first placement, then the chains by location
global_placement -density $block(density) -skip_io
stitch_scan_chains $block(chains)
global_connect

global_placement -timing_driven -density $block(density)
save_stage global_place
report_stage global_place

# a buffer at each port that switches, as sign-off asks
# buffer_ports passes over inputs under case analysis, as the scan inputs are in functional mode, and over some
# that only reach asynchronous pins, as core_rst_n does, so every input that still meets a cell other than one
# buffer gets one here.
buffer_ports
set added 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads] || ([llength $loads] == 1 && [get_property [get_property $loads instance] is_buffer])} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${label}_buffer -net_name ${label}_buffered
  incr added
}
puts "Placed: $added more input buffers"

# Setup repair removes buffers on failing paths, and in the speed grade it removed the buffer of an input, so
# the input buffers are kept from here on.
set kept 0
foreach port [all_inputs -no_clocks] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_buffer]} {
      set_dont_touch $inst
      incr kept
    }
  }
}
puts "Placed: $kept input buffers kept through repair"


estimate_parasitics -placement
repair_design
repair_held_nets
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
save_stage repaired
report_stage repaired

# spare cells on their grid, fixed before the cells around them are legalized
source flow/lib/spares.tcl

detailed_placement
optimize_mirroring

# output buffers fixed beside their pins, where a level asks for it
if {[info exists block(fixed_output_buffers)] && $block(fixed_output_buffers)} {
  set fixed 0
  foreach port [all_outputs] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_buffer]} {
        [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
        incr fixed
      }
    }
  }
  puts "Placed: $fixed output buffers fixed beside their pins"
}

check_placement -verbose
check_constraints placed
global_connect
check_macros placed
check_supplies placed
save_stage placed
report_stage placed
report_worst_paths $build/reports/placed.paths.rpt

# congestion
global_route -allow_congestion -verbose -congestion_report_file $build/reports/placed.congestion.rpt

