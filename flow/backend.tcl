# CORNERS
# Setup is repaired at SS and hold at both corners. The SRAMs have a typical
# view only, so both corners read the same macro Liberty, and the derates of
# the constraints widen it.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# STAGE REPORT
# Slack at each corner and the cell count, one key and value a line, in the
# form of the placement report.
proc write_stage_report {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    puts $report [format "tns_ps_%s %.1f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    puts $report [format "hold_wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  set loose [lmap bterm [unbuffered_ports] {$bterm getName}]
  puts $report "unbuffered_ports [llength $loose] [lrange $loose 0 9]"
  close $report
}

# PORT BUFFERS
# Ports whose net does not run straight to or from exactly one buffer.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1}]
    if {$buffered} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      set buffered [expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}]
    }
    if {!$buffered} {
      lappend found $bterm
    }
  }
  return $found
}
