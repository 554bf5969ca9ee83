set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set out $::env(FLOW_DIR)
set stem $out/$::env(ECO_STEM)
set_thread_count $::env(THREADS)

# ROUTING OF THE TOUCHED NETS
# A scratch session from the DEF of the patched layout, whose touched nets
# have global routes and no wires. Every other net is made special, its wires
# turned into special wires of the same shapes, so that the detailed router
# takes them as fixed and routes only the touched nets. The session writes a
# DEF whose regular nets are the touched ones, and eco_splice.py puts their
# wiring into the patched layout, whose other nets keep their wires.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def ${stem}_unrouted.def
set block [ord::get_db_block]

set touched [dict create]
set listing [open ${stem}_rerouted.txt]
foreach name [split [string trim [read $listing]] \n] {
  dict set touched $name 1
}
close $listing

# PINS SHUT IN
# Fixed wires can leave a new cell's pin without a way in. Each such pin found
# by an earlier pass of this script is listed in the stage's blocked.txt, and every
# net with wire or a via from the pin layer on the second layer within a
# margin of the pin is routed again with the touched nets.
set pin_layer [[ord::get_db_tech] findLayer M1]
set access_layer [[ord::get_db_tech] findLayer M2]
set margin [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set bin [expr {[$block getDbUnitsPerMicron]}]
set blocked_bins [dict create]
set blocked_pins 0
if {[file exists ${stem}_blocked.txt]} {
  set listing [open ${stem}_blocked.txt]
  foreach name [lsort -unique [split [string trim [read $listing]] \n]] {
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for the shut-in pin $name"
    }
    set mterm [[$inst getMaster] findMTerm [string range $name [expr {$slash + 1}] end]]
    if {$mterm eq "NULL"} {
      error "eco route: no pin $name"
    }
    set transform [$inst getTransform]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $pin_layer} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set box [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
          [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend blocked_bins $i,$j $box
          }
        }
      }
    }
    incr blocked_pins
  }
  close $listing
}

# FIXED WIRES IN VIOLATIONS
# A net whose fixed wires took part in a violation that an earlier pass left
# is listed in the stage's conflicts.txt and routed again with the touched nets.
set conflicts [dict create]
if {[file exists ${stem}_conflicts.txt]} {
  set listing [open ${stem}_conflicts.txt]
  foreach name [split [string trim [read $listing]] \n] {
    if {$name ne ""} {
      dict set conflicts $name 1
    }
  }
  close $listing
}

# CROWDED PLACES
# Where an earlier pass left violations among routed nets alone, the router
# lacked room there: each such place is listed in the stage's crowded.txt with its
# layer, and the fixed nets with wire on that layer within a margin of it are
# routed again too.
set crowd_margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set crowded_bins [dict create]
set crowded 0
if {[file exists ${stem}_crowded.txt]} {
  set listing [open ${stem}_crowded.txt]
  foreach line [lsort -unique [split [string trim [read $listing]] \n]] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    set box [list [expr {$x0 - $crowd_margin}] [expr {$y0 - $crowd_margin}] \
      [expr {$x1 + $crowd_margin}] [expr {$y1 + $crowd_margin}]]
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend crowded_bins $layer,$i,$j $box
      }
    }
    incr crowded
  }
  close $listing
}

proc in_crowded_place {layer x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::crowded_bins $layer,$i,$j]} {
        continue
      }
      foreach box [dict get $::crowded_bins $layer,$i,$j] {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
          return 1
        }
      }
    }
  }
  return 0
}

proc crowds {shapes} {
  foreach item $shapes {
    lassign $item kind object bottom xy place
    if {$kind eq "wire" && [in_crowded_place [$object getName] {*}$place]} {
      return 1
    }
  }
  return 0
}

proc near_blocked_pin {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::blocked_bins $i,$j]} {
        continue
      }
      foreach box [dict get $::blocked_bins $i,$j] {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
          return 1
        }
      }
    }
  }
  return 0
}

