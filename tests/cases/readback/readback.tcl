set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set here [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set side model
source $here/groups.tcl
set_thread_count $::env(THREADS)

# DESIGN
# The top's own cells are the reset register with its two buffers and the
# capture register on engine1's launch_ready.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $kit/lib/NLDM
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/expander.lef
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
read_liberty $views/expander_$corner.lib
read_verilog $here/expander_pair.v
link_design expander_pair

# PORTS AT THE TOP
# Each engine's port is a top port with no wire between them, so the view
# SDC applies there with its own drivers and loads, as at the block's ports.
# rst_n is driven by the top's reset register, and its budget applies at the
# engine's pin. The TAP is chained, so engine0 has the top's tap_tdi and
# engine1 the top's tap_tdo.
proc top_object {engine name} {
  if {$name eq "rst_n"} {
    return [list pin u_$engine/rst_n]
  }
  if {$name eq "tap_tdi"} {
    return [expr {$engine eq "engine0" ? [list port tap_tdi] : {}}]
  }
  if {$name eq "tap_tdo"} {
    return [expr {$engine eq "engine1" ? [list port tap_tdo] : {}}]
  }
  return [list port ${engine}_$name]
}

# The Tcl words that find the objects, or "" where the engine has none.
proc top_query {engine names} {
  set ports {}
  set pins {}
  foreach name $names {
    set object [top_object $engine $name]
    if {![llength $object]} continue
    lassign $object kind found
    lappend [expr {$kind eq "port" ? "ports" : "pins"}] $found
  }
  set parts {}
  if {[llength $ports]} {
    lappend parts "\[get_ports {$ports}\]"
  }
  if {[llength $pins]} {
    lappend parts "\[get_pins {$pins}\]"
  }
  if {![llength $parts]} {
    return ""
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

# A line of the view SDC for one engine, or "" where it names none of the
# engine's objects.
proc engine_line {line engine} {
  set result ""
  set start 0
  set named 0
  set pattern {\[get_ports \{([^\}]*)\}\]}
  while {[regexp -indices -start $start $pattern $line whole names]} {
    lassign $whole from to
    set query [top_query $engine [string range $line {*}$names]]
    if {$query ne ""} {
      incr named
    }
    append result [string range $line $start [expr {$from - 1}]] [expr {$query eq "" ? "\[list\]" : $query}]
    set start [expr {$to + 1}]
  }
  append result [string range $line $start end]
  expr {$named ? $result : ""}
}

# CONSTRAINTS
# Lines that name the block's own pins match nothing here and are left out
# (the comparison fails such an SDC), and the derates of its SRAMs are already
# inside the model. Each clock is created once on its ports of both
# engines, and core_clk on the top's own clock port too, which gets the
# driver of clk.
set sdc_name [string map [list "{mode}" $mode "{corner}" $corner] $::env(SDC_NAME)]
set source [open $views/$sdc_name]
set lines [split [read $source] \n]
close $source

set reset_budget 0
set apb_reset_budget 0
set derate_lines {}
foreach line $lines {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]
      || [string match *get_pins* $line] || [string match *get_lib_cells* $line]} continue
  if {[string match set_timing_derate* $line]} {
    lappend derate_lines $line
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { rst_n\M} $line {} line
    if {[regexp {[\{ ]clk[\} ]} $line]} {
      eval [regsub {\[get_ports \{[^\}]*\}\]} $line {[get_ports top_clk]}]
    }
  }
  if {[string match create_clock* $line]} {
    regexp {\[get_ports \{(\w+)\}\]} $line -> name
    set ports [list engine0_$name engine1_$name {*}[expr {$name eq "clk" ? "top_clk" : ""}]]
    eval [regsub {\[get_ports \{\w+\}\]} $line "\[get_ports {$ports}\]"]
    continue
  }
  if {[string match set_input_delay* $line] && [regexp {get_ports \{[^\}]*\mrst_n\M} $line]} {
    set reset_budget 1
  }
  if {[string match set_input_delay* $line] && [regexp {get_ports \{[^\}]*\mapb_rst_n\M} $line]} {
    set apb_reset_budget 1
  }
  if {![string match *get_ports* $line]} {
    eval $line
    continue
  }
  foreach engine {engine0 engine1} {
    set mapped [engine_line $line $engine]
    if {$mapped ne ""} {
      eval $mapped
    }
  }
}

