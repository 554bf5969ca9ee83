# CORNERS AND MODES
# Setup is repaired at SS and hold at both corners. The SRAMs have a typical
# view only, so both corners read the same macro Liberty, and the derates of
# the constraints widen it.
#
# The test modes are timed beside func in every stage, each at both corners,
# so that every repair sees them: in shift, capture and extest clk and
# apb_clk come from one tester clock and are timed together, and the resets
# are driven from the ports with the synchronizers bypassed. mbist has the
# case analysis and clocks of func, so func stands for it.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
set flow_modes {func shift capture extest}
set flow_corners {slow fast}
set constraints_dir [file dirname $::env(SDC)]

# Reads every mode's constraints, and defines a scene for each mode and
# corner the first time. The clocks are propagated once the tree is built.
proc read_flow_modes {} {
  foreach mode $::flow_modes {
    read_checked_sdc $::constraints_dir/$mode.sdc $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set defined [lmap scene [sta::scenes] {$scene name}]
  foreach mode $::flow_modes {
    foreach corner $::flow_corners {
      if {"${mode}_$corner" ni $defined} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
      }
    }
  }
  set_mode func
}

# DESIGN RULES ON MODE BITS
# The TAP's wrapper mode bits are held by case analysis in every mode, so the
# timer gives their buffer trees no slew and repair_design passes them by.
# Sign-off still holds those nets to the slew limit (an INVx1 on 21 loads read
# 338 ps at SS against 320), so design rules are repaired with the bits free
# and the constraints are read again afterwards.
set mode_bit_pins {u_tap.wrapper_intest*/QN u_tap.wrapper_extest*/QN}

proc repair_design_mode_bits_free {args} {
  foreach mode $::flow_modes {
    set_mode $mode
    unset_case_analysis [get_pins $::mode_bit_pins]
  }
  set_mode func
  repair_design {*}$args
  read_flow_modes
}

# STAGE REPORT
# Slack in each scene (mode and corner) and the cell count, one key and value
# a line, in the form of the placement report.
proc write_stage_report {file} {
  set report [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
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
