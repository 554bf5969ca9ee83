source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The supply straps are left out, since those above M4 would cover the cells.
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/names false
  Misc/Instances/Pins false
  Instances/StdCells/* true
} {
  lappend options -display_option [list $control $visible]
}

# IMAGE
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE)
