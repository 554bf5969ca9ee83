set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The routed database of 1.3, timed with the constraints of 1.4.
source $flow_dir/backend.tcl
read_db $out/eco3.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# SNAPSHOT
# Master and place of every cell, and the pins of every net, before the edits.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Cells that keep their master and place are locked and left untouched by
# repair, so that only the ECO's cells are placed, sized and buffered.
proc hold_unchanged {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name] && [dict get $::before_cells $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $::before_nets $name] && [dict get $::before_nets $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}

proc release_unchanged {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# TOUCHED NETS
# A net whose pins changed, or whose cells moved, loses its wires before the
# global router routes it again, and a net left without pins is deleted.
proc touched_nets {} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_cells $name] || [dict get $::before_cells $name] ne [cell_state $inst]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

proc clear_touched_wires {} {
  set deleted 0
  foreach net [touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr deleted
    }
  }
  return $deleted
}

# ROUTING LAYERS
# As in the global route of 1.0.
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.10

# GLOBAL ROUTES OF 1.3
# The database of 1.3 was read from a DEF and holds no global routes, and the
# global router passes over nets with detailed wires, so the patch's routes
# would not see the other nets and the repair would time them without wire.
# Every net is therefore routed globally from scratch here, with the signal
# wires taken off in this session. The make rule gives the nets that the ECO
# leaves alone their wires of 1.3 again (scripts/eco_wires.py).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion -congestion_report_file $out/10_eco4_congestion_start.rpt

# FUNCTIONAL PATCH
# The pins that the rewiring moves between existing nets, then the cones of
# the patch. The new cells start at the mean place of the cells that they
# connect to, nearest first from the existing logic, and are then legalized.
global_route -start_incremental
source $::env(ECO_REWIRE)
source $::env(ECO_PATCH)
puts "eco4: [llength $eco_cells] cells from the patch"

# Nets of many pins, such as the roots of buffer trees, say little about where
# a cell belongs and are left out of its centre.
proc neighbour_centre {inst {most_pins 12}} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $most_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} {
    return [expr {$most_pins < 1000000 ? [neighbour_centre $inst 1000000] : {}}]
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc place_at_centres {cells passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set centre [neighbour_centre $inst]
      if {[llength $centre]} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# A new cell that reads a buffered net is moved to the member of the net's
# buffer tree whose driver is nearest, so that the loads spread over the
# tree as its own loads do.
proc nearest_tree_members {trees} {
  set moved 0
  dict for {key members} $trees {
    set slash [string last / $key]
    set inst [$::block findInst [string range $key 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach name $members {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

place_at_centres $eco_cells 3
puts "eco4: [nearest_tree_members $eco_trees] inputs moved to a nearer member of their buffer tree"
place_at_centres $eco_cells 2
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco4: [$inst getName] connects to no placed cell"
  }
}

set held [hold_unchanged]
detailed_placement
puts "eco4: [clear_touched_wires] nets without pins deleted"
global_route -end_incremental -allow_congestion -congestion_report_file $out/10_eco4_congestion.rpt
estimate_parasitics -global_routing
write_stage_report $out/10_eco4_patched.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/10_eco4_patched_paths.txt
write_db $out/10_eco4_patched.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "patched"} {
  exit
}

# REPAIR
# Only the patch's cells and nets are repaired. The touched nets are later
# routed around the fixed wires of all others, which cost ECO 1's paths up to
# 44 ps from these global routes to the extracted wires, so setup is repaired
# with a margin of 60 ps as there.
set setup_margin 60
set hold_margin 10
set design_margin 10
global_route -start_incremental
repair_design_mode_bits_free -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
release_unchanged $held
set held [hold_unchanged]
detailed_placement
release_unchanged $held
check_placement -verbose
puts "eco4: [clear_touched_wires] nets without pins deleted"
global_route -end_incremental -allow_congestion -congestion_report_file $out/10_eco4_congestion.rpt
estimate_parasitics -global_routing
write_stage_report $out/10_eco4_repaired.txt
set rerouted [lmap net [touched_nets] {$net getName}]

# CHANGES
set added 0
set resized 0
set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $before_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr displaced
  }
}
set removed {}
foreach name [dict keys $before_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set changes [open $out/10_eco4_changes.txt w]
puts $changes "cells_added $added"
puts $changes "cells_removed [llength $removed]"
puts $changes "cells_resized $resized"
puts $changes "cells_moved $displaced"
puts $changes "nets_rerouted [llength $rerouted]"
close $changes
set listing [open $out/10_eco4_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing
set listing [open $out/10_eco4_rerouted.txt w]
puts $listing [join [lsort $rerouted] \n]
close $listing
puts "eco4: $added cells added, [llength $removed] removed, $resized resized, $displaced moved,\
  [llength $rerouted] nets to route again"

# HAND-OFF TO ROUTING
# The detailed router also rewires nets near a change, so the touched nets are
# routed in a session of their own (eco_route.tcl), from this layout with the
# wires of 1.3 given back to every other net, in which those wires are fixed
# shapes and the tracks beside the clock trunks are blocked. The global
# routes of every net go with it, since the session may free a net beside a
# shut-in pin.
write_guides $out/10_eco4.guide
write_db $out/10_eco4_unrouted.odb
write_def $out/10_eco4_unwired.def
