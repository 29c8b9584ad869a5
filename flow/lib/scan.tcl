# scan twin of a flop: DFFHQNxN becomes SDFHxN of the same flavour
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L)$} [$master getName] -> drive flavour]} {
    return NULL
  }
  [ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour
}

proc is_flop {inst} {
  string match {*DFF*} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match {SDFH*} [[$inst getMaster] getName]
}

# Driver of a net as {instance pin} or {port name}.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# single-input cells that pass a signal on, as buffers, inverters and clock gates do
proc pass_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {ICG*} $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The port that clocks a register, through clock gates, buffers and inverters.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    lassign [net_driver $net] driver pin
    if {$driver eq "port"} {
      return $pin
    }
    if {$driver eq ""} {
      return ""
    }
    set input [pass_input $driver]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Flops and ports in the fan-in of a data pin, up to a few levels of logic.
proc data_sources {iterm {depth 4}} {
  set sources {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      lassign [net_driver $net] driver pin
      if {$driver eq "port"} {
        lappend sources port
      } elseif {$driver eq ""} {
        continue
      } elseif {[is_flop $driver]} {
        lappend sources $driver
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $sources
}

# Synchronizer stages: a flop whose fan-in holds only flops of another clock, and the flop fed from it alone.
proc synchronizer_flops {} {
  set first {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [$inst findITerm D] ne "NULL"} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set sources [data_sources [$inst findITerm D]]
    if {![llength $sources] || "port" in $sources} {
      continue
    }
    set clock [clock_source $inst]
    set foreign 1
    foreach source $sources {
      if {[clock_source $source] eq $clock} {
        set foreign 0
      }
    }
    if {$foreign} {
      dict set first [$inst getName] 1
    }
  }
  set stages $first
  foreach inst $flops {
    set sources [data_sources [$inst findITerm D] 2]
    if {[llength $sources] == 1 && [lindex $sources 0] ne "port" && [dict exists $first [[lindex $sources 0] getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  dict keys $stages
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swaps every flop that has a scan twin, but for synchronizer stages, and ties its scan enable to scan_en.
# The scan input stays open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set keep [synchronizer_flops]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL" || [$inst getName] in $keep} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped, [llength $keep] synchronizer stages kept: [join [lsort $keep] { }]"
}

# Orders flops along a loop that climbs the west half of their area and comes back down the east half, in
# bands of rows, so that a chain starts and ends near the south edge.
proc loop_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst [microns $x] [microns $y]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band 5.4
  set up {}
  set down {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $inst $row $key]
    } else {
      lappend down [list $inst $row [expr {-$key}]]
    }
  }
  set up [lsort -real -index 2 $up]
  set up [lsort -integer -index 1 $up]
  set down [lsort -real -index 2 $down]
  set down [lsort -integer -decreasing -index 1 $down]
  lmap item [concat $up $down] {lindex $item 0}
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Ties scan_out to the chain's last flop, in place of the constant that the netlist drives it with.
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
          break
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitches the chains of each clock by placement: the clock's flops are cut into vertical strips, one a
# chain, taken from west to east in the order of their scan_in pins.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend by_clock [clock_source $inst] $inst
    }
  }
  set index 0
  set report {}
  foreach {clock count} $chains {
    set flops [dict get $by_clock $clock]
    set columns [lsort -real -index 1 [lmap inst $flops {list $inst [microns [lindex [$inst getLocation] 0]]}]]
    set size [expr {int(ceil(double([llength $columns]) / $count))}]
    set pins {}
    for {set chain $index} {$chain < $index + $count} {incr chain} {
      lappend pins [list $chain [microns [lindex [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]]]
    }
    set pins [lsort -real -index 1 $pins]
    for {set part 0} {$part < $count} {incr part} {
      set chain [lindex $pins $part 0]
      set members [lmap item [lrange $columns [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $item 0}]
      set previous [port_net "scan_in\[$chain\]"]
      foreach inst [loop_order $members] {
        [$inst findITerm SI] connect $previous
        set previous [flop_output $inst]
      }
      connect_scan_out "scan_out\[$chain\]" $previous
      lappend report "chain $chain $clock [llength $members]"
    }
    set index [expr {$index + $count}]
    dict unset by_clock $clock
  }
  if {[dict size $by_clock]} {
    error "scan flops on no chain's clock: [dict keys $by_clock]"
  }
  puts "Scan: [join $report {, }]"
}
