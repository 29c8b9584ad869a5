source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $block(corner)}]
set ::clock_tree_built 1
load_stage $stage [list $corner]
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# every cell but taps and fillers timed from a Liberty view of the level's flavours
set faults {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend faults "$name has no Liberty view among $block(flavours)"
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# insertion delay of each clock at its registers and macros, late and early
set report [open $build/reports/clock.$stage.$corner.rpt w]
puts $report [format "%-8s %-9s %6s %7s %7s %7s %7s %7s" clock sinks count min mean max skew early]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock $name] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      lappend faults "$name reaches [get_full_name $pin] without a tree"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell is_memory]} {
      lappend macros $arrival
    } else {
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {![llength $late]} {
    lappend faults "$name clocks no register"
    continue
  }
  lassign [spread $late] least mean most
  puts $report [format "%-8s %-9s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $name registers [llength $late] $least $mean $most \
    [expr {$most - $least}] [tcl::mathfunc::min {*}$early]]
  if {[llength $macros]} {
    lassign [spread $macros] least mean most
    puts $report [format "%-8s %-9s %6d %7.1f %7.1f %7.1f %7.1f" $name macros [llength $macros] $least $mean $most \
      [expr {$most - $least}]]
  }
}
close $report
puts [exec cat $build/reports/clock.$stage.$corner.rpt]

if {[llength $faults]} {
  puts "CLOCK REPORT FAILED: [llength $faults] faults, such as"
  puts [join [lrange $faults 0 9] \n]
  exit 1
}
puts "CLOCK REPORT PASSED ($stage, $corner, [dict size $masters] cell types from $block(flavours))"
