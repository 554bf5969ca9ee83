# PORT GROUPS
# Name, whether the ports start or end the paths, and the block's ports.
# The core reset groups are split by where the path ends: at a register inside
# the block or at a port. "apb reset" holds every path from apb_rst_n, and
# "apb reset out" those to the ports alone (the gate on apb_ready).
set port_groups {
  "launch in"       from {launch_valid launch_data[*]}
  "launch out"      to   {launch_ready}
  "retire in"       from {retire*}
  "dispatch in"     from {dispatch*_ready}
  "dispatch out"    to   {dispatch*_valid dispatch*_data[*]}
  "release in"      from {release_ready}
  "release out"     to   {release_valid release_data[*]}
  "apb in"          from {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
  "apb out"         to   {apb_rdata[*] apb_ready apb_slverr}
  "tap in"          from {tap_tms tap_tdi tap_trst_n}
  "tap out"         to   {tap_tdo}
  "scan in"         from {scan_in[*]}
  "scan out"        to   {scan_out[*]}
  "scan control"    from {scan_en scan_mode}
  "apb reset"       from {apb_rst_n}
  "apb reset out"   from {apb_rst_n}
  "core reset in"   from {rst_n}
  "core reset out"  from {rst_n}
}

# Handshake outputs that rst_n forces low through the port gates.
set reset_outputs {launch_ready release_valid dispatch*_valid}

# The figures of a path end, taken at once, because the timer may free its
# path ends at the next search: slack in ps, start, end, and the kind of the
# end (a check at a register, an output delay or a path delay bound). An
# empty list stands for no path.
proc path_record {end} {
  if {![llength $end]} {
    return {}
  }
  if {[$end is_path_delay]} {
    set kind bound
  } elseif {[$end is_output_delay]} {
    set kind output
  } else {
    set kind check
  }
  list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $kind
}

# The worst of the paths that one search finds, as a record.
proc worst {arguments check} {
  set ends [find_timing_paths {*}$arguments -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach end $ends {
    if {![llength $best] || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  path_record $best
}

# One line of results: mode, corner, side, derates, group, check, engine,
# slack in ps (empty where no path is timed), start, end and kind.
proc result_line {channel fields record} {
  global mode corner side derates
  if {[llength $record]} {
    lassign $record slack from to kind
    set slack [format %.1f $slack]
  } else {
    lassign {"" "" "" ""} slack from to kind
  }
  puts $channel [join [list $mode $corner $side $derates {*}$fields $slack $from $to $kind] ,]
}
