source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design expander
read_checked_sdc $::env(SDC)
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them below.
set twin_area {}
foreach {flop twin} $scan_twins {
  set master [$db findMaster $twin]
  dict set twin_area $flop [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_height * $aspect_ratio / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

# MACROS
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set match [regexp -inline $pattern $name]
    if {[llength $match]} {
      lappend found [list {*}[lrange $match 1 end] $inst]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set stores [find_macros $store_pattern]
set buffers [find_macros $buffer_pattern]
set banks [find_macros $bank_pattern]
if {[llength $stores] != 1 || [llength $buffers] != 8 || [llength $banks] != 4} {
  error "floorplan: found [llength $stores] store, [llength $buffers] buffer and [llength $banks] bank macros"
}

# Descriptor store in the north-east corner, pins to the west.
set store [lindex $stores 0 end]
set store_master [$store getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_x [snap [expr {$core_urx - $store_width}] $macro_grid_x]
set store_y [snap [expr {$core_ury - $store_height}] $macro_grid_y]
put_macro $store $store_x $store_y R0

# Dispatch buffers above the south band, one facing pair a shader array,
# low half mirrored on the west so both pin edges face the channel.
set regfile [[lindex $buffers 0 end] getMaster]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set row_west [expr {$core_llx + $buffer_west}]
set row_east [expr {$store_x - $buffer_store_gap}]
set slot [expr {($row_east - $row_west) / 4.0}]
set buffer_y [expr {ceil(($core_lly + $south_band) / $macro_grid_y - 1e-6) * $macro_grid_y}]
foreach entry $buffers {
  lassign $entry port half inst
  set centre [expr {$row_west + $slot * ($port + 0.5)}]
  if {$half == 0} {
    put_macro $inst [snap [expr {$centre - $pair_channel / 2 - $regfile_width}] $macro_grid_x] $buffer_y MY
  } else {
    put_macro $inst [snap [expr {$centre + $pair_channel / 2}] $macro_grid_x] $buffer_y R0
  }
}

# Refcount banks in a row over the centre of the buffer row, in two facing pairs.
set bank_y [snap [expr {$buffer_y + $regfile_height + $bank_gap}] $macro_grid_y]
set bank_row [expr {4 * $regfile_width + 2 * $pair_channel + $bank_pair_gap}]
set bank_x [expr {($row_west + $row_east - $bank_row) / 2}]
foreach entry $banks {
  lassign $entry bank inst
  set pair [expr {$bank / 2}]
  set x [expr {$bank_x + $pair * (2 * $regfile_width + $pair_channel + $bank_pair_gap)}]
  if {$bank % 2 == 0} {
    put_macro $inst [snap $x $macro_grid_x] $bank_y MY
  } else {
    put_macro $inst [snap [expr {$x + $regfile_width + $pair_channel}] $macro_grid_x] $bank_y R0
  }
}

# CHANNELS
proc macro_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_side {inst} {
  expr {[$inst getOrient] eq "MY" ? "east" : "west"}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The shared channel of a facing pair, and any other gap under channel_min
# between macros or to the core edge, gets a soft blockage: global placement
# keeps logic out, and hold buffers and repairs still legalize there. A hard
# blockage would lie over the tap cells of those rows.
set limit [expr {round($channel_min * $dbu)}]
set pair_limit [expr {round(($pair_channel + $macro_grid_x) * $dbu)}]
set blockages {}
foreach a $macros {
  lassign [macro_box $a] ax0 ay0 ax1 ay1
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    lassign [macro_box $b] bx0 by0 bx1 by1
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    set facing [expr {[pin_side $a] eq "east" && [pin_side $b] eq "west" && $bx0 - $ax1 <= $pair_limit}]
    if {$y1 > $y0 && $bx0 >= $ax1 && ($facing || $bx0 - $ax1 < $limit)} {
      lappend blockages [list $ax1 $y0 $bx0 $y1]
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 < $limit} {
      lappend blockages [list $x0 $ay1 $x1 $by0]
    }
  }
  set core_x0 [expr {round($core_llx * $dbu)}]
  set core_y0 [expr {round($core_lly * $dbu)}]
  set core_x1 [expr {round($core_urx * $dbu)}]
  set core_y1 [expr {round($core_ury * $dbu)}]
  set edges [list \
    [list [expr {$ax0 - $core_x0}] $core_x0 $ay0 $ax0 $ay1] \
    [list [expr {$core_x1 - $ax1}] $ax1 $ay0 $core_x1 $ay1] \
    [list [expr {$ay0 - $core_y0}] $ax0 $core_y0 $ax1 $ay0] \
    [list [expr {$core_y1 - $ay1}] $ax0 $ay1 $ax1 $core_y1]]
  foreach edge $edges {
    set gap [lindex $edge 0]
    if {$gap > 0 && $gap < $limit} {
      lappend blockages [lrange $edge 1 end]
    }
  }
}
foreach blockage [lsort -unique $blockages] {
  [odb::dbBlockage_create $block {*}$blockage] setSoft
}
puts "floorplan: [llength [lsort -unique $blockages]] channel blockages"

# PINS
# Each group is spread evenly over its stretch of the edge in port order, bus
# bits from the low index up, on the track grid of the pin layer.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

set edge_layer [dict create bottom $pin_layer_vertical top $pin_layer_vertical \
  left $pin_layer_horizontal right $pin_layer_horizontal]
foreach group $pin_groups {
  lassign $group edge from to names
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  set layer [[$db getTech] findLayer [dict get $edge_layer $edge]]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set offset [expr {[$layer getOffset] / double($dbu)}]
  if {$edge in {bottom top}} {
    set length $die_width
  } else {
    set length $die_height
  }
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $step * ($index + 0.5)}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -force_to_die_boundary
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports in no group, such as [lindex $unplaced 0]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# REPORT
set report [open $out/1_floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out/1_floorplan.odb
