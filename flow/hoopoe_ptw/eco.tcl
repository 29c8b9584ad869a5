source flow/lib/common.tcl
source flow/lib/eco_common.tcl

# frozen routed database at the revised views
set frozen $::env(FROZEN)
set ::clock_tree_built 1
read_views $block(repair_corners)
read_db $frozen/final.odb
read_constraints
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
add_scan_mode $block(repair_corners)
set_propagated_clock [all_clocks]

set scenes [concat $block(repair_corners) [lmap corner $block(repair_corners) {string cat scan_ $corner}]]
set summary $build/reports/eco.summary.rpt
file delete $summary
set start [cell_places]
set cells [dict size $start]

remove_fillers
global_route -start_incremental

# banned cells
set banned [banned_instances]
set swapped 0
foreach inst $banned {
  set master [[$inst getMaster] getName]
  if {![replace_cell [$inst getName] [lindex [get_lib_cells */[allowed_twin $master]] 0]]} {
    error "[$inst getName] could not be changed from $master"
  }
  incr swapped
}
set line "Eco: $swapped of [llength $banned] banned instances swapped, of $cells standard cells"
puts $line
set stream [open $summary a]
puts $stream $line
close $stream

# timing at the revised capacitance
extract_revised $build/revised.spef
set failing [report_slack Before $scenes $summary]

# repairs that the revised views ask for
# Each runs only if its check fails, so that the cells that change are those the revision needs. Setup
# repair keeps logic and pins as they are.
if {[dict get $failing limits]} {
  repair_design
}
if {[dict get $failing setup]} {
  repair_timing -setup -skip_pin_swap
}
if {[dict get $failing hold]} {
  repair_timing -hold -hold_margin $block(routed_hold_margin)
}

# only new and resized cells are placed
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net at a changed cell
set changed [cell_places]
set touched {}
dict for {name place} $changed {
  if {[dict exists $start $name] && [dict get $start $name] eq $place} {
    continue
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Eco: [dict size $touched] nets of changed cells to route again"

# incremental route and fill
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
set route_layers [list -bottom_routing_layer $block(bottom_layer) -top_routing_layer $block(top_layer)]
detailed_route -output_drc $build/reports/eco.drc.rpt {*}$route_layers -verbose 1
filler_placement $block(fill_cells)
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco.drc.rpt {*}$route_layers
if {[file size $build/reports/eco.drc.rpt]} {
  error "eco: the router left violations, see $build/reports/eco.drc.rpt"
}
check_macros eco
check_supplies eco

# changes against the frozen database
set final [cell_places]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $start {
  if {![dict exists $final $name]} {
    incr removed
    continue
  }
  set now [dict get $final $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    incr moved
  }
}
foreach name [dict keys $final] {
  if {![dict exists $start $name]} {
    incr added
  }
}
set stream [open $summary a]
foreach line [list \
    [format "Eco: %d added, %d removed, %d resized (%d of them banned), %d moved, of %d standard cells (%.2f%%)" \
      $added $removed $resized $swapped $moved $cells [expr {100.0 * ($added + $removed + $resized + $moved) / $cells}]] \
    "Eco: [llength [banned_instances]] banned instances left"] {
  puts $line
  puts $stream $line
}
close $stream

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
save_stage final

# final timing at the revised capacitance
extract_revised $build/final.spef
check_constraints eco
set failing [report_slack After $scenes $summary]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/reports/eco.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco.limits.rpt
report_design_area >> $summary
report_cell_shares eco
report_worst_paths $build/reports/eco.paths.rpt
if {[llength [banned_instances]] || [tcl::mathop::+ {*}[dict values $failing]]} {
  error "eco: banned cells or failing checks remain, see $summary"
}
