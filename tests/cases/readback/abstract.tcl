set views $::env(VIEWS)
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
