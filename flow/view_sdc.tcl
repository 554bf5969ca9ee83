source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# DESIGN
# Each corner's SDC folds that corner's clock arrival into its budgets, so the
# three corners are loaded.
set corners {slow typical fast}
set kit_corners {slow SS typical TT fast FF}
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ _[dict get $kit_corners $corner]_] $lib]
  }
}
read_def $::env(LAYOUT)
foreach corner $corners {
  read_spef -corner $corner $view_dir/expander.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_checked_sdc [file dirname $::env(SDC)]/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $work_dir/expander_$mode.sdc

# CLOCK ARRIVAL
# The port budgets count from a register near the mean clock arrival, which
# the constraints name as a reference pin. A top that reads the netlist keeps
# that pin. A top that reads the models sees only the block's ports, so each
# corner's SDC folds the arrival at that pin into each budget instead, as
# sign-off's timer takes it: the late arrival for -max and the early one for
# -min, at inputs and outputs alike. At an output, where the reference
# register stands on the capturing side, that timer still counts the setup
# budget from the register's late arrival and the hold budget from its early
# one, with no credit for the clock path that the register shares with the
# launching one (runs views-02-readback and views-03-readback).
proc reference_arrival {pin clock corner side} {
  global arrivals
  if {![info exists arrivals($pin,$corner)]} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no arrival of $clock at $pin: $text"
    }
    set arrivals($pin,$corner) [list $early $late]
  }
  lindex $arrivals($pin,$corner) [expr {$side eq "late"}]
}

# A bound from a reset input with -ignore_clock_latency ends at the clear pins
# of its synchronizer, where the models fold the clock's early arrival into
# their check of the input. Each corner's SDC shortens the bound by that
# arrival, the earliest of the registers that the bound reaches.
proc register_arrival {pins corner} {
  set earliest ""
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {![llength $clock_pin]} {
      error "bound ends at $cell, which has no CLK pin"
    }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set arrival [reference_arrival [get_full_name $clock_pin] $clock $corner early]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# The registers that paths from a port end at, where a bound names no end.
# A path that ends at a gate whose output case analysis holds constant
# reaches no check, and the models have no arc for it.
proc bound_ends {port} {
  set pins {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![$end is_output_delay] && [llength [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no register ends a path from $port"
  }
  return $pins
}

set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    dict set means $name $corner [mean_clock_arrival $name $corner]
  }
}

# PORT NAMES
# A bus is written as name[*] where a constraint holds for all of its bits.
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc port_list {names} {
  global bus_width
  set bits [dict create]
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr bits $bus
    } else {
      lappend words $name
    }
  }
  dict for {bus count} $bits {
    if {$count == [dict get $bus_width $bus]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}[lsearch -all -inline -regexp $names "^[string map {[ \\[ ] \\]} $bus]\\\["]
    }
  }
  return "\[get_ports {[join [lsort -dictionary $words]]}\]"
}

# Lines that differ only in their ports are joined into one, in each file.
proc add_line {file key ports} {
  global order groups
  if {![dict exists $groups $file $key]} {
    dict lappend order $file $key
    dict set groups $file $key {}
  }
  if {[llength $ports]} {
    dict set groups $file $key [concat [dict get $groups $file $key] $ports]
  }
}

# REWRITE
# The netlist SDC keeps every line as the block is timed. The models' SDC of
# each corner names only ports, clocks and the cells of the kit.
set source [open $work_dir/expander_$mode.sdc]
set text [regsub -all { {2,}} [string map {"\\\n" ""} [read $source]] { }]
close $source

