# SWAP
# The scan twin has two more pins (SE, SI), so the master cannot be swapped in
# place. Each flop is rebuilt under its own name with its nets, and SE joins
# scan_en. SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match DFF* $master_name]} {
      lappend kept $name
    }
    continue
  }
  set plain [string map {\\ {}} $name]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[regexp $pattern $plain]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

set excluded_flops {}
foreach name $kept {
  set plain [string map {\\ {}} $name]
  set listed 0
  foreach pattern $scan_exclude {
    if {[regexp $pattern $plain]} {
      set listed 1
    }
  }
  if {!$listed} {
    error "scan: flop $plain has no scan twin and is not excluded"
  }
  lappend excluded_flops $plain
}
puts "scan: $swapped flops swapped, [llength $excluded_flops] left out (reset synchronizers and TAP)"
