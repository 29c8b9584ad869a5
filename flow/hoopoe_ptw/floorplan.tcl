set site_width 0.054
set row_height 0.27

# outline
# The die is a 1.6:1 rectangle less its north-east corner, which holds the I/O mesh station. Its height is
# found for an L-shaped core, inset by the margin, that holds cells and macros at the target utilization,
# and set in steps of three rows so that the notch ends on a row. The width then grows in steps of four
# sites until the core holds them.
proc core_area {width height margin notch_width notch_height} {
  expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $notch_width * $height * $notch_height}
}
lassign [design_areas] cell_area macro_area
set needed [expr {($cell_area + $macro_area) / $block(utilization)}]
set margin $block(core_margin)
set die_height [expr {sqrt($needed / (1.0 - $block(notch_width) * $block(notch_height)) / $block(aspect))}]
for {set step 0} {$step < 20} {incr step} {
  set area [core_area [expr {$die_height * $block(aspect)}] $die_height $margin $block(notch_width) $block(notch_height)]
  set die_height [expr {$die_height * sqrt($needed / $area)}]
}
set die_height [expr {round($die_height / (3 * $row_height)) * 3 * $row_height}]
set die_width [expr {floor($die_height * $block(aspect) * 0.99 / (4 * $site_width)) * 4 * $site_width}]
while {[core_area $die_width $die_height $margin $block(notch_width) $block(notch_height)] < $needed} {
  set die_width [expr {$die_width + 4 * $site_width}]
}
# A level with a slot (block(slot)) takes the released outline and pins from it, so that it fits the chip;
# the macros then stand where the same steps put them.
if {[info exists block(slot)]} {
  lassign [read_slot $block(slot)] slot_die slot_pins
  lassign $slot_die die_width die_height
}
set core_area [core_area $die_width $die_height $margin $block(notch_width) $block(notch_height)]
set notch_x [expr {$die_width * (1.0 - $block(notch_width))}]
set notch_y [expr {$die_height * (1.0 - $block(notch_height))}]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $margin $margin [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] \
  [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
puts [format "Outline: %.3f x %.3f um, notch %.3f x %.3f um, cells %.1f um2, macros %.1f um2, core %.1f um2" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $cell_area $macro_area $core_area]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $kit(tracks)
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)

set west $margin
set south $margin
set east [expr {$die_width - $margin}]
set north [expr {$die_height - $margin}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set halo $block(macro_halo)

# level-2 cache
# Each way's tag and data macro are mirrored so that their pins face one channel, which holds that way's
# compare. Neighbouring pairs stand back to back, so the north edge west of the notch has no slivers of rows,
# at least three sites apart, which keeps their M4 supply stripes at the spacing of wide metal. The row ends
# short of the notch to leave room for the AXI request pins.
set tags [macros_of fakeram7_256x34]
set datas [macros_of fakeram7_256x32]
set span_start [expr {$west + 8.0}]
set span_end [expr {$inner_x - 12.0}]
set macro_widths 0.0
foreach tag $tags data $datas {
  set macro_widths [expr {$macro_widths + [macro_width $tag] + [macro_width $data]}]
}
set channel [expr {($span_end - $span_start - $macro_widths) / [llength $tags]}]
set x $span_start
foreach tag $tags data $datas {
  set y [expr {$north - [macro_height $tag]}]
  place_on_grid $tag $x $y MY
  set x [expr {[microns [[$tag getBBox] xMax]] + $channel}]
  place_on_grid $data $x $y R0
  set x [expr {[microns [[$data getBBox] xMax]] + 0.216}]
}
set cache_south [expr {$north - [macro_height [lindex $tags 0]] - $halo}]
puts [format "Level-2 channels: %.2f um" $channel]

# level-1 cache
# Stacked on the east edge south of the notch, pins facing west, each way's tag above its data.
set stack {}
foreach tag [macros_of fakeram7_64x21] data [macros_of fakeram7_64x28] {
  lappend stack $tag $data
}
set total 0.0
foreach macro $stack {
  set total [expr {$total + [macro_height $macro]}]
}
set gap [expr {($inner_y - $south - $total) / ([llength $stack] - 1)}]
set y $inner_y
foreach macro $stack {
  set y [expr {$y - [macro_height $macro]}]
  place_on_grid $macro [expr {$east - [macro_width $macro]}] $y R0
  set y [expr {$y - $gap}]
}

# walk table words
# Under the notch at the inside corner, beside the sequencer, pins facing west into the merge logic.
foreach macro [macros_of fakeregfile_64x64] {
  place_on_grid $macro [expr {$inner_x + 4.0}] [expr {$inner_y - [macro_height $macro]}] R0
}

# waiter banks
# On the south edge toward the west pins, mirrored about one channel that holds the drain.
set bank_channel 10.8
lassign [macros_of fakeregfile_128x64] bank0 bank1
set x [expr {$west + ($inner_x - $west) / 6.0}]
place_on_grid $bank0 $x $south MY
place_on_grid $bank1 [expr {[microns [[$bank0 getBBox] xMax]] + $bank_channel}] $south R0

# rows, taps and halos
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $block(tap_distance) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# macro pin edges
# A via from M5 onto a macro pin brings an M4 patch that reaches the macro's supply stripes 0.024 um inside
# its edge, so M5 is kept off each macro's pin edge and the router enters the pins along M4.
set block_db [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend edges [$box xMin] [$box xMax]
    }
  }
  set box [$inst getBBox]
  set keep_out [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  odb::dbObstruction_create $block_db $m5 [expr {[tcl::mathfunc::min {*}$edges] - $keep_out}] [$box yMin] \
    [expr {[tcl::mathfunc::max {*}$edges] + $keep_out}] [$box yMax]
}

