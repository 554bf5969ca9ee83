source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/2_pdn.odb
read_checked_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_db $out/3_1_global.odb

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl
check_endpoints $out/3_place_untimed.txt
write_db $out/3_2_scan.odb

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
write_db $out/3_3_repair_design.odb

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 macros 0 flops 0 lockups 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {$name eq $tap_cell} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[$master findMTerm SI] ne "NULL"} {
    dict incr counts flops
  }
  if {$name eq $lockup_cell} {
    dict incr counts lockups
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

estimate_parasitics -placement
set report [open $out/3_place.txt w]
puts $report [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -path_group core_clk -group_path_count 10 -format end > $out/3_place_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} >> $out/3_place_paths.txt

# CONGESTION
# A global route of the saved placement, for its overflow only.
global_route -allow_congestion -verbose
