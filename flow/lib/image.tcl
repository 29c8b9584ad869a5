source $::env(KIT_TCL)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lef) $kit(macro_lef)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.1 $::env(IMAGE)
