source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED CELLS
# Highlighted, and the image is cut to their bounding box with a margin.
set source [open $::env(CELLS)]
set names [split [string trim [read $source]] \n]
close $source
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_image: no instance $name"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
# CHANGED NETS
# Highlighted in a second colour, their wires included in the cut.
set net_names {}
if {[info exists ::env(NETS)]} {
  set source [open $::env(NETS)]
  set net_names [split [string trim [read $source]] \n]
  close $source
}
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_image: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  select -type Net -name $name -highlight 1
}
set margin [expr {5.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "eco_image: [llength $names] cells and [llength $net_names] nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# VIEW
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
lappend options -display_option [list Nets/Signal false]
save_image {*}$options -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
