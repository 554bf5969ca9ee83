set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The routed database of 1.2, timed with the constraints of 1.3.
source $flow_dir/backend.tcl
read_db $out/eco2.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# SNAPSHOT
# Master, place and orientation of every cell, fill included, and the pins of
# every net, before the edits.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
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

# REWIRING
# The patch moves pins from one existing net to another. The nets whose pins
# changed lose their wires and get new global routes, as do the nets that the
# trunk spacing check lists: signal nets with wire inside a clock trunk's rule
# spacing and clock nets whose rule wires were tapered.
global_route -start_incremental
source $::env(ECO_PATCH)
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before_nets $name]} {
    error "eco3: net $name is new"
  }
  if {[dict get $before_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
set pin_nets [llength $touched]
set listing [open $::env(SPACING_NETS)]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco3: listed net $name is not a signal or clock net of 1.2"
  }
  if {$net ni $touched} {
    lappend touched $net
  }
}
close $listing
puts "eco3: $pin_nets nets with moved pins, [expr {[llength $touched] - $pin_nets}] more for the trunk spacing"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "eco3: net [$net getName] is left with fewer than two pins"
  }
}
global_route -end_incremental -congestion_report_file $out/9_eco3_congestion.rpt

# CHANGES
# A metal-only change: every cell keeps its master, place and orientation.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [cell_state $inst]} {
    incr changes
  }
}
if {$changes || [llength [$block getInsts]] != [dict size $before_cells]} {
  error "eco3: $changes cells changed; the patch must only move pins"
}
set rerouted [lsort [lmap net $touched {$net getName}]]
set listing [open $out/9_eco3_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
set report [open $out/9_eco3_changes.txt w]
foreach figure {cells_added cells_removed cells_resized cells_moved} {
  puts $report "$figure 0"
}
puts $report "nets_rerouted [llength $rerouted]"
close $report
puts "eco3: [llength $rerouted] nets to route again: [join $rerouted {, }]"

# TIMING ON GLOBAL ROUTES
# The touched nets on their global routes, every other net as extracted for 1.2.
estimate_parasitics -global_routing
write_stage_report $out/9_eco3_patched.txt
set paths [open $out/9_eco3_patched_paths.txt w]
close $paths
foreach net $touched {
  report_checks -path_delay max -through $net -fields {fanout cap slew} >> $out/9_eco3_patched_paths.txt
  report_checks -path_delay min -through $net >> $out/9_eco3_patched_paths.txt
}

# HAND-OFF TO ROUTING
# The touched nets are routed in a session of their own (eco_route.tcl), in
# which every other net's wires are fixed shapes and the clock trunks keep
# their rule spacing.
write_guides $out/9_eco3.guide
write_def $out/9_eco3_unrouted.def