# The shapes of a net's wire, segments, patches and vias, as lists of layer
# or via and place.
proc wire_shapes {wire} {
  set found {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set bottom [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list via $via $bottom [$shape getViaXY] $place]
    } else {
      lappend found [list wire [$shape getTechLayer] {} {} $place]
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  return $found
}

proc blocks_pin {shapes} {
  foreach item $shapes {
    lassign $item kind object bottom xy place
    if {($kind eq "via" && $bottom eq $::pin_layer) || ($kind eq "wire" && $object eq $::access_layer)} {
      if {[near_blocked_pin {*}$place]} {
        return 1
      }
    }
  }
  return 0
}

# TRUNK SPACING
# Special shapes carry no non-default rule, so the router keeps only the
# default spacing to a held trunk. With ECO_TRUNK_SPACING set, each held
# clock_trunk wire in its layer's direction gets a blockage on the track on
# either side, longer than the wire by the rule's extra spacing at each end.
# A blockage stands one database unit off the track edge that faces the
# trunk, to keep out of the trunk's own end-of-line keep-out. Wider trunk
# shapes would count as wide metal, which the kit's spacing table keeps two
# tracks away on M4 to M7, and boxes of the trunk's own net break its width
# and end-of-line rules beside its vias. Only the touched nets' wiring is
# spliced back, so the blockages never reach the layout. Off by default,
# which keeps ECO 1 and ECO 2 as released.
set trunk_spacing [expr {[info exists ::env(ECO_TRUNK_SPACING)] && $::env(ECO_TRUNK_SPACING)}]
set trunk_rule NULL
set trunk_blockages 0
set trunk_layers {}
if {$trunk_spacing} {
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    error "eco route: the layout has no clock_trunk rule"
  }
  set tech [ord::get_db_tech]
  lassign $signal_layers bottom_layer top_layer
  set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
  set highest [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest && [$trunk_rule getLayerRule $layer] ne "NULL"} {
      lappend trunk_layers $layer
    }
  }
  set die [$block getDieArea]
}

proc block_beside_trunk {layer x0 y0 x1 y1} {
  set extra [expr {[[$::trunk_rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL" && $x1 - $x0 > $y1 - $y0} {
    set pitch [$layer getPitchY]
    set a [expr {$x0 - $extra}]
    set c [expr {$x1 + $extra}]
    set boxes [list [list $a [expr {$y0 - $pitch}] $c [expr {$y1 - $pitch - 1}]] \
      [list $a [expr {$y0 + $pitch + 1}] $c [expr {$y1 + $pitch}]]]
  } elseif {[$layer getDirection] eq "VERTICAL" && $y1 - $y0 > $x1 - $x0} {
    set pitch [$layer getPitchX]
    set b [expr {$y0 - $extra}]
    set d [expr {$y1 + $extra}]
    set boxes [list [list [expr {$x0 - $pitch}] $b [expr {$x1 - $pitch - 1}] $d] \
      [list [expr {$x0 + $pitch + 1}] $b [expr {$x1 + $pitch}] $d]]
  } else {
    return
  }
  foreach box $boxes {
    lassign $box a b c d
    set a [expr {max($a, [$::die xMin])}]
    set b [expr {max($b, [$::die yMin])}]
    set c [expr {min($c, [$::die xMax])}]
    set d [expr {min($d, [$::die yMax])}]
    if {$a < $c && $b < $d} {
      odb::dbObstruction_create $::block $layer $a $b $c $d
      incr ::trunk_blockages
    }
  }
}

# Each shape becomes a special box of the same layer, rectangle or via and
# place.
proc hold_as_special {net wire shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  set trunk [expr {$::trunk_spacing && [$net getNonDefaultRule] eq $::trunk_rule}]
  foreach item $shapes {
    lassign $item kind object bottom xy place
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$xy NONE
    } else {
      odb::dbSBox_create $swire $object {*}$place NONE
      if {$trunk && $object in $::trunk_layers} {
        block_beside_trunk $object {*}$place
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
set boxes 0
set to_route 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      error "eco route: touched net [$net getName] still has wires"
    }
    incr to_route
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[dict exists $conflicts [$net getName]] || ($blocked_pins && [blocks_pin $shapes])
      || ($crowded && [crowds $shapes])} {
    odb::dbWire_destroy $wire
    lappend released [$net getName]
    continue
  }
  hold_as_special $net $wire $shapes
  incr boxes [llength $shapes]
  incr held
}
puts "eco route: $held nets held as $boxes fixed shapes, $to_route touched nets and\
  [llength $released] nets beside $blocked_pins shut-in pins, in [dict size $conflicts] conflicts\
  or in $crowded crowded places to route"
if {$to_route != [dict size $touched]} {
  error "eco route: [dict size $touched] touched nets listed, $to_route found"
}
if {$trunk_spacing} {
  set ruled 0
  dict for {name flag} $touched {
    if {[[$block findNet $name] getNonDefaultRule] eq $trunk_rule} {
      incr ruled
    }
  }
  puts "eco route: $trunk_blockages blockages hold the trunk spacing, $ruled touched nets under clock_trunk"
}
set listing [open ${stem}_released.txt w]
puts $listing [join [lsort $released] \n]
close $listing
foreach name $released {
  dict set touched $name 1
}

# GLOBAL ROUTES
# Those of the patch session, which routed the touched nets around the wires
# of all others, for the touched nets only.
set guides [open $stem.guide]
set kept [open ${stem}_touched.guide w]
set keep 0
set guided 0
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set keep [dict exists $touched $line]
    incr guided $keep
  }
  if {$keep} {
    puts $kept $line
  }
}
close $guides
close $kept
puts "eco route: global routes of $guided touched nets"
read_guides ${stem}_touched.guide
if {$guided != [dict size $touched]} {
  error "eco route: [dict size $touched] nets to route, $guided with global routes"
}

# A pin that fixed wires shut in stops the pass with the router's error for a
# pin without an access point. The make rule then runs the pass again with the
# pins that the router named listed.
lassign $signal_layers bottom_layer top_layer
if {[catch {detailed_route -output_drc ${stem}_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1} message]} {
  if {[string match $::env(SHUT_IN_ERROR) $message]} {
    puts "eco route: pins shut in: $message"
    exit 3
  }
  error $message
}
# Violations left: the fixed nets among their sources are listed, and the pass
# ends for the make rule to run the next one.
# With the trunk spacing on, a violation between a blockage and held shapes
# alone is left out, since neither reaches the layout.
proc blockage_only {sources} {
  if {!$::trunk_spacing || [lsearch -glob $sources obstruction:*] < 0} {
    return 0
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && ![[$::block findNet $name] isSpecial]} {
      return 0
    }
  }
  return 1
}

