# CLOCK DOMAINS
set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root NULL
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && ([string match ICG* $master] || [string match BUF* $master])} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# A flop whose D comes, through buffers, from a flop of another clock may be
# a synchronizer's first stage, so no chain ends on it.
proc crosses_clock {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set clock [$source findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return 0
    }
    return [expr {[clock_root [$clock getNet]] ne $domain}]
  }
  return 0
}

# ORDER
# Chains are horizontal bands of equal flop count, chain 0 in the south. A
# chain starts and ends at its pins on the west edge: it runs east through the
# lower half of its band and back west through the upper half. Within a chain
# the apb_clk flops come first, so a chain changes clock at most once. Timing
# driven placement may have resized the swapped flops, so every cell with scan
# pins counts.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni $scan_clock_ports} {
    error "scan: [$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}
set count [llength $flops]
set flops [lsort -integer -index 3 $flops]

set bands {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  lappend bands [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# A band whose first-clock flops are all synchronizer first stages would have
# to hand one of them to the lockup latch. Such flops move to the nearest band
# that has a first-clock flop of its own, a shift of a flop or two that stays
# within the balance limit.
set first_clock [lindex $scan_clock_ports 0]
proc first_clock_flops {band} {
  global first_clock
  set found {}
  foreach flop $band {
    if {[lindex $flop 1] eq $first_clock} {
      lappend found $flop
    }
  }
  return $found
}
proc has_handover {band} {
  global first_clock
  foreach flop [first_clock_flops $band] {
    if {![crosses_clock [lindex $flop 0] $first_clock]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lindex $bands $chain]
  set stranded [first_clock_flops $band]
  if {[llength $stranded] == 0 || [has_handover $band]} {
    continue
  }
  set target -1
  for {set step 1} {$step < $scan_chains && $target < 0} {incr step} {
    foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
      if {$other >= 0 && $other < $scan_chains && [has_handover [lindex $bands $other]]} {
        set target $other
        break
      }
    }
  }
  if {$target < 0} {
    error "scan: no chain can take the first-clock flops of chain $chain"
  }
  set kept {}
  foreach flop $band {
    if {[lindex $flop 1] ne $first_clock} {
      lappend kept $flop
    }
  }
  lset bands $chain $kept
  lset bands $target [concat [lindex $bands $target] $stranded]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lindex $bands $chain]
  set middle [lindex $band [expr {[llength $band] / 2}] 3]
  set order {}
  foreach domain $scan_clock_ports {
    set lower {}
    set upper {}
    foreach flop $band {
      if {[lindex $flop 1] ne $domain} {
        continue
      }
      if {[lindex $flop 3] < $middle} {
        lappend lower $flop
      } else {
        lappend upper $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 $lower] {*}[lsort -integer -decreasing -index 2 $upper]
  }

  # The flop ahead of a clock change feeds the lockup latch, so it must not be
  # a synchronizer's first stage either.
  set first_domain [lindex $order 0 1]
  set boundary 0
  while {$boundary + 1 < [llength $order] && [lindex $order [expr {$boundary + 1}] 1] eq $first_domain} {
    incr boundary
  }
  if {$boundary + 1 < [llength $order]} {
    for {set index $boundary} {$index >= 0} {incr index -1} {
      if {![crosses_clock [lindex $order $index 0] $first_domain]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain has no flop to hand over to its lockup latch"
    }
    if {$index != $boundary} {
      set moved [lindex $order $index]
      set order [linsert [lreplace $order $index $index] $boundary $moved]
    }
  }
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $order $index] inst domain
    if {[lindex $order $last 1] eq $domain && ![crosses_clock $inst $domain]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain has no flop to end on"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend chains $order
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted data. A lockup latch,
# clocked by the flop before it, sits wherever the clock changes.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set unused_ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain x y
    if {[llength $previous] && [lindex $previous 1] ne $domain} {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $flop
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    lappend unused_ties $tie
  }
  $scan_out connect $net
}

# TIES
# Tie cells that drove only the scan outputs go.
foreach tie [lsort -unique $unused_ties] {
  set driver [net_driver $tie]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $tie
}

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan: $count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
