source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

# DESIGN
# Only the test modes, which run clk and apb_clk from the tester clock.
source flow/backend.tcl
set flow_modes {shift capture extest}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_flow_modes
read_spef $::env(LAYOUT_SPEF)

# CROSSINGS
# Worst path launched by one clock and captured by the other, in one scene:
# through the lockup latches, from the flops, or from the input ports that are
# timed against the launching clock. The timer lists port paths of both clocks
# together, so they are searched until one of the launching clock turns up.
proc worst_crossing {scene from to delay kind} {
  set options [list -to [get_clocks $to] -path_delay $delay -scenes $scene -sort_by_slack]
  switch $kind {
    lockup {
      lappend options -from [get_clocks $from] -through [get_pins scan_lockup_*/Q] -group_path_count 1
    }
    flops {
      lappend options -from [all_registers -clock [get_clocks $from] -clock_pins -edge_triggered] \
        -group_path_count 1
    }
    ports {
      lappend options -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1
    }
  }
  if {[catch {find_timing_paths {*}$options} ends]} {
    return {}
  }
  foreach end $ends {
    if {$kind eq "ports" && [get_name [get_property $end startpoint_clock]] ne $from} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    return [list [expr {[$end slack] * 1e12}] $start $stop]
  }
  return {}
}

set pairs {{apb_clk core_clk} {core_clk apb_clk}}
set kinds {lockup flops ports}

proc crossings {} {
  set rows {}
  foreach mode $::flow_modes {
    set_mode $mode
    foreach corner $::flow_corners {
      foreach pair $::pairs {
        lassign $pair from to
        foreach kind $::kinds {
          foreach delay {max min} {
            set found [worst_crossing ${mode}_$corner $from $to $delay $kind]
            lappend rows [list $mode $corner $from $to $kind $delay {*}$found]
          }
        }
      }
    }
  }
  return $rows
}

set rows [crossings]

# SKEW WINDOW
# A source latency d on apb_clk makes it late by d against clk. The paths
# from apb_clk lose d of setup slack and gain d of hold slack, the paths into
# apb_clk the reverse, so the worst slacks at zero skew bound d.
proc window {rows kinds} {
  set late 1e9
  set early 1e9
  foreach row $rows {
    lassign $row mode corner from to kind delay slack
    if {$slack eq "" || $kind ni $kinds} {
      continue
    }
    set apb_launches [expr {$from eq "apb_clk"}]
    if {($delay eq "max") == $apb_launches} {
      set late [expr {min($late, $slack)}]
    } else {
      set early [expr {min($early, $slack)}]
    }
  }
  return [list $early $late]
}

lassign [window $rows {lockup flops}] early late
if {$early >= 1e9 || $late >= 1e9} {
  error "clock skew: no crossing between apb_clk and core_clk was timed"
}
lassign [window $rows {lockup flops ports}] early_ports late_ports
lassign [window $rows lockup] early_lockup late_lockup

# SWEEP
# The latency is applied at the window's edges and at fixed steps, and the
# crossings are timed again.
proc set_apb_latency {latency} {
  foreach mode $::flow_modes {
    set_mode $mode
    set_clock_latency -source [expr {$latency * 1.0}] [get_clocks apb_clk]
  }
}

set steps [lsort -real -unique [concat $::env(SKEW_STEPS_PS) \
  [expr {-floor($early * 10) / 10}] [expr {floor($late * 10) / 10}]]]
set sweep {}
foreach step $steps {
  set_apb_latency $step
  foreach row [crossings] {
    lassign $row mode corner from to kind delay slack
    if {$kind ne "ports" && $slack ne ""} {
      lappend sweep [list $step $mode $corner $from $to $kind $delay $slack]
    }
  }
}
set_apb_latency 0

# REPORT
set report [open $::env(OUTPUT) w]
puts $report "# make test-handoff"
puts $report [format "skew_window_ps,%.1f,%.1f" [expr {-$early}] $late]
puts $report [format "skew_window_with_ports_ps,%.1f,%.1f" [expr {-$early_ports}] $late_ports]
puts $report [format "skew_window_lockup_ps,%.1f,%.1f" [expr {-$early_lockup}] $late_lockup]
puts $report "lockup_latches,[llength [get_cells -quiet scan_lockup_*]]"
puts $report ""
puts $report "mode,corner,launch,capture,paths,check,slack_ps,startpoint,endpoint"
foreach row $rows {
  lassign $row mode corner from to kind delay slack start end
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$slack eq ""} {
    puts $report "$mode,$corner,$from,$to,$kind,$check,none,,"
  } else {
    puts $report [format "%s,%s,%s,%s,%s,%s,%.1f,%s,%s" $mode $corner $from $to $kind $check $slack $start $end]
  }
}

# Worst slack of each step over the modes, corners and paths of one
# direction and check.
puts $report ""
puts $report "apb_clk_latency_ps,launch,capture,check,worst_slack_ps"
foreach step $steps {
  foreach pair $pairs {
    lassign $pair from to
    foreach delay {max min} {
      set worst 1e9
      foreach row $sweep {
        lassign $row at mode corner launch capture kind check slack
        if {$at == $step && $launch eq $from && $check eq $delay} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      puts $report [format "%.1f,%s,%s,%s,%.1f" $step $from $to \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
  }
}
close $report