# A port without an input delay starts its paths at time 0 in the block's
# own timing, which its exceptions rely on. The engines' rst_n pins get the
# same unclocked start where the mode gives rst_n no budget.
if {!$reset_budget} {
  set_input_delay 0 [get_pins {u_engine0/rst_n u_engine1/rst_n}]
}

# PROBES
# TOP_EXTRA holds further constraints of the top, for a session run by hand
# (a reset register balanced with the block, or a chip's exception).
if {[info exists ::env(TOP_EXTRA)] && $::env(TOP_EXTRA) ne ""} {
  eval $::env(TOP_EXTRA)
}

# RESULTS
set target [open $::env(OUTPUT) w]

# DERATES
# The views' SDC carries the block's on-chip derates. They are timed three
# ways: left out, as the chip's top applies them to every cell's delays, the
# models' arcs included, and with the models' timing checks scaled as well.
foreach derates {none delays checks} {
  if {$derates eq "delays"} {
    foreach line $derate_lines {
      eval $line
    }
  }
  if {$derates eq "checks"} {
    set_timing_derate -cell_check -early 0.95 [get_cells {u_engine0 u_engine1}]
    set_timing_derate -cell_check -late 1.05 [get_cells {u_engine0 u_engine1}]
  }

  # Paths to an engine's outputs start at its clock pins or at the top's
  # inputs. Paths from rst_n stand in the reset groups alone, and the reset
  # register's are the top's own. As the block times only clocked paths in
  # these groups, apb_rst_n starts them only where the mode gives it a
  # budget; its bound to apb_ready otherwise stands in "apb reset out".
  set inputs [all_inputs -no_clocks]
  if {!$apb_reset_budget} {
    set inputs [lmap port $inputs { expr {[string match *_apb_rst_n [get_full_name $port]] ? [continue] : $port} }]
  }
  foreach {group way names} $port_groups {
    foreach engine {engine0 engine1} {
      set query [top_query $engine $names]
      # engine1's tap_tdi is the chained link, timed in "tap link", so its
      # "tap in" would lack the input that sets the block's worst.
      if {$query eq "" || ($group eq "tap in" && $engine eq "engine1")} continue
      set objects [eval list $query]
      switch $group {
        "core reset in" {
          set arguments [list -from $objects -to [get_pins u_$engine/rst_n]]
        }
        "core reset out" - "apb reset out" {
          set arguments [list -from $objects -to [get_ports -filter "direction == output" ${engine}_*]]
        }
        default {
          set arguments [list -$way $objects]
          if {$way eq "to"} {
            set starts [get_pins [list u_$engine/clk u_$engine/apb_clk u_$engine/tap_tck]]
            lappend arguments -from [concat $inputs $starts]
          }
        }
      }
      foreach check {max min} {
        result_line $target [list $group [dict get {max setup min hold} $check] $engine] [worst $arguments $check]
      }
    }
  }

  # TOP PATHS
  # Paths of the top itself through the models' reset arcs: into each engine,
  # and through engine1's launch_ready to the top's capture register.
  foreach {group arguments} [list \
      "reset register to engine0" [list -from [get_pins u_reset/CLK] -to [get_pins u_engine0/rst_n]] \
      "reset register to engine1" [list -from [get_pins u_reset/CLK] -to [get_pins u_engine1/rst_n]] \
      "reset register to capture" [list -from [get_pins u_reset/CLK] -through [get_pins u_engine1/rst_n] \
                                     -to [get_pins u_ready_capture/D]] \
      "tap link" [list -to [get_pins u_engine1/tap_tdi]]] {
    foreach check {max min} {
      result_line $target [list $group [dict get {max setup min hold} $check] top] [worst $arguments $check]
    }
  }
}
close $target
puts "readback: model $mode $corner written to $::env(OUTPUT)"
