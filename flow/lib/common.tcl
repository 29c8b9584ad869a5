set block_name $::env(BLOCK)
set build $::env(BUILD)
source $::env(KIT_TCL)
source flow/$block_name/setup.tcl
source flow/$block(top)/revision.tcl
file mkdir $build/reports

# Reads the kit's views at the given corners; with several, each gets its own libraries, the macros'
# typical views included.
proc read_views {{corners {}}} {
  global kit block
  if {![llength $corners]} {
    set corners [list $block(corner)]
  }
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lef) $kit(macro_lef)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach flavour $block(flavours) {
      read_liberty $kit(lib,$corners,$flavour)
    }
    foreach lib $kit(macro_lib) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $block(flavours) {
      read_liberty -corner $corner $kit(lib,$corner,$flavour)
    }
    foreach lib $kit(macro_lib) {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads an SDC with every object query made strict: a pattern that matches nothing stops the flow, where
# the timer would only warn and drop the constraint.
proc read_sdc_strict {file args} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::loose_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args $file} message]
  foreach command $queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc read_constraints {} {
  global kit block
  if {[info exists block(core_clk_period_ps)]} {
    set ::core_clk_period_ps $block(core_clk_period_ps)
  }
  set_mode func
  read_sdc_strict $block(sdc)
  source $kit(set_rc)

  # the kit gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Adds the shift mode, timed at the given corners, so that repairs also see the shift paths from the scan
# inputs, which the functional mode holds still.
proc add_scan_mode {corners} {
  global kit block
  read_sdc_strict $block(scan_sdc) -mode scan
  foreach corner $corners {
    set libraries [lmap flavour $block(flavours) {file rootname [file tail $kit(lib,$corner,$flavour)]}]
    define_scene scan_$corner -mode scan -liberty [concat $libraries $kit(macros)]
  }
  set_mode func
}

proc load_stage {stage {corners {}}} {
  global build block
  read_views $corners
  read_db $build/$stage.odb
  read_constraints
  set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc report_stage {stage} {
  global build
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/$stage.hold.rpt
  report_tns -digits 1 > $build/reports/$stage.summary.rpt
  report_wns -digits 1 >> $build/reports/$stage.summary.rpt
  report_worst_slack -min -digits 1 >> $build/reports/$stage.summary.rpt
  report_design_area >> $build/reports/$stage.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.limits.rpt
  puts "[string totitle $stage]: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]\
    hold [format %.1f [sta::worst_slack -min]]"
  report_cell_shares $stage
}

# Shares of the standard cells that are SLVT and that the kit revision bans.
proc report_cell_shares {stage} {
  global eco
  set cells 0
  set slvt 0
  set banned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    foreach pattern $eco(banned) {
      if {[string match $pattern $name]} {
        incr banned
        break
      }
    }
  }
  puts [format "%s: %d standard cells, SLVT %.2f%%, banned by the kit revision %.2f%%" [string totitle $stage] $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $banned / $cells}]]
}

# Case analysis holds scan_en still in both modes, so the timer gives its buffer tree no slew and
# repair_design passes it over, while sign-off holds those nets to the slew and capacitance limits too. Where
# a level asks for it (block(repair_held_nets)), the tree is repaired with the case analysis lifted.
proc repair_held_nets {} {
  global block
  if {![info exists block(repair_held_nets)] || !$block(repair_held_nets)} {
    return
  }
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and capacitance of the nets that case analysis holds still, with it lifted.
proc report_held_nets {stage} {
  global block build
  if {![info exists block(repair_held_nets)] || !$block(repair_held_nets)} {
    return
  }
  set_mode func
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/$stage.held_limits.rpt
  set_case_analysis 0 [get_ports scan_en]
  set stream [open $build/reports/$stage.held_limits.rpt]
  set violations [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "[string totitle $stage] held nets: $violations slew or capacitance violations with scan_en free"
}

# Fails the stage on any gap in the constraints: unclocked registers, unconstrained endpoints, loops and
# clocks without a master.
proc check_constraints {stage} {
  global build
  set report $build/reports/$stage.check_setup.rpt
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    error "$stage: the constraints leave gaps, see $report"
  }
}

# floorplan queries

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_width {inst} {
  microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  microns [[$inst getMaster] getHeight]
}

# Puts a macro's lower-left corner on the site grid and on a row edge at or below the given point, or just
# inside the core's south edge. The macros' pins lie on M4, whose tracks (0.048 um pitch from the die's
# origin) meet the row edges every 2.16 um, so the corner goes on that grid and every pin falls on a track
# that the router can enter.
proc place_on_grid {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set x [expr {$x0 + floor(($x - $x0) / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  if {$y < [microns [$core yMin]]} {
    set y [expr {ceil([microns [$core yMin]] / 2.16) * 2.16}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The slot of a released floorplan, read from its DEF: the die's bounding box in um, and for each signal pin its
# layer, centre and size in um. Supply pins are left out, since the grid makes them.
proc read_slot {def} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "$def: no UNITS"
  }
  if {![regexp {\nDIEAREA ([^;]*);} $text -> points]} {
    error "$def: no DIEAREA"
  }
  set xs {}
  set ys {}
  foreach {x y} [regsub -all {[()]} $points { }] {
    lappend xs $x
    lappend ys $y
  }
  set die [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]]
  if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> section]} {
    error "$def: no PINS"
  }
  set pins {}
  foreach entry [lrange [split [regsub -all {\n\s*- } $section "\x01"] "\x01"] 1 end] {
    if {[string match "* + USE POWER*" $entry] || [string match "* + USE GROUND*" $entry]} {
      continue
    }
    set pattern {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp $pattern [string trim $entry] -> name layer x0 y0 x1 y1 x y]} {
      error "$def: pin entry not read: [string range [string trim $entry] 0 80]"
    }
    lappend pins [list $name $layer [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}] \
      [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
  }
  list $die $pins
}

# Standard-cell area with every flop that will be swapped counted as its scan twin, and macro area.
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# Worst setup paths as one line each: slack, levels of logic, start and end.
proc report_worst_paths {file {count 40}} {
  set stream [open $file w]
  puts $stream [format "%9s %6s  %s" slack levels "start -> end"]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property [get_property $pin instance] is_buffer]} {
        incr levels
      }
    }
    puts $stream [format "%9.1f %6d  %s -> %s" [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $stream
}

# Every supply pin on its net, every shape of both nets joined to the block's pins.
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins off their net, such as [lrange $open 0 4]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Every macro placed and fixed inside the core, unturned, on the site grid and clear of the others.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site_x [[[lindex $rows 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_x} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "$stage: [join $faults {; }]"
  }
}
