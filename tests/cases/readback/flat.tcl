set mode $::env(MODE)
set corner $::env(CORNER)
set here [file dirname [info script]]
set side flat
source $here/../../../flow/settings.tcl
source $here/../../../flow/checks.tcl
source $here/groups.tcl
set_thread_count $::env(THREADS)

# DESIGN
# One corner a session, from the DEF, as sign-off times them. The SRAMs have
# one typical view, which serves every corner.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib [string map [list _SS_ _${kit_corner}_] $slow_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)

# CONSTRAINTS
# The block's own constraints of the mode, with the budgets resolved against
# this tree at this corner.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# RESULTS
set target [open $::env(OUTPUT) w]

# The worst reset path that ends inside the block. Ports are few beside the
# registers that rst_n reaches, so the first thousand ends hold one.
proc worst_inside {check} {
  set ends [find_timing_paths -from [get_ports rst_n] -path_delay $check -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    if {![llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]} {
      return [path_record $end]
    }
  }
  return {}
}

# The worst path to the ports that does not start at rst_n. rst_n reaches
# only the handshake outputs, so many paths to each of those are searched
# for the first that starts elsewhere.
proc worst_clocked {ports check} {
  global reset_outputs
  set names [lmap port [get_ports -quiet $reset_outputs] { get_full_name $port }]
  set others [lmap port $ports { expr {[get_full_name $port] in $names ? [continue] : $port} }]
  set gated [lmap port $ports { expr {[get_full_name $port] in $names ? $port : [continue]} }]
  set best {}
  if {[llength $others]} {
    set best [worst [list -from [all_clocks] -to $others] $check]
  }
  if {[llength $gated]} {
    set ends [find_timing_paths -from [all_clocks] -to $gated -path_delay $check -group_path_count 5000 \
      -endpoint_path_count 500 -sort_by_slack]
    foreach end $ends {
      if {[get_full_name [get_property $end startpoint]] ne "rst_n"} {
        set record [path_record $end]
        if {![llength $best] || [lindex $record 0] < [lindex $best 0]} {
          set best $record
        }
        break
      }
    }
  }
  return $best
}

# GROUPS
# Timed without the block's derates, as the budgets were resolved while the
# SDC was read, and then with them, as sign-off times them. The reference
# registers are found in the first state, so they are those of the SDC.
foreach derates {none sdc} {
  if {$derates eq "none"} {
    unset_timing_derate
  } else {
    source $::env(SDC_DIR)/derates.sdc
  }

  # Late and early arrival at each clock's reference register, from which
  # this corner's budgets count.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![info exists reference($name)]} {
      set reference($name) [lindex [at_mean_arrival $name] 3]
    }
    set pin $reference($name)
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    foreach {check time} [list setup $late hold $early] {
      puts $target [join [list $mode $corner $side $derates reference $check $name [format %.1f $time] [get_full_name $pin] "" ""] ,]
    }
  }

  # Paths from rst_n stand in the reset groups alone.
  foreach {group way names} $port_groups {
    foreach check {max min} {
      set fields [list $group [dict get {max setup min hold} $check] block]
      switch $group {
        "core reset in" {
          set record [worst_inside $check]
        }
        "core reset out" {
          set record [worst [list -from [get_ports rst_n] -to [all_outputs]] $check]
        }
        "apb reset out" {
          set record [worst [list -from [get_ports apb_rst_n] -to [all_outputs]] $check]
        }
        default {
          if {$way eq "to"} {
            set record [worst_clocked [get_ports $names] $check]
          } else {
            set record [worst [list -from [get_ports $names]] $check]
          }
        }
      }
      result_line $target $fields $record
    }
  }
}
close $target
puts "readback: flat $mode $corner written to $::env(OUTPUT)"
