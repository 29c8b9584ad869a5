# clock trees
# The SRAMs' clock pins leave their nets while the trees are built, because the builder would give them a
# tree of their own that arrives well before the registers. Each pin then joins the nearest leaf of its
# clock's register tree, so that the macro and the registers around it are clocked alike.
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells * -filter "is_memory == 1"] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "Clock: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the trees"

# The spare flops leave their clock nets too, and each joins the nearest leaf of its clock's tree once it is
# built. As sinks of the builder they moved the trees' leaves so that no macro buffer came within 9 ps of its
# registers in the speed grade. Their dont_touch bars the move, so it is lifted until each has joined its leaf.
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clocks $iterm [$iterm getNet]
    $inst setDoNotTouch 0
    $iterm disconnect
  }
}
puts "Clock: [expr {[llength $spare_clocks] / 2}] spare flop clock pins taken off the trees"

# Both trees are built of LVT buffers and routed on M5 and above. The kit's clock wire estimate is nearly
# three times M5's resistance, which would size the tree for wires that it will not have.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_size 24 -max_skew 40

# Nets that drive register clock pins, reached from a clock's root through the tree's buffers alone.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
          lappend leaves $net
        }
      }
    }
    set nets [lsort -unique $next]
  }
  lsort -unique $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_leaf {root x y} {
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    lassign [[driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# hang the macros on the register trees
# Each macro clock pin gets a buffer of its own beside it, fed from the input of the nearest leaf buffer of
# its clock, so that no leaf takes the extra load. A macro clock pin loads as much as fifty register clock
# pins, so the buffer's size is then chosen for the macro to arrive with that leaf's registers.
set block_db [ord::get_db_block]
set index 0
set hung {}
foreach {iterm root} $macro_clocks {
  lassign [centre [$iterm getBBox]] x y
  set leaf_buffer [driver [nearest_leaf $root $x $y]]
  set buffer [odb::dbInst_create $block_db [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block_db clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend hung $buffer $leaf_buffer $iterm
  incr index
}

# hang the spare flops on the register trees
foreach {iterm root} $spare_clocks {
  lassign [centre [$iterm getBBox]] x y
  $iterm connect [nearest_leaf $root $x $y]
  [$iterm getInst] setDoNotTouch 1
}
global_connect
detailed_placement

proc rising_arrival {iterm} {
  get_property [get_pins [get_full_name [sta::db_to_sta_pin $iterm]]] arrival_max_rise
}
estimate_parasitics -placement
foreach {buffer leaf_buffer iterm} $hung {
  set sinks {}
  foreach sink [[[$leaf_buffer findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks [rising_arrival $sink]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  set best ""
  foreach master [concat $tree_buffers BUFx12_ASAP7_75t_L] {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set gap [expr {abs([rising_arrival $iterm] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "Clock: %s/%s on %s (%s), %.1f ps from the registers of %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] $best $best_gap [$leaf_buffer getName]]
}
detailed_placement
