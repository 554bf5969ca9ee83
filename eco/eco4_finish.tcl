set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The patched layout of 1.3 with the touched nets' wiring spliced in, timed
# with the constraints of 1.4.
source $flow_dir/backend.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/10_eco4_spliced.def
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# LAST SETUP MISSES
# The patch's paths are timed on extracted wires and repaired where they
# miss, by sizing and buffering the patch's cells alone: every cell of 1.3 is
# locked and kept as it is. The repair routes its changes, and the router may
# move neighbouring wires to make way.
set old_cells [dict create]
set listing [open $out/eco3.def]
set inside 0
while {[gets $listing line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set old_cells $name 1
  }
}
close $listing
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr locked
  }
}
puts "eco4 finish: [dict size $old_cells] cells of 1.3, $locked of them here locked"
lassign $signal_layers bottom_layer top_layer
source $::env(ROUTED_REPAIR)
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# FILL AND SUPPLY
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set loose [unbuffered_ports]
if {[llength $loose]} {
  error "eco4: [llength $loose] ports have no buffer, such as [[lindex $loose 0] getName]"
}
set antennas [check_antennas -report_file $out/10_eco4_antenna.rpt]

# OUTPUT
write_db $out/eco4.odb
write_def $out/eco4.def
write_verilog $out/eco4.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco4.spef
read_spef $out/eco4.spef
write_stage_report $out/10_eco4.txt
set report [open $out/10_eco4.txt a]
puts $report "antenna_violations $antennas"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out/10_eco4_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/10_eco4_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $out/10_eco4_paths.txt
report_clock_skew > $out/10_eco4_skew.txt