# pins
# AXI read data comes in on the notch's south face and requests leave on its west face, where the
# sequencer sits. TLB channels take the west edge, and the register port, clocks, resets and scan the south.
# The router takes the notch for an obstruction, so the pins there stand two tracks back from its edges, each
# on a track of its layer.
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}
if {[info exists block(slot)]} {
  foreach pin $slot_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "Pins: [llength $slot_pins] placed as in $block(slot)"
} else {
  set pitch 0.384
  set read_ports [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
  set x [expr {$notch_x + ($die_width - $notch_x - [llength $read_ports] * $pitch) / 2}]
  foreach port [lsort -dictionary [lmap port $read_ports {get_property $port name}]] {
    place_pin -pin_name $port -layer M5 -location [list [on_track $x] [expr {$notch_y - 0.296}]] -pin_size {0.024 0.4}
    set x [expr {$x + $pitch}]
  }
  set request_ports [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_rready}]
  set y [expr {$notch_y + ($die_height - $notch_y - [llength $request_ports] * $pitch) / 2}]
  foreach port [lsort -dictionary [lmap port $request_ports {get_property $port name}]] {
    place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.296}] [on_track $y]] -pin_size {0.4 0.024}
    set y [expr {$y + $pitch}]
  }
  set_io_pin_constraint -pin_names [get_ports tlb_*] -region left:[format %.3f $south]-[format %.3f $cache_south]
  set_io_pin_constraint -pin_names [get_ports {reg_* scan_* core_clk cfg_clk core_rst_n cfg_rst_n}] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# power grid
# M1 and M2 rails, M5 and M6 straps over the cells, M5 over each macro's M4 supply pins, and M8 and M9
# across the whole L-shape with the block's pins on M9. M8 and M9 carry nothing but supply, so they are
# covered densely with both rails interleaved. M9 straps are 2 um wide, the deck's maximum, at the 1 um
# spacing of wide metal, and their pattern is aligned to the east edge so that one pair of straps lies over
# the level-1 stack there. M6 straps of the two rails stand half a pitch apart, and each has an M8 strap of
# its own rail centred over it, so that every macro of one pitch's height has both rails on M6 and M8 above
# it. M8 straps are 1.7 um wide, under the width at which the kit asks for two cuts in every via from
# below, and fill the half pitch at the spacing of wide metal. They join their M6 strap by via stacks
# through M7, which is left to signals otherwise. The stacks are single cuts on every second M7 track,
# because one array along the strap would draw an M7 bar wider than the kit allows and leave no M7 track
# across it. The other cut pitches keep the grid's via arrays within the kit's via spacing. The macros'
# M5 straps stand at half the cells' pitch, for twice the vias down to their M4 pins and up to M6.
#
# The chip feeds the grid from bumps over the block, on a square array at a 40 um pitch with VDD and VSS
# alternating in a checkerboard. That is the usual pitch of fine-pitch micro bumps, and at the block's power
# density of about 5 W/mm2 it keeps each bump near 25 mA. The sign-off configuration takes the bumps as
# feed points on the M9 straps under each 16 um pad.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m6_pitch 5.4
set m6_offset 0.513
set m8_width 1.7
set m9_width 2.0
set m9_pitch 6.0
set m9_offset [expr {fmod($east - $m9_width / 2 - $west, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -split_cuts {M7 0.128} -ongrid M7 -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $halo -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
