source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
source [file dirname [info script]]/backend.tcl
read_db $out/5_route.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# FILL CELLS
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $out/6_final_antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set loose [unbuffered_ports]
if {[llength $loose]} {
  error "finish: [llength $loose] ports have no buffer, such as [[lindex $loose 0] getName]"
}

# OUTPUT
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_stage_report $out/final.txt
set report [open $out/final.txt a]
puts $report "antenna_violations $antennas"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/final_paths.txt
report_clock_skew > $out/final_skew.txt
