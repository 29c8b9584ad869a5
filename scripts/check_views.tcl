source flow/lib/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set top $block(top)
set ::clock_tree_built 1

read_views $corner
read_db $::env(DATABASE)/final.odb
read_spef $build/${top}_$corner.spef

# The constraints as handed off must stand alone and leave no gap, so no variable is set for them.
if {[info exists ::env(CONSTRAINTS)]} {
  read_sdc_strict $::env(CONSTRAINTS)
  set_propagated_clock [all_clocks]
  # the timer's notes are no gaps
  set report $build/check/constraints_$mode.check_setup.rpt
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
  set stream [open $report]
  set gaps [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {^(\[INFO |$)}]
  close $stream
  if {[llength $gaps]} {
    puts [join $gaps \n]
    error "the constraints leave gaps, see $report"
  }
  puts [format "Constraints %s %s: wns %.1f hold %.1f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
}

# the level's core clock period, which the model's copy of the constraints reads
if {[info exists block(core_clk_period_ps)]} {
  set ::core_clk_period_ps $block(core_clk_period_ps)
}
read_sdc_strict $build/model/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# Each port is timed against the clock edge at the clock pin, with no port delay and no uncertainty, which is
# how the model's arcs are stated: the top adds its own port delays and uncertainty.
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set path [find_timing_paths -[expr {$input ? "from" : "to"}] $port -path_delay max]
  if {![llength $path]} {
    lappend ports $name none
    continue
  }
  set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
  lappend ports $name [get_name $clock]
}

# each clock's insertion delay to the earliest and latest register or macro
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set pins [all_registers -clock_pins -rise_clock $name]
  set rows {}
  foreach {edge property shift} [list rise arrival_%s_rise 0 fall arrival_%s_fall $fall] {
    set late [lmap pin $pins {get_property $pin [format $property max]}]
    set early [lmap pin $pins {get_property $pin [format $property min]}]
    lappend rows [format "tree_late,%s,%.3f" $edge [expr {[tcl::mathfunc::max {*}$late] - $shift}]]
    lappend rows [format "tree_early,%s,%.3f" $edge [expr {[tcl::mathfunc::min {*}$early] - $shift}]]
  }
  dict set clocks $name $rows
}

set_clock_uncertainty 0 [all_clocks]
# The model states every input as a setup to its clock pin with the clock's latency counted, and leaves out the
# exceptions to outputs, so the resets' bounds without latency and the scan outputs' bounds are taken off here.
foreach {name clock} $ports {
  if {$clock eq "none"} {
    continue
  }
  if {[get_property [get_ports $name] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
    unset_path_exceptions -setup -from [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
    unset_path_exceptions -to [get_ports $name]
  }
}

# setup and hold of each input, clock to output of each output, late and early
set table [open $::env(TIMING) w]
puts $table "port,clock,arc,edge,ps"
dict for {name rows} $clocks {
  foreach row $rows {
    puts $table "$name,$name,$row"
  }
}
foreach {name clock} $ports {
  set port [get_ports $name]
  if {$clock eq "none"} {
    puts $table "$name,,none,,"
    continue
  }
  # An input that reaches registers of several clocks (core_rst_n also reaches the register side's reset
  # synchronizer) has arcs to each, so it is timed against each capturing clock in turn.
  if {[get_property $port direction] eq "input"} {
    foreach other [all_clocks] {
      set other_name [get_name $other]
      set_input_delay 0 -clock $other $port
      set period [get_property $other period]
      foreach edge {rise fall} {
        set late [find_timing_paths -${edge}_from $port -to $other -path_delay max]
        set early [find_timing_paths -${edge}_from $port -to $other -path_delay min]
        if {![llength $late]} {
          continue
        }
        set setup [expr {[get_property $late arrival] - [get_property $late required] + $period}]
        puts $table [format "%s,%s,setup,%s,%.3f" $name $other_name $edge $setup]
        if {[llength $early]} {
          puts $table [format "%s,%s,hold,%s,%.3f" $name $other_name $edge [expr {-[get_property $early slack]}]]
        }
      }
    }
    set_input_delay 0 -clock $clock $port
    continue
  }
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_to $port -path_delay max]
    set early [find_timing_paths -${edge}_to $port -path_delay min]
    if {![llength $late] || ![llength $early]} {
      continue
    }
    puts $table [format "%s,%s,late,%s,%.3f" $name $clock $edge [get_property $late arrival]]
    puts $table [format "%s,%s,early,%s,%.3f" $name $clock $edge [get_property $early arrival]]
  }
}
close $table
