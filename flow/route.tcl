source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
source [file dirname [info script]]/backend.tcl
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# DETAILED ROUTE
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# The kit's LEF carries no antenna rules, so this is expected to find none.
set antennas [check_antennas -report_file $out/5_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $out/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set antennas [check_antennas -report_file $out/5_route_antenna.rpt]
}

# OUTPUT
# The database is written before extraction, which drops the router's patches.
write_db $out/5_route.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
write_stage_report $out/5_route.txt
set report [open $out/5_route.txt a]
puts $report "antenna_violations $antennas"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out/5_route_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/5_route_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $out/5_route_paths.txt
