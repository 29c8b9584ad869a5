source flow/lib/common.tcl
source flow/lib/eco_common.tcl

# The router's Tcl starts with an empty package path, so tcllib is found on the system Tcl's path.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

# Every instance by name, fill, taps and macros included, with its master, location and orientation.
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Each routed net's wire: its length in database units, then every opcode and value of its encoding.
proc wire_contents {} {
  set contents {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set entries [list [$wire getLength]]
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
      }
      dict set contents [$net getName] $entries
    }
  }
  return $contents
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# start database at the revised views
set start_folder $::env(FROZEN)
set ::clock_tree_built 1
read_views $block(repair_corners)
read_db $start_folder/final.odb
read_constraints
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
add_scan_mode $block(repair_corners)
set_propagated_clock [all_clocks]

set db_block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set scenes [concat $block(repair_corners) [lmap corner $block(repair_corners) {string cat scan_ $corner}]]
set summary $build/reports/metal_eco.summary.rpt
file delete $summary
set start [instance_places]
set start_wires [wire_contents]

# the patch
set stream [open $::env(PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
foreach key {cells new_nets moves} {
  if {![dict exists $patch $key]} {
    error "$::env(PATCH): no $key"
  }
}
set new_nets [dict get $patch new_nets]
set cells [dict get $patch cells]
set moves [dict get $patch moves]

# check the patch against the start database
# Every spare input that the patch takes must still be on a tie net and every spare output open, so that a
# patch computed on another database, or a spare used twice, stops here. A pin that is on its net already, such
# as a spare flop's clock pin on the tree, is left as it is.
set faults {}
set taken {}
set drivers {}
set edits {}
foreach name $new_nets {
  if {[$db_block findNet $name] ne "NULL"} {
    lappend faults "new net $name exists already"
  }
}
foreach cell $cells {
  set name [dict get $cell name]
  set inst [$db_block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "no instance $name"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $cell master]} {
    lappend faults "$name is a $master, not a [dict get $cell master]"
  }
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend faults "no pin $name/$pin"
      continue
    }
    if {[dict exists $taken $name/$pin]} {
      lappend faults "$name/$pin is taken twice"
    }
    dict set taken $name/$pin 1
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {$net_name ni $new_nets} {
        lappend faults "$name/$pin would drive $net_name, which is not a new net"
      }
      dict lappend drivers $net_name $name/$pin
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/$pin drives [$net getName] already"
      }
      lappend edits [list $name $pin $net_name]
      continue
    }
    if {$net ne "NULL" && [$net getName] eq $net_name} {
      continue
    }
    if {$net_name ni $new_nets && [$db_block findNet $net_name] eq "NULL"} {
      lappend faults "no net $net_name for $name/$pin"
    }
    lappend edits [list $name $pin $net_name]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}
            && [[$other getMTerm] getIoType] eq "OUTPUT"} {
          set tied 1
        }
      }
    }
    if {$tied} {
      continue
    }
    if {$net ne "NULL" && [$iterm getSigType] eq "CLOCK"} {
      lappend faults "$name/$pin is on the clock net [$net getName], which the patch must keep"
    } else {
      lappend faults "$name/$pin is not on a tie net but on [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    }
  }
}
foreach name $new_nets {
  if {![dict exists $drivers $name] || [llength [dict get $drivers $name]] != 1} {
    set count [expr {[dict exists $drivers $name] ? [llength [dict get $drivers $name]] : 0}]
    lappend faults "new net $name has $count drivers in the patch"
  }
}
foreach move $moves {
  set name [dict get $move inst]
  set pin [dict get $move pin]
  set inst [$db_block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "no instance $name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend faults "no pin $name/$pin"
    continue
  }
  if {[dict exists $taken $name/$pin]} {
    lappend faults "$name/$pin is taken twice"
  }
  dict set taken $name/$pin 1
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [dict get $move from]} {
    lappend faults "$name/$pin is not on [dict get $move from]"
  }
  if {[dict get $move to] ni $new_nets && [$db_block findNet [dict get $move to]] eq "NULL"} {
    lappend faults "no net [dict get $move to] for $name/$pin"
  }
  lappend edits [list $name $pin [dict get $move to]]
}
if {[llength $faults]} {
  error "metal eco: the patch does not fit the start database: [join $faults {; }]"
}
puts "Metal eco: [llength $cells] spare cells, [llength $new_nets] new nets, [llength $moves] moved pins and\
  [llength $edits] connections"

# timing before, on the start database's own parasitics
read_spef $start_folder/final.spef
report_slack Before $scenes $summary

