source $::env(KIT_TCL)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lef) $kit(macro_lef)] {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  foreach layer $::env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] {*}$options $::env(IMAGE)
