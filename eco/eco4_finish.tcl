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

# NO REPAIR ON THE ROUTED LAYOUT
# The patch was repaired on global routes in eco4.tcl, with a margin, and
# its nets were routed around the fixed wires of every other net. The routed
# repair of ECO 1's finish is left out: every cell of 1.3 is held, so it
# could only buffer nets of 1.3 on paths that the patch does not touch, and
# its router moved wires of other nets beside the clock trunks, which the
# trunk spacing rule forbids (run eco4-layout). Sign-off judges the timing.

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
