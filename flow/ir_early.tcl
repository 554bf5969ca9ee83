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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL SPREAD
# A quick placement without timing only spreads the cells' current over the
# core; it is not saved.
global_placement -density $place_density -skip_io
detailed_placement

# POWER
# Logic: SS cell power from the Liberty tables at logic_activity on every net
# and ideal clocks. Tie cells would count that toggle rate on their constant
# output, so they get none. Macros: the figures of the limits file.
set macro_power_mw {}
set limit_pct {}
set limits [open $limits_file]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_power_mw $master $value
  }
  regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
}
close $limits
if {[dict size $macro_power_mw] != 2 || $limit_pct eq ""} {
  error "ir: no macro powers or drop limit in $limits_file"
}

set_power_activity -input -activity $logic_activity
set_power_activity -global -activity $logic_activity
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  } elseif {[dict exists $macro_power_mw $master]} {
    set watts [expr {[dict get $macro_power_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}
report_power > $out/ir/power.txt
set logic_total 0.0
set power [open $out/ir/power.txt]
foreach line [split [read $power] \n] {
  if {[lindex $line 0] in {Sequential Combinational Clock}} {
    set logic_total [expr {$logic_total + [lindex $line 4]}]
  }
}
close $power

# BUMPS
# Feed points lie on every M9 strap of the net under the bump's pad, one each
# feed_step along the strap.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources [open $out/ir/power_sources.toml w]
foreach net_name {VDD VSS} origin [list $bump_origin_vdd $bump_origin_vss] volts [list $supply_volts 0.0] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set bumps 0
  lassign $origin x0 y0
  for {set bump_x $x0} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $y0} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      incr bumps
      set pad_x0 [expr {$bump_x - $bump_pad / 2}]
      set pad_x1 [expr {$bump_x + $bump_pad / 2}]
      set pad_y0 [expr {max($bump_y - $bump_pad / 2, 0.0)}]
      set pad_y1 [expr {min($bump_y + $bump_pad / 2, $die_height)}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$centre < $pad_x0 || $centre > $pad_x1} {
          continue
        }
        for {set y [expr {$pad_y0 + $feed_step / 2}]} {$y < $pad_y1} {set y [expr {$y + $feed_step}]} {
          if {$y > $sy0 && $y < $sy1} {
            lappend points [list $centre $y]
          }
        }
      }
    }
  }
  set vsrc [open $out/ir/$net_name.vsrc w]
  set entries {}
  foreach point $points {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y [lindex $m9_strap 0] $volts]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $sources "sources.$net_name = \[[join $entries {, }]\]"
  puts "ir: $net_name fed at [llength $points] points of $bumps bumps"
}
close $sources

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out/ir/ir_early.txt w]
puts $report "supply_v $supply_volts"
puts $report "limit_pct $limit_pct"
puts $report [format "logic_mw %.2f" [expr {$logic_total * 1e3}]]
puts $report [format "macro_mw %.2f" [expr {$macro_total * 1e3}]]
foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
  analyze_power_grid -net $net_name -vsrc $out/ir/$net_name.vsrc -voltage_file $out/ir/$net_name.voltage.csv
  set worst 0.0
  set file [open $out/ir/$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  puts $report [format "%s_drop_mv %.2f" $net_name [expr {$worst * 1e3}]]
  puts $report [format "%s_drop_pct %.2f" $net_name [expr {100.0 * $worst / $supply_volts}]]
}
close $report
