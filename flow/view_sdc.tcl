source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# DESIGN
# Setup budgets bind at SS and hold budgets at FF, so both corners are loaded
# to measure the clock arrival at each.
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_def $::env(LAYOUT)
foreach corner {slow fast} {
  read_spef -corner $corner $view_dir/expander.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_checked_sdc [file dirname $::env(SDC)]/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $work_dir/expander_$mode.sdc

# CLOCK ARRIVAL
# The port budgets count from a register near the mean clock arrival, which
# the constraints name as a reference pin. A top level sees only the block's
# ports, so the arrival at that pin is folded into each budget instead, as
# sign-off's timer takes it: the late arrival at SS for -max and the early
# one at FF for -min, at inputs and outputs alike. At an output, where the
# reference register stands on the capturing side, that timer still counts
# the setup budget from the register's late arrival and the hold budget from
# its early one, with no credit for the clock path that the register shares
# with the launching one (run views-02-readback; report_checks on launch_ready
# at SS and FF of the layout of 1.2).
#
# A set_max_delay from an unclocked input to such outputs is shortened by the
# same arrival. Sign-off's timer takes the output delay off that bound
# without the reference pin's latency, so the shifted output delay would
# otherwise give the path the whole arrival as extra time.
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

set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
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

# REWRITE
# Lines that differ only in their ports are joined into one.
set source [open $work_dir/expander_$mode.sdc]
set text [regsub -all { {2,}} [string map {"\\\n" ""} [read $source]] { }]
close $source

set order {}
set groups [dict create]
set references [dict create]
set output_shifts [dict create]
foreach line [split $text \n] {
  if {$line eq "" || [string match #* $line] || $line eq "current_design expander"} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command value options ports]} {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
    set minimum [string match *-min* $options]
    set corner [expr {$minimum ? "fast" : "slow"}]
    set input [expr {$command eq "set_input_delay"}]
    set side [expr {$minimum ? "early" : "late"}]
    if {[regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options match pin]} {
      set shift [reference_arrival $pin $clock $corner $side]
      set value [expr {$input ? $value + $shift : $value - $shift}]
      set options [string map [list $match {}] $options]
      dict set references $clock $pin
      if {!$input && !$minimum} {
        foreach port $ports {
          dict set output_shifts $port $shift
        }
      }
    }
    regsub { -add_delay} $options {} options
    set key "$command [format %.1f $value] $options"
  } elseif {[regexp {^(set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command options ports]} {
    regsub -- {-library \S+ } $options {} options
    set key "$command $options"
  } elseif {[regexp {^set_max_delay (.*) -to (\[list .*\]|\[get_ports [^\]]*\]) (\S+)$} $line -> options to value]
            && ![string match *-ignore_clock_latency* $options] && ![regexp {get_(pins|cells|clocks)} $to]} {
    set ports [lmap {match name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $to] { set name }]
    set shifts [lsort -unique [lmap port $ports {
      if {![dict exists $output_shifts $port]} {
        error "bound to $port, which has no output delay with a reference pin"
      }
      dict get $output_shifts $port
    }]]
    if {[llength $shifts] != 1} {
      error "bound to ports of different reference pins: $line"
    }
    set key "set_max_delay [format %.1f [expr {$value - [lindex $shifts 0]}]] $options -to"
  } else {
    set key $line
    set ports {}
  }
  if {![dict exists $groups $key]} {
    lappend order $key
  }
  if {[llength $ports]} {
    dict lappend groups $key {*}$ports
  } else {
    dict set groups $key {}
  }
}

set target [open $view_dir/expander_$mode.sdc w]
puts $target "# Written by make views; make handoff-views copies it to handoff/views."
dict for {name corners} $means {
  puts $target [format "# %s reaches its registers %.1f ps after its port at SS and %.1f ps at FF, on average." \
    $name [dict get $corners slow] [dict get $corners fast]]
}
puts $target "current_design expander"
foreach key $order {
  set ports [dict get $groups $key]
  if {[llength $ports]} {
    puts $target "$key [port_list $ports]"
  } else {
    puts $target $key
  }
}
close $target

# CLOCK TABLE
# The functional mode's arrivals, which the integration notes quote: the
# mean over the registers, and the early and late arrival at the reference
# register that the port delays and bounds above fold in.
if {$mode eq "func"} {
  set target [open $view_dir/expander_clocks.csv w]
  puts $target "Clock,Corner,Mean (ps),Early (ps),Late (ps),Reference register"
  dict for {name corners} $means {
    foreach corner {slow fast} {
      set row [list $name [dict get {slow SS fast FF} $corner] [format %.1f [dict get $corners $corner]]]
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
