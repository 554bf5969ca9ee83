source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The routed database with the parasitics of its own extraction, which the
# kit gives as one set for both corners.
source [file dirname [info script]]/backend.tcl
read_db $out/final.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
read_spef $out/final.spef

set block [ord::get_db_block]
write_stage_report $out/7_eco_before.txt

# SNAPSHOT
# Master and place of every cell, and the pins of every net, before the edits.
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
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# REPAIR
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design_mode_bits_free -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# PLACEMENT
# Cells that kept their master and place are locked, so only new and resized
# cells move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] &&
      [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or whose cells moved, loses its wires and is
# routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: [dict size $moved] cells new or moved, $touched nets to route again"
global_route -end_incremental

# ROUTE
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $out/7_eco_antenna.rpt]

# FILL AND SUPPLY
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set loose [unbuffered_ports]
if {[llength $loose]} {
  error "eco: [llength $loose] ports have no buffer, such as [[lindex $loose 0] getName]"
}

# OUTPUT
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
write_stage_report $out/7_eco.txt
set report [open $out/7_eco.txt a]
puts $report "antenna_violations $antennas"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out/7_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/7_eco_paths.txt
