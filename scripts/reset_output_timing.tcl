source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

# DESIGN
# Functional mode, in which rst_n reaches the handshake outputs only through
# the reset synchronizer's asynchronous clear.
source flow/backend.tcl
set flow_modes {func}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_flow_modes
read_spef $::env(LAYOUT_SPEF)

# The bound is kept out of the mode constraints, whose timer finds no path
# for it, and is read here on top of them.
set core_period [get_property [get_clocks core_clk] period]
source $::constraints_dir/resets_outputs.sdc

# The timer leaves paths through clear and preset arcs out unless told, so
# the sign-off command does not time this one.
set sta_preset_clear_arcs_enabled 1

# DELAY FROM RST_N
# The falling rst_n against the bound of the constraints, in which the port's
# output budget counts, at each handshake output and corner.
set ports {launch_ready release_valid dispatch0_valid dispatch1_valid dispatch2_valid dispatch3_valid}
set report [open $::env(OUTPUT) w]
puts $report "port,scene,delay_ps,required_ps,slack_ps"
set failed 0
set worst {}
foreach scene {func_slow func_fast} {
  foreach port $ports {
    set paths [find_timing_paths -fall_from [get_ports rst_n] -to [get_ports $port] -path_delay max \
      -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "RESET OUTPUTS FAIL: no path from rst_n to $port in $scene"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set delay [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    puts $report [format "%s,%s,%.1f,%.1f,%.1f" $port $scene $delay $required $slack]
    puts [format "%-16s %-10s delay %7.1f ps, required %7.1f ps, slack %7.1f ps" $port $scene $delay $required $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failed
    }
  }
}
close $report
if {$failed} {
  puts [format "RESET OUTPUTS FAIL: %d of 12 paths short of their bound or not found, worst slack %.1f ps" $failed $worst]
  exit 1
}
puts [format "RESET OUTPUTS PASS: 12 paths, worst slack %.1f ps" $worst]