proc violation_nets {report} {
  set nets [dict create]
  set violations 0
  set places {}
  set units [$::block getDbUnitsPerMicron]
  set listing [open $report]
  set skipped 0
  while {[gets $listing line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {[blockage_only $sources]} {
        incr violations -1
        incr skipped
        gets $listing line
        continue
      }
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend places [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    }
  }
  close $listing
  if {$skipped} {
    puts "eco route: $skipped violations between trunk blockages and held shapes left out"
  }
  list $violations [dict keys $nets] $places
}

lassign [violation_nets ${stem}_drc.rpt] violations sources places
if {$violations > 0} {
  set fixed {}
  foreach name $sources {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend fixed $name
    }
  }
  set listing [open ${stem}_conflicts.txt a]
  foreach name $fixed {
    puts $listing $name
  }
  close $listing
  # The places go to the stage's places.txt only where no fixed net takes part in a
  # violation; the make rule adds them to the crowded places if no pin was
  # walled in either, so that only the router's want of room counts.
  set listing [open ${stem}_places.txt w]
  if {[llength $fixed] == 0} {
    foreach place $places {
      puts $listing $place
    }
  } else {
    set places {}
  }
  close $listing
  puts "eco route: $violations violations left, [llength $fixed] fixed nets among their sources,\
    at [llength $places] places"
  exit 3
}

set antennas [check_antennas -report_file ${stem}_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc ${stem}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set antennas [check_antennas -report_file ${stem}_antenna.rpt]
}
set report [open ${stem}_route.txt w]
puts $report "held_nets $held"
puts $report "held_shapes $boxes"
puts $report "routed_nets $to_route"
puts $report "released_nets [llength $released]"
puts $report "shut_in_pins $blocked_pins"
puts $report "antenna_violations $antennas"
close $report
write_def ${stem}_routed.def