# connections
# Spares and their tie nets are dont_touch, which bars every connection to them, so each touched instance and
# net is freed for the edit and marked again once it is routed.
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $db_block $name
}
set touched {}
set held {}
foreach edit $edits {
  lassign $edit name pin net_name
  set inst [$db_block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [$db_block findNet $net_name]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}
destroy_wires [dict values $touched]
puts "Metal eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

# incremental route
# ROUTE_OPTIONS holds the router's own options that keep its antenna cure to metal, since a diode or a repeater
# would be a new cell.
set route_options [list -bottom_routing_layer $block(bottom_layer) -top_routing_layer $block(top_layer) \
  -output_drc $build/reports/metal_eco.drc.rpt -verbose 1 {*}$::env(ROUTE_OPTIONS)]
set began [clock milliseconds]
global_route -end_incremental -congestion_report_file $build/reports/metal_eco.congestion.rpt
if {[catch {detailed_route {*}$route_options} message]} {
  # A routed block can lose the access to a pin of a net that the patch did not touch (DRT-1231). The wires of
  # the nets at the pins named in the message are destroyed as well, and the route runs once more.
  set blocked {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trimright [string trim $word {'",;:()}] .]
    set net [$db_block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
      set inst [$db_block findInst $name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set blocked [$net getName] $net
    }
  }
  if {![dict size $blocked]} {
    error $message
  }
  puts "Metal eco: nets routed again after the route stopped: [dict keys $blocked]"
  global_route -start_incremental
  destroy_wires [dict values $blocked]
  global_route -end_incremental -congestion_report_file $build/reports/metal_eco.congestion.rpt
  detailed_route {*}$route_options
  set touched [dict merge $touched $blocked]
}
puts [format "Metal eco: route took %.1f s" [expr {([clock milliseconds] - $began) / 1000.0}]]
foreach object $held {
  $object setDoNotTouch 1
}
if {[file size $build/reports/metal_eco.drc.rpt]} {
  error "metal eco: the router left violations, see $build/reports/metal_eco.drc.rpt"
}
check_macros metal_eco
check_supplies metal_eco

# no instance added, removed, resized or moved
set final [instance_places]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name place} $final {
  if {![dict exists $start $name]} {
    dict lappend changes added $name
  }
}
dict for {name place} $start {
  if {![dict exists $final $name]} {
    dict lappend changes removed $name
    continue
  }
  set now [dict get $final $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    dict lappend changes resized $name
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    dict lappend changes moved $name
  }
}
set line [format "Metal eco: %d added, %d removed, %d resized, %d moved, of %d instances with fill" \
  {*}[lmap kind {added removed resized moved} {llength [dict get $changes $kind]}] [dict size $start]]
puts $line
set stream [open $summary a]
puts $stream $line
close $stream
dict for {kind names} $changes {
  if {[llength $names]} {
    error "metal eco: [llength $names] instances $kind against the start database, such as [lrange $names 0 4]"
  }
}

# wires of the touched nets, and the other nets whose wires the router moved
set final_wires [wire_contents]
set stream [open $summary a]
foreach name [lsort [dict keys $touched]] {
  set lengths {}
  foreach wires [list $start_wires $final_wires] {
    if {[dict exists $wires $name]} {
      lappend lengths [format "%.1f um" [expr {[lindex [dict get $wires $name] 0] / double($units)}]]
    } else {
      lappend lengths none
    }
  }
  set line "Metal eco: net $name wire [lindex $lengths 0] before, [lindex $lengths 1] after"
  puts $line
  puts $stream $line
}
set others {}
dict for {name wire} $start_wires {
  if {![dict exists $touched $name] && (![dict exists $final_wires $name] || [dict get $final_wires $name] ne $wire)} {
    lappend others $name
  }
}
set line "Metal eco: [llength $others] other nets rerouted by the router"
puts [expr {[llength $others] ? "$line, such as [lrange $others 0 9]" : $line}]
puts $stream [expr {[llength $others] ? "$line: $others" : $line}]
close $stream

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
save_stage final

# timing after, at the revised capacitance
extract_revised $build/final.spef
check_constraints metal_eco
set failing [report_slack After $scenes $summary]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/reports/metal_eco.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/metal_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/metal_eco.limits.rpt
report_worst_paths $build/reports/metal_eco.paths.rpt

# paths through each pin that the patch connected
set patch_report $build/reports/metal_eco.patch.rpt
file delete $patch_report
foreach edit $edits {
  lassign $edit name pin
  set line "Metal eco: $name/$pin"
  foreach scene $scenes {
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay -scenes $scene -group_path_count 1]
      if {[llength $paths]} {
        append line [format " %s %s %.1f ps" $scene $check [get_property [lindex $paths 0] slack]]
      } else {
        append line " $scene $check unconstrained"
      }
    }
    report_checks -through [get_pins $name/$pin] -path_delay min_max -scenes $scene -digits 1 >> $patch_report
  }
  puts $line
}
if {[tcl::mathop::+ {*}[dict values $failing]]} {
  error "metal eco: failing checks remain, see $summary"
}
