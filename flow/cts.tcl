source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
source [file dirname [info script]]/backend.tcl
read_db $out/3_place.odb
read_flow_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The clock inputs get the
# roots of their trees, and the ports under case analysis in this mode
# (scan_en, scan_mode) are buffered one by one.
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {clk apb_clk tap_tck}
foreach bterm [unbuffered_ports] {
  set name [$bterm getName]
  if {$name in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    error "cts: output $name has no buffer"
  }
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

# Repairs would take a port buffer out where it gains nothing, so they are
# marked dont_touch once the ports are wired.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni $clock_ports && [llength [$net getITerms]] == 1} {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  }
}
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins come off the clock net while the tree is built, so that
# the builder does not put them on a macro tree of their own that arrives far
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off"

# CLOCK TREES
# Clock wires are estimated on M5, where the tree is routed mostly, instead of
# the platform's average layer.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  {*}$::env(CTS_OPTIONS)

# TRUNK RULE
# Nets that drive only tree buffers and clock gates get double spacing. The
# kit's cuts and width table have no room for double width, which the router
# would write as taper.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

create_ndr -name clock_trunk -spacing *2
set trunks 0
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      incr sinks [is_clock_sink $iterm]
    }
  }
  if {$loads > 0 && $sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  } elseif {$sinks > 0} {
    lappend leaf_nets $net
  }
}
puts "cts: $trunks trunk nets under the double rule"

# MACRO HANG
# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the net that feeds the nearest leaf buffer, so it sits at the level of
# the registers' leaf buffers. The path to it is checked to reach its old net
# through buffers alone, so no clock gate or inversion comes between. A
# register-tree leaf net with a macro's pins on it (25 fF each) was seen at
# 90 ps of slew at TT, over sign-off's 60 ps.
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reaches_through_buffers {net root} {
  while {$net ne $root} {
    set driver [net_source $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set candidates {}
foreach net $leaf_nets {
  set driver [net_source $net]
  if {$driver ne "NULL"} {
    lappend candidates [list $net {*}[[$driver getInst] getLocation]]
  }
}
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_buffers 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} {
      continue
    }
    if {[reaches_through_buffers $net $root]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of [$root getName] for $macro"
  }
  set leaf_buffer [[net_source $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_buffers]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lappend leaf_nets $net
  incr macro_buffers
  puts [format "cts: %s on its own buffer, fed from %s, %.1f um from the leaf buffer" $macro \
    [$feed getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# SCAN ENABLE
# scan_en is held low by case analysis in this mode, so it is buffered as a
# net of its own: its tree is built for the test clock, like any other net.
estimate_parasitics -placement
repair_design {*}$::env(CASE_PORT_OPTIONS)

proc fanout_tree {net} {
  set loads 0
  set buffers 0
  set widest 0
  set depth 0
  set width 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr width
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$output ne "" && $output ne "NULL"} {
        lassign [fanout_tree $output] sub_loads sub_buffers sub_widest sub_depth
        incr loads $sub_loads
        incr buffers [expr {$sub_buffers + 1}]
        set widest [expr {max($widest, $sub_widest)}]
        set depth [expr {max($depth, $sub_depth + 1)}]
        continue
      }
    }
    incr loads
  }
  list $loads $buffers [expr {max($widest, $width)}] $depth
}
lassign [fanout_tree [[$block findBTerm scan_en] getNet]] scan_loads scan_buffers scan_widest scan_depth
puts "cts: scan_en reaches $scan_loads pins through $scan_buffers buffers in $scan_depth levels, widest net $scan_widest"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_flow_modes
estimate_parasitics -placement
report_clock_skew > $out/4_cts_skew.txt
report_clock_latency >> $out/4_cts_skew.txt
write_stage_report $out/4_1_tree.txt

# REPAIR
# A hold margin is kept because the SRAM inputs ask about 50 ps of hold and
# the extracted wires are lighter than the estimate at the fast corner.
set setup_margin 15
set hold_margin 15
set design_margin 10
repair_design_mode_bits_free -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# OUTPUT
write_db $out/4_cts.odb
write_stage_report $out/4_cts.txt
report_clock_skew >> $out/4_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $out/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/4_cts_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $out/4_cts_paths.txt
