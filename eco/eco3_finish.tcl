set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The layout of 1.2 with the touched nets' wiring spliced in, timed with the
# constraints of 1.3.
source $flow_dir/backend.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/9_eco3_spliced.def
set ::clock_tree_built 1
read_flow_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# BASE LAYERS
# Every cell of 1.2, fill and taps included, with its master, place and
# orientation, and no other cell: the routing session may not add antenna
# diodes in a metal-only change.
proc def_cells {path} {
  set cells [dict create]
  set listing [open $path]
  set inside 0
  while {[gets $listing line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
      dict set cells $name [list $master $x $y $orient]
    }
  }
  close $listing
  return $cells
}

set base [def_cells $out/eco2.def]
set now [def_cells $out/9_eco3_spliced.def]
set differ 0
dict for {name state} $now {
  if {![dict exists $base $name] || [dict get $base $name] ne $state} {
    incr differ
  }
}
if {$differ || [dict size $base] != [dict size $now]} {
  error "eco3 finish: $differ cells differ from 1.2, [dict size $now] against [dict size $base]"
}
puts "eco3 finish: [dict size $now] cells, all as in 1.2"

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set loose [unbuffered_ports]
if {[llength $loose]} {
  error "eco3: [llength $loose] ports have no buffer, such as [[lindex $loose 0] getName]"
}
set antennas [check_antennas -report_file $out/9_eco3_antenna.rpt]

# OUTPUT
write_db $out/eco3.odb
write_def $out/eco3.def
write_verilog $out/eco3.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco3.spef
read_spef $out/eco3.spef
write_stage_report $out/9_eco3.txt
set report [open $out/9_eco3.txt a]
puts $report "antenna_violations $antennas"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out/9_eco3_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/9_eco3_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $out/9_eco3_paths.txt
report_clock_skew > $out/9_eco3_skew.txt
