source flow/lib/common.tcl

set out $::env(OUT)
set dump $::env(VCD)
set corners {SS TT}

# final database at the slow and typical corners, with its extracted parasitics
set ::clock_tree_built 1
load_stage final $corners
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# The dump's toggle rates are per second, so the workload must have run at the level's own core clock.
set period [get_property [get_clocks core_clk] period]
if {abs($period - 1000.0 * $::env(PERIOD_NS)) > 0.01} {
  error "the workload ran at $::env(PERIOD_NS) ns, but the level's core_clk is $period ps"
}

# every pin's activity from the workload's dump
read_vcd -scope $::env(SCOPE) $dump
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  error "activity annotation not understood: $annotation"
}
if {$unannotated} {
  error "$unannotated pins have no activity from $dump"
}

# length of the dump, from its time unit and its last time stamp
set stream [open $dump]
set head [read $stream 4096]
seek $stream [expr {max(0, [file size $dump] - 1000000)}]
set tail [read $stream]
close $stream
set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $head -> step unit]} {
  error "$dump: no time scale"
}
set stamps [regexp -all -inline -line {^#(\d+)$} $tail]
if {![llength $stamps]} {
  error "$dump: no time stamp near its end"
}
set length_ns [expr {[lindex $stamps end] * $step * [dict get $units $unit]}]

foreach corner $corners {
  report_power -corner $corner -digits 4 > $out/power_$corner.rpt
  report_power -corner $corner -digits 4 -format json > $out/power_$corner.json
}

set stream [open $out/power.json w]
puts $stream "\{"
puts $stream "  \"level\": \"$block_name\","
puts $stream "  \"database\": \"$build/final.odb\","
puts $stream "  \"core_clk_ps\": $period,"
puts $stream "  \"corners\": \{[join [lmap corner $corners {format {"%s": "%s"} $corner $kit(conditions,$corner)}] {, }]\},"
puts $stream "  \"kit\": \"$::env(KIT_TCL)\","
puts $stream "  \"flavours\": \"$block(flavours)\","
puts $stream "  \"workload\": \"$::env(WORKLOAD)\","
puts $stream "  \"dump_ns\": [format %.1f $length_ns],"
puts $stream "  \"annotated_pins\": $annotated"
puts $stream "\}"
close $stream
puts [format "Power: %s at %.2f ps, %d pins from %.1f ns of the workload" $block_name $period $annotated $length_ns]
