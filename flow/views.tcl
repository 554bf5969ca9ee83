source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT)

# NETLIST
# Taps and fillers have no function and are left out.
set physical {}
foreach vt {R L SL} {
  lappend physical TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $view_dir/expander.v

# ABSTRACT
# The pins are taken as written. The obstructions are redrawn so that every
# routing layer is blocked over the whole die, except for a gap of one track
# pitch around each signal pin, where the top level reaches it from outside.
write_abstract_lef -bloat_occupied_layers $work_dir/expander_abstract.lef
set source [open $work_dir/expander_abstract.lef]
set abstract [read $source]
close $source
set pins_start [expr {[string first \n $abstract] + 1}]
set pins_end [expr {[string first "  OBS\n" $abstract] - 1}]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set tech [ord::get_db_tech]

set gaps [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set margin [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 == 0} {
        dict lappend gaps $layer [list left [expr {$x1 + $margin}] [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
      } elseif {$x1 == $die_width} {
        dict lappend gaps $layer [list right [expr {$die_width - $x0 + $margin}] [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
      } elseif {$y0 == 0} {
        dict lappend gaps $layer [list bottom [expr {$y1 + $margin}] [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      } elseif {$y1 == $die_height} {
        dict lappend gaps $layer [list top [expr {$die_height - $y0 + $margin}] [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      } else {
        error "pin [$term getName] on $layer lies inside the die"
      }
    }
  }
}

# Rectangles along one edge, of the given depth, between the gaps.
proc edge_strip {edge depth low high spans} {
  global die_width die_height
  set rects {}
  set from $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start > $from} {
      lappend rects [list $from $start]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend rects [list $from $high]
  }
  return [lmap range $rects {
    lassign $range start end
    switch $edge {
      left { list 0 $start $depth $end }
      right { list [expr {$die_width - $depth}] $start $die_width $end }
      bottom { list $start 0 $end $depth }
      top { list $start [expr {$die_height - $depth}] $end $die_height }
    }
  }]
}

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  append obstructions "    LAYER $layer ;\n"
  set depth [dict create left 0 right 0 bottom 0 top 0]
  set spans [dict create left {} right {} bottom {} top {}]
  if {[dict exists $gaps $layer]} {
    foreach gap [dict get $gaps $layer] {
      lassign $gap edge reach start end
      dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
      dict lappend spans $edge [list $start $end]
    }
  }
  set left [dict get $depth left]
  set right [expr {$die_width - [dict get $depth right]}]
  set bottom [dict get $depth bottom]
  set top [expr {$die_height - [dict get $depth top]}]
  set rects [list [list $left $bottom $right $top]]
  foreach {edge low high} [list left $bottom $top right $bottom $top bottom 0 $die_width top 0 $die_width] {
    if {[dict get $depth $edge] > 0} {
      lappend rects {*}[edge_strip $edge [dict get $depth $edge] $low $high [dict get $spans $edge]]
    }
  }
  foreach rect $rects {
    append obstructions "      RECT [join [lmap value $rect { format %.3f $value }]] ;\n"
  }
}
append obstructions "  END\nEND expander\n\nEND LIBRARY\n"

set target [open $view_dir/expander.lef w]
puts -nonewline $target "# Written by make views; make handoff-views copies it to handoff/views.\n"
puts -nonewline $target [string range $abstract $pins_start $pins_end]
puts -nonewline $target $obstructions
close $target

