source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage floorplan

# first placement, then the chains by location
global_placement -density $block(density) -skip_io
stitch_scan_chains $block(chains)
global_connect

global_placement -timing_driven -density $block(density)
save_stage global_place
report_stage global_place

# a buffer at each port that switches, as sign-off asks
# buffer_ports passes over inputs under case analysis, as the scan inputs are in functional mode, so those
# that still meet a cell other than a buffer get one here.
buffer_ports
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_property $loads instance] is_buffer]} {
    continue
  }
  set index [regsub -all {\D} $name {}]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_buffer_$index \
    -net_name scan_in_buffered_$index
}

# input buffers kept through repair, where a level asks for it
if {[info exists block(kept_input_buffers)] && $block(kept_input_buffers)} {
  set kept 0
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_buffer]} {
        set_dont_touch $inst
        incr kept
      }
    }
  }
  puts "Placed: $kept input buffers kept through repair"
}

estimate_parasitics -placement
repair_design
repair_held_nets
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
save_stage repaired
report_stage repaired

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

