source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set scale [expr {[info exists ::env(CAPACITANCE_SCALE)] ? $::env(CAPACITANCE_SCALE) : $eco(capacitance_scale)}]
set out $build/capacitance
file mkdir $out

# revised extraction rules
# Each pattern line of a wire on a raised layer holds its distance, coupling and fringe capacitance and
# its resistance; the two capacitances are scaled and the rest is kept.
set levels {}
foreach layer $eco(capacitance_layers) {
  lappend levels [string range $layer 1 end]
}
set source [open $kit(rc_rules)]
set target [open $out/rcx_revised.rules w]
set raised 0
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
    set raised [expr {$level in $levels && $kind ne "RESOVER"}]
  } elseif {$raised && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    incr scaled
  }
  puts $target $line
}
close $source
close $target
puts "Capacitance: $scaled pattern lines of [join $eco(capacitance_layers) {, }] scaled by $scale"

set ::clock_tree_built 1
load_stage $stage $block(repair_corners)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $out/rcx_revised.rules -for_timing

proc failing_endpoints {delay corner} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

# timing at the raised capacitance
set report [open $out/summary.rpt w]
set setup_failing 0
set hold_failing 0
foreach corner $block(repair_corners) {
  set setup [failing_endpoints max $corner]
  set hold [failing_endpoints min $corner]
  incr setup_failing $setup
  incr hold_failing $hold
  set line [format "%s: setup wns %.1f ps, %d endpoints failing; hold wns %.1f ps, %d endpoints failing" $corner \
    [sta::worst_slack -max -corner $corner] $setup [sta::worst_slack -min -corner $corner] $hold]
  puts $line
  puts $report $line
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

# cells that the kit revision bans, which the ECO replaces whatever the timing
set before [cell_masters]
set banned 0
dict for {name master} $before {
  foreach pattern $eco(banned) {
    if {[string match $pattern $master]} {
      incr banned
      break
    }
  }
}

# A trial repair of the failing checks counts what the ECO would change, with the fillers out of the rows
# as the ECO takes them. It runs on this session's copy, which is not saved.
remove_fillers
if {$setup_failing} {
  repair_timing -setup -skip_pin_swap
}
if {$hold_failing} {
  repair_timing -hold -hold_margin $block(routed_hold_margin)
}
set after [cell_masters]
set resized 0
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[dict get $after $name] ne $master} {
    incr resized
  }
}
set added 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    incr added
  }
}
set cells [dict size $before]
set changed [expr {$banned + $resized + $added + $removed}]
set share [expr {double($changed) / $cells}]
foreach line [list \
    [format "Repairs: %d cells resized, %d added, %d removed, %d banned to replace, of %d standard cells" \
      $resized $added $removed $banned $cells] \
    [format "Repairs: %.2f%% of the standard cells change, against the ECO's %.0f%%" [expr {100 * $share}] \
      [expr {100 * $eco(change_share)}]]] {
  puts $line
  puts $report $line
}
set missed 0
foreach corner $block(repair_corners) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set line [format "After repair %s: setup wns %.1f ps, hold wns %.1f ps" $corner $setup $hold]
  puts $line
  puts $report $line
  if {$setup < 0 || $hold < 0} {
    incr missed
  }
}
close $report

if {$share > $eco(change_share) || $missed} {
  puts "CAPACITANCE MARGIN FAILED: the repairs exceed the ECO's share of changed cells or leave timing missed"
  exit 1
}
puts "CAPACITANCE MARGIN PASSED"
