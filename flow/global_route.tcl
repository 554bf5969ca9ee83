source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
source [file dirname [info script]]/backend.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# LAYERS
# Clocks keep to M4 and up, where the tree was estimated. M8 and M9 carry
# only the supply.
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.10

# GLOBAL ROUTE
# Without -allow_congestion any overflow left after the rounds is an error.
global_route -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report $out/5_1_grt_before.txt

# REPAIR
# The wires of the global route are longer than the placement estimate, so
# the margins of the tree stage are repaired once more. Slew and load keep
# 10 % in hand for the difference between this estimate and extraction.
set setup_margin 10
set hold_margin 10
set design_margin 10
global_route -start_incremental
repair_design_mode_bits_free -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
set antennas [check_antennas -report_file $out/5_1_antenna.rpt]
puts "grt: $antennas antenna violations"

# OUTPUT
check_placement -verbose
write_db $out/5_1_grt.odb
write_stage_report $out/5_1_grt.txt
report_checks -path_delay max -group_path_count 10 -format end > $out/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/5_1_grt_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $out/5_1_grt_paths.txt

# GATE
# Detailed routing takes most of the flow's time, so it starts only from a
# global route that nearly meets timing.
set setup_floor -20
set hold_floor -5
foreach scene [sta::scenes] {
  set corner [$scene name]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "grt: %s setup %.1f ps, hold %.1f ps, short of %d and %d" $corner $setup $hold $setup_floor $hold_floor]
  }
}