set order [dict create]
set groups [dict create]
set references [dict create]
set output_shifts [dict create]
foreach line [split $text \n] {
  if {$line eq "" || [string match #* $line] || $line eq "current_design expander"} continue
  set ports {}
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command value options ports]} {
    regsub { -add_delay} $options {} options
    add_line netlist "$command [format %.1f $value] $options" $ports
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
    set minimum [string match *-min* $options]
    set input [expr {$command eq "set_input_delay"}]
    set side [expr {$minimum ? "early" : "late"}]
    set reference [regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options match pin]
    if {$reference} {
      set options [string map [list $match {}] $options]
      dict set references $clock $pin
    }
    foreach corner $corners {
      set shift [expr {$reference ? [reference_arrival $pin $clock $corner $side] : 0.0}]
      set shifted [expr {$input ? $value + $shift : $value - $shift}]
      if {!$input && !$minimum} {
        foreach port $ports {
          dict set output_shifts $corner $port $shift
        }
      }
      add_line $corner "$command [format %.1f $shifted] $options" $ports
    }
  } elseif {[regexp {^(set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command options ports]} {
    regsub -- {-library \S+ } $options {} options
    foreach file [concat netlist $corners] {
      add_line $file "$command $options" $ports
    }
  } elseif {[regexp {^set_max_delay (.*) -to (\[list .*\]|\[get_ports [^\]]*\]) (\S+)$} $line -> options to value]
            && ![string match *-ignore_clock_latency* $options] && ![regexp {get_(pins|cells|clocks)} $to]} {
    # A bound from an unclocked input to outputs with a reference pin is
    # shortened by the outputs' shift. Sign-off's timer takes the output
    # delay off such a bound without the reference pin's latency, so the
    # shifted output delay would otherwise give the path the whole arrival.
    set ports [lmap {match name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $to] { set name }]
    add_line netlist "set_max_delay [format %.1f $value] $options -to" $ports
    foreach corner $corners {
      set shifts [lsort -unique [lmap port $ports {
        if {![dict exists $output_shifts $corner $port]} {
          error "bound to $port, which has no output delay with a reference pin"
        }
        dict get $output_shifts $corner $port
      }]]
      if {[llength $shifts] != 1} {
        error "bound to ports of different reference pins: $line"
      }
      add_line $corner "set_max_delay [format %.1f [expr {$value - [lindex $shifts 0]}]] $options -to" $ports
    }
  } elseif {[regexp {^set_max_delay -ignore_clock_latency -from (\[list [^-]*\]|\[get_ports \{[^\}]+\}\])(?: -to (\[list .*\]|\[get_pins [^\]]*\]))? (\S+)$} \
               $line -> from to value] && ![regexp {get_(pins|clocks)} $from]} {
    add_line netlist $line {}
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
      if {$to ne ""} {
        set ends [lmap {match name} [regexp -all -inline {\[get_pins \{([^\}]+)\}\]} $to] { get_pins $name }]
      } else {
        set ends [bound_ends $port]
      }
      foreach corner $corners {
        set bound [expr {$value - [register_arrival $ends $corner]}]
        add_line $corner "set_max_delay -ignore_clock_latency -from \[get_ports {$port}\] [format %.1f $bound]" {}
      }
    }
  } elseif {[regexp {^set_false_path -hold -from \[get_ports \{(\w+)\}\] -to (\[list .*\]|\[get_pins [^\]]*\])$} $line -> port]} {
    # The models check the release of the reset against the clock, from the
    # clear pins of its synchronizer, where the block checks no hold. That
    # check alone is taken out.
    add_line netlist $line {}
    foreach corner $corners {
      add_line $corner "set_false_path -hold -rise_to \[get_ports {$port}\]" {}
    }
  } elseif {[regexp {^set_case_analysis \S+ \[get_pins } $line] || [string match {*\[get_lib_cells *} $line]} {
    # The models are written with the wrapper's functional mode bits, and no
    # port arc passes through an SRAM.
    add_line netlist $line {}
  } elseif {[regexp {\[get_(pins|cells|nets) } $line]
            || ([string match *-ignore_clock_latency* $line] && [string match *get_ports* $line])} {
    error "no rule for the models' SDC of this line: $line"
  } else {
    foreach file [concat netlist $corners] {
      add_line $file $line {}
    }
  }
}

foreach file [concat netlist $corners] {
  set target [open $view_dir/expander_${mode}_$file.sdc w]
  puts $target "# Written by make views; make handoff-views copies it to handoff/views."
  if {$file eq "netlist"} {
    puts $target "# For a top that reads expander.v and its parasitics, at every corner."
  } else {
    puts $target "# For a top that reads expander_$file.lib, at that corner alone."
  }
  dict for {name arrivals_by_corner} $means {
    set at [expr {$file eq "netlist" ? "slow" : $file}]
    puts $target [format "# %s reaches its registers %.1f ps after its port at %s, on average." \
      $name [dict get $arrivals_by_corner $at] [dict get $kit_corners $at]]
  }
  puts $target "current_design expander"
  foreach key [dict get $order $file] {
    set ports [dict get $groups $file $key]
    if {[llength $ports]} {
      puts $target "$key [port_list $ports]"
    } else {
      puts $target $key
    }
  }
  close $target
}

# CLOCK TABLE
# The functional mode's arrivals, which the integration notes quote: the
# mean over the registers, and the early and late arrival at the reference
# register that each corner's port delays and bounds fold in.
if {$mode eq "func"} {
  set target [open $view_dir/expander_clocks.csv w]
  puts $target "Clock,Corner,Mean (ps),Early (ps),Late (ps),Reference register"
  dict for {name arrivals_by_corner} $means {
    foreach corner $corners {
      set row [list $name [dict get $kit_corners $corner] [format %.1f [dict get $arrivals_by_corner $corner]]]
      if {[dict exists $references $name]} {
        set pin [dict get $references $name]
        foreach side {early late} {
          lappend row [format %.1f [reference_arrival $pin $name $corner $side]]
        }
        lappend row [get_full_name [get_pins $pin]]
      } else {
        lappend row {} {} {}
      }
      puts $target [join $row ,]
    }
  }
  close $target
}
