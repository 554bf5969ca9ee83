lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out_dir

# LIBRARIES
# tools.mk lists the SS Liberty files, RVT first. The first file sets the units
# (ps, fF), so the macros' Liberty, which is in ns and pF, comes last.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# CELLS
# Flops stay RVT and must have a scan twin for the swap after floorplan
# (DFFHQN to SDFH, DFFLQN to SDFL). DFFASRHQNx1 has none, but the TAP and the
# reset synchronizers need its asynchronous clear, and neither is scanned.
# Latches, scan flops and clock gates come only from the RTL or the flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Sign-off pairs every RTL register with a flop of the netlist, so none may be
# merged, dropped as constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# DESIGN
read_rtl -top expander {*}$rtl_files
set_thread_count $threads
link_design expander

# Clock gates are kept as instantiated, the always-enabled ones too.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, while synthesis
# would otherwise let a port path gain the depth of its estimated clock tree.
# A zero latency puts registers and port delays on the same edge, as sign-off
# times them.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/expander.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5000 -format end -digits 1 > $out_dir/endpoints.txt
report_check_types -violators > $out_dir/design_rules.txt

# CRITICAL PATHS
# The worst endpoint of each register pair, with bit indices and cell tags
# stripped, so that one wide bus does not fill the list.
set worst {}
set endpoints [open $out_dir/endpoints.txt r]
foreach line [split [read $endpoints] \n] {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} {
    continue
  }
  set key [regsub -all {\[\d+\]|\$\w+|/\w+$} "$start $end" {}]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack $start $end]
  }
}
close $endpoints

file delete $out_dir/paths.txt
set critical [open $out_dir/critical.txt w]
foreach path [lrange [dict values $worst] 0 9] {
  lassign $path slack start end
  puts $critical [format "%8s  %s -> %s" $slack $start $end]
  report_checks -from $start -to $end -digits 1 >> $out_dir/paths.txt
}
close $critical

# CELL COUNTS
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 latches 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts cells
  if {[get_property $cell is_macro] || [string match fake* $master]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L  { dict incr counts lvt }
    *_ASAP7_75t_R  { dict incr counts rvt }
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  switch -glob -- $master {
    DFF* - SDF* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    ICG*        { dict incr counts clock_gates }
  }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set slvt_pct [expr {$standard ? 100.0 * [dict get $counts slvt] / $standard : 0.0}]
set summary [open $out_dir/cells.txt w]
foreach key [dict keys $counts] {
  puts $summary [format "%-12s %8d" $key [dict get $counts $key]]
}
puts $summary [format "%-12s %8.1f" area_um2 $area]
puts $summary [format "%-12s %8.1f" macro_um2 $macro_area]
puts $summary [format "%-12s %8.1f" slvt_pct $slvt_pct]
puts $summary [format "%-12s %8.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-12s %8.1f" tns_ps [total_negative_slack -max]]
close $summary

foreach report {cells.txt critical.txt} {
  set summary [open $out_dir/$report r]
  puts [read $summary]
  close $summary
}
