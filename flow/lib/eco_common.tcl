# Standard cells by name, each with its master, location and orientation.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc is_banned {master_name} {
  global eco
  foreach pattern $eco(banned) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The allowed cell of the same function and footprint for a banned one: the full-drive inverter of the same
# threshold for a fractional one, and the LVT twin for an SLVT register, latch or clock gate.
proc allowed_twin {master_name} {
  set name [regsub {^INVxp(33|67)_} $master_name {INVx1_}]
  set name [regsub {_SL$} $name {_L}]
  set twin [[ord::get_db] findMaster $name]
  if {$name eq $master_name || [is_banned $name] || $twin eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
    error "no allowed cell of the same function for $master_name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "$name and $master_name differ in footprint"
  }
  return $name
}

# Worst setup and hold slack and failing endpoints at every scene, and the limit violations, as report
# lines; returns the failing endpoints of setup and hold and the limit violations.
proc report_slack {label scenes file} {
  set failing [dict create setup 0 hold 0]
  set stream [open $file a]
  foreach scene $scenes {
    set line "$label $scene:"
    foreach delay {max min} check {setup hold} {
      set slack [sta::worst_slack -$delay -corner $scene]
      set ends 0
      if {$slack < 0} {
        set ends [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0]]
        dict incr failing $check $ends
      }
      append line [format " %s wns %.1f ps, %d endpoints failing;" $check $slack $ends]
    }
    puts [string trimright $line ";"]
    puts $stream [string trimright $line ";"]
  }
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set line [format "%s limits: %d slew, %d capacitance and %d fanout violations" $label {*}$limits]
  puts $line
  puts $stream $line
  close $stream
  dict set failing limits [tcl::mathop::+ {*}$limits]
  return $failing
}

proc extract_revised {spef} {
  global kit
  extract_parasitics -ext_model_file $kit(rc_rules)
  write_spef $spef
  read_spef $spef
}
