# CONSTRAINTS
# A constraint whose object matches nothing is only a warning in the timer,
# so its messages are caught and turned into an error.
proc read_checked_sdc {file {mode ""}} {
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$options $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $text]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] objects match nothing, such as [lindex $unmatched 0]"
  }
}

# ENDPOINTS
# In func mode the scan inputs are off (scan_en is held low) and the wrapper
# cells' clock is stopped, so those endpoints and the scan outputs are left
# out. Any other untimed endpoint is an error.
proc check_endpoints {report} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set untimed {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name] || [string match */SI $name] || [string match scan_out* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {[llength $clock_pin] && [llength [get_property $clock_pin clocks]] == 0} {
        continue
      }
    }
    lappend untimed $name
  }
  set file [open $report w]
  puts $file [join $untimed \n]
  close $file
  if {[llength $untimed]} {
    error "constraints: [llength $untimed] endpoints are not timed, such as [lindex $untimed 0]"
  }
}
