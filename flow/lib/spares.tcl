set block_db [ord::get_db_block]
set first_row [lindex [$block_db getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $block(spare_pitch) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $units)}]
set pitch_y [expr {round($pitch_y * $units)}]
set reach [expr {round($block(spare_reach) * $units)}]

# cluster, in a lower and an upper row of about equal width
set cells {}
set total 0
foreach {role master_name} $block(spare_cells) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the kit"
  }
  lappend cells $role $master
  incr total [$master getWidth]
}
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach {role master} $cells {
  if {$lower_width + [$master getWidth] <= $total / 2 + $site_width} {
    lappend lower $role $master
    incr lower_width [$master getWidth]
  } else {
    lappend upper $role $master
    incr upper_width [$master getWidth]
  }
}
set width [expr {max($lower_width, $upper_width)}]

# row segments and fixed cells, by the height of their row
set segments {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set heights [lsort -integer [dict keys $segments]]
set south [lindex $heights 0]
set taken {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spans_of {height} {
  global segments
  if {![dict exists $segments $height]} {
    return {}
  }
  lmap segment [dict get $segments $height] {lrange $segment 0 1}
}

proc overlaps {low high intervals} {
  foreach interval $intervals {
    lassign $interval start end
    if {$low < $end && $start < $high} {
      return 1
    }
  }
  return 0
}

# grid
# The grid rows stand pitch_y apart from half a pitch above the core's south edge, each on the boundary of two
# cell rows. Along a grid row, each span that both cell rows share and that holds a cluster is cut into the
# fewest equal parts no longer than pitch_x, and a cluster stands in the middle of each part.
set points {}
for {set index 0} {1} {incr index} {
  set y [expr {$south + round(($index + 0.5) * $pitch_y / double($row_height)) * $row_height}]
  if {$y > [lindex $heights end]} {
    break
  }
  set spans {}
  foreach a [spans_of [expr {$y - $row_height}]] {
    foreach b [spans_of $y] {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$end - $start >= $width} {
        lappend spans [list $start $end]
      }
    }
  }
  set column 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    set parts [expr {int(ceil(double($end - $start) / $pitch_x))}]
    for {set part 0} {$part < $parts} {incr part} {
      incr column
      lappend points r[expr {$index + 1}]c$column [expr {$start + round(($part + 0.5) * ($end - $start) / $parts)}] $y
    }
  }
}

# The span that the cell rows below and above the boundary y share around x, or empty.
proc shared_span {y x} {
  global row_height
  foreach a [spans_of [expr {$y - $row_height}]] {
    foreach b [spans_of $y] {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$start <= $x && $x < $end} {
        return [list $start $end]
      }
    }
  }
  return {}
}

# channel ends
# A cluster that block(spare_channel_ends) names moves along its channel, south or north, to the last pair of cell
# rows whose shared span is still the channel's.
foreach {cluster direction} $block(spare_channel_ends) {
  set index [lsearch -exact $points $cluster]
  if {$index < 0} {
    error "spare cluster $cluster is not on the grid"
  }
  lassign [lrange $points $index+1 $index+2] x y
  set span [shared_span $y $x]
  set step [expr {$direction eq "south" ? -$row_height : $row_height}]
  while {[shared_span [expr {$y + $step}] $x] eq $span} {
    incr y $step
  }
  lset points $index+2 $y
}

# The left edge nearest to centring a row of cells on x, on the site grid, inside one segment of the cell row
# at the given height and clear of fixed cells, with that segment's orientation; empty beyond the reach.
proc free_place {x height row_width} {
  global segments taken site_width reach
  set fixed [expr {[dict exists $taken $height] ? [dict get $taken $height] : {}}]
  foreach segment [dict get $segments $height] {
    lassign $segment start end orient
    set left [expr {$start + round(double($x - $row_width / 2 - $start) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach candidate [list [expr {$left + $step * $site_width}] [expr {$left - $step * $site_width}]] {
        set right [expr {$candidate + $row_width}]
        if {$candidate >= $start && $right <= $end && ![overlaps $candidate $right $fixed]} {
          return [list $candidate $orient]
        }
      }
    }
  }
  return {}
}

# register block
# The second flop of each cluster whose grid point lies within half a pitch of the box of the cfg_clk registers
# is clocked from cfg_clk, so that a fix in the register port finds a flop of its own domain close by.
set xs {}
set ys {}
foreach inst [$block_db getInsts] {
  if {([is_flop $inst] || [is_scan_flop $inst]) && [clock_source $inst] eq "cfg_clk"} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  error "no register is clocked from cfg_clk"
}
set register_block [list [expr {[tcl::mathfunc::min {*}$xs] - $pitch_x / 2}] \
  [expr {[tcl::mathfunc::min {*}$ys] - $pitch_y / 2}] [expr {[tcl::mathfunc::max {*}$xs] + $pitch_x / 2}] \
  [expr {[tcl::mathfunc::max {*}$ys] + $pitch_y / 2}]]

proc near_register_block {x y} {
  global register_block
  lassign $register_block west south east north
  expr {$x >= $west && $x <= $east && $y >= $south && $y <= $north}
}

# clusters
# Inputs are tied and outputs left open. The inputs that block(spare_tied_high) names are tied high and all
# others low, so that a fix can take one input of a gate (A1 or B1 of AOI22 and OAI22) and the gate passes it.
# The flops' clock pins join the clock's root net, and the clock tree script moves each onto the nearest leaf of
# its tree, so that a fix needs no new clock wire, which would shift the skew of that leaf's registers.
set core_clock [[$block_db findBTerm core_clk] getNet]
set cfg_clock [[$block_db findBTerm cfg_clk] getNet]
set placed 0
set cfg_flops 0
foreach {cluster x y} $points {
  set low [odb::dbNet_create $block_db spare_${cluster}_tielo]
  set high [odb::dbNet_create $block_db spare_${cluster}_tiehi]
  set counts {}
  foreach {row_cells row_width height} [list $lower $lower_width [expr {$y - $row_height}] $upper $upper_width $y] {
    set place [free_place $x $height $row_width]
    if {![llength $place]} {
      error "spare cluster $cluster: no free place within $block(spare_reach) um of ([microns $x], [microns $y])"
    }
    lassign $place left orient
    foreach {role master} $row_cells {
      set number [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
      dict set counts $role [expr {$number + 1}]
      set inst [odb::dbInst_create $block_db $master spare_${cluster}_${role}_$number]
      $inst setOrient $orient
      $inst setLocation $left $height
      $inst setPlacementStatus FIRM
      set high_pins {}
      if {[dict exists $block(spare_tied_high) $role]} {
        set high_pins [dict get $block(spare_tied_high) $role]
      }
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
          continue
        } elseif {$type eq "CLOCK"} {
          if {$number == 1 && [near_register_block $x $y]} {
            $iterm connect $cfg_clock
            incr cfg_flops
          } else {
            $iterm connect $core_clock
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$role eq "tiehi"} {
            $iterm connect $high
          } elseif {$role eq "tielo"} {
            $iterm connect $low
          }
        } else {
          $iterm connect [expr {[[$iterm getMTerm] getName] in $high_pins ? $high : $low}]
        }
      }
      dict lappend taken $height [list $left [expr {$left + [$master getWidth]}]]
      set left [expr {$left + [$master getWidth]}]
      incr placed
    }
  }
}
global_connect

# kept through repair: no resize, removal or buffering of the spares and their tie nets
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "Placed: [expr {[llength $points] / 3}] spare clusters, $placed spare cells, $cfg_flops spare flops on cfg_clk"
