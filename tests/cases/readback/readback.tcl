set views $::env(VIEWS)
set corner $::env(CORNER)
set here [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set failures {}

# ABSTRACT
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $views/expander.lef
set master [[ord::get_db] findMaster expander]
set width [$master getWidth]
set height [$master getHeight]

# Expected sides and the order along each edge, west to east on the south
# and north edges and south to north on the west edge.
set plan {
  south {dispatch0_valid dispatch0_ready dispatch0_data retire0_valid retire0_slot retire0_count
         dispatch1_valid dispatch1_ready dispatch1_data retire1_valid retire1_slot retire1_count
         dispatch2_valid dispatch2_ready dispatch2_data retire2_valid retire2_slot retire2_count
         dispatch3_valid dispatch3_ready dispatch3_data retire3_valid retire3_slot retire3_count}
  north {launch_valid launch_ready launch_data release_valid release_ready release_data}
  west {scan_en scan_mode scan_in scan_out tap_tck tap_trst_n tap_tms tap_tdi tap_tdo clk rst_n
        apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr}
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set position [dict create]
set counts [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set power [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$power} {
        if {$level < 8} {
          lappend failures "$name has a shape on $layer"
        }
        continue
      }
      if {$level < 1 || $level > 7} {
        lappend failures "$name is on $layer"
      }
      if {$x0 == 0} {
        set side west
        set along $y0
      } elseif {$x1 == $width} {
        set side east
        set along $y0
      } elseif {$y0 == 0} {
        set side south
        set along $x0
      } elseif {$y1 == $height} {
        set side north
        set along $x0
      } else {
        lappend failures "$name lies inside the block"
        continue
      }
      dict set position $name [list $side $along]
      dict incr counts "$side $layer"
      foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$ox0 <= $x1 && $ox1 >= $x0 && $oy0 <= $y1 && $oy1 >= $y0} {
          lappend failures "$name is covered by an obstruction on $layer"
          break
        }
      }
    }
  }
}

dict for {key count} $counts {
  puts "pins: $key $count"
}
foreach layer {M8 M9} {
  puts "obstruction: $layer [llength [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]] rectangles"
}

dict for {side ports} $plan {
  set last -1
  set previous ""
  foreach port $ports {
    set bits [lsort -dictionary [dict keys $position "$port\\\[*"]]
    if {![llength $bits]} {
      set bits [list $port]
    }
    foreach bit $bits {
      if {![dict exists $position $bit]} {
        lappend failures "$bit is missing"
        continue
      }
      lassign [dict get $position $bit] found along
      if {$found ne $side} {
        lappend failures "$bit is on the $found side, not the $side"
      } elseif {$along <= $last} {
        lappend failures "$bit comes before $previous on the $side side"
      }
      set last $along
      set previous $bit
      dict unset position $bit
    }
  }
}
dict for {bit place} $position {
  lappend failures "$bit is not in the pin plan"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "abstract: [llength $failures] faults"
}
puts "abstract: every signal pin on its side in order, on M1 to M7, clear of obstructions"

# TIMING
# The block's SDC is applied at the ports of each engine, less the internal
# pins and macro cells that the model has folded in. With DERATES=1 the
# top keeps the on-chip derates, which then scale each arc of the model as a
# whole, as they would at the chip's top.
set keep_derates [expr {[info exists ::env(DERATES)] && $::env(DERATES) eq "1"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $views/expander_$corner.lib
read_verilog $here/expander_pair.v
link_design expander_pair

set common {clk rst_n apb_clk apb_rst_n tap_tck tap_trst_n tap_tms tap_tdi tap_tdo scan_en scan_mode}
set source [open $views/expander_func.sdc]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]
      || [string match *get_pins* $line] || [string match *get_lib_cells* $line]
      || (!$keep_derates && [string match set_timing_derate* $line])} continue
  if {[regexp {^(.*)\[get_ports \{([^\}]+)\}\](.*)$} $line -> head names tail]} {
    set mapped {}
    foreach name $names {
      if {$name in $common} {
        lappend mapped $name
      } else {
        lappend mapped engine0_$name engine1_$name
      }
    }
    set line "$head\[get_ports {$mapped}\]$tail"
  }
  eval $line
}
close $source

# PORT GROUPS
set side [expr {$corner eq "fast" ? "min" : "max"}]
set groups {
  "launch in" -from {*_launch_valid *_launch_data[*]}
  "launch out" -to {*_launch_ready}
  "retire in" -from {*_retire*}
  "dispatch in" -from {*_dispatch*_ready}
  "dispatch out" -to {*_dispatch*_valid *_dispatch*_data[*]}
  "release in" -from {*_release_ready}
  "release out" -to {*_release_valid *_release_data[*]}
}
puts [format "%-14s %-8s %10s" group engine "slack ps"]
foreach {group way patterns} $groups {
  foreach engine {engine0 engine1} {
    set ports [get_ports [lmap pattern $patterns { regsub {^\*} $pattern $engine }]]
    set ends [find_timing_paths $way $ports -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      error "$group of $engine: no path"
    }
    puts [format "%-14s %-8s %10.1f" $group $engine [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
}
