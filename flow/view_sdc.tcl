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
# one at FF for -min, at inputs and outputs alike.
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
foreach line [split $text \n] {
  if {$line eq "" || [string match #* $line] || $line eq "current_design expander"} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command value options port]} {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
    set minimum [string match *-min* $options]
    set corner [expr {$minimum ? "fast" : "slow"}]
    set side [expr {$minimum ? "early" : "late"}]
    set input [expr {$command eq "set_input_delay"}]
    if {[regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options match pin]} {
      set shift [reference_arrival $pin $clock $corner $side]
      set value [expr {$input ? $value + $shift : $value - $shift}]
      set options [string map [list $match {}] $options]
    }
    regsub { -add_delay} $options {} options
    set key "$command [format %.1f $value] $options"
  } elseif {[regexp {^(set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command options port]} {
    regsub -- {-library \S+ } $options {} options
    set key "$command $options"
  } else {
    set key $line
    set port {}
  }
  if {![dict exists $groups $key]} {
    lappend order $key
  }
  if {$port ne ""} {
    dict lappend groups $key $port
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
