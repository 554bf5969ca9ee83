source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# TIMER
# The router's timer counts the inputs of a gate that carry one signal as
# switching together, which takes up to 20 ps off an early delay through an
# OA222 cell on the port paths. Sign-off's timer takes them one at a time, and
# the models must carry its figures, so the hook that the make include names
# turns that count off (run views-05-pessimism).
source $::env(MODEL_TIMER)

# DESIGN
# One corner a session, because with several loaded the fast model would take
# the slow clock to output. The SRAMs have one typical view, which serves
# every corner.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set libs [string map [list _SS_ _${kit_corner}_] $slow_libs]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_spef $view_dir/expander.spef

# CONSTRAINTS
# The netlist SDC of the functional mode holds the wrapper's mode bits on the
# TAP's pins, which the model is written with. The input drivers are left
# out, because the model would count the driving cell into every arc and the
# integrating level sets its own. Each corner writes its own copy, because
# make runs the corners side by side.
set source [open $view_dir/expander_func_netlist.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $work_dir/expander_func_model_$corner.sdc
set target [open $model_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
read_sdc $model_sdc

# MODEL
# The writer folds each input's setup and hold and each clock's pulse width
# from paths inside the block with the SDC's derates, while the clock to
# output, combinational and clock tree arcs come out without them. The top
# derates those arcs as its own cells and leaves the checks as written.
write_timing_model -library_name expander_$corner $work_dir/expander_$corner.lib

# TABLE POINTS
# The model gives each table its own points, about 2.5 MB a corner. Two steps
# make tables share their points, so that each shape needs one template:
# - Each pin's own end point (its slew limit, or its pin capacitance as the
#   first load) is rounded to 10 ps or 0.1 fF where that moves no value by
#   more than 0.1 ps.
# - A point that linear interpolation between its neighbours gives within
#   0.15 ps, in every table of the same points, is dropped, along one axis
#   and then along the other.
# Values are then written to 0.1 ps, so that none moves by more than 0.5 ps.
set snap_limit 0.1
set tolerance 0.15

proc interpolate {index values from to at} {
  set x0 [lindex $index $from]
  set x1 [lindex $index $to]
  set y0 [lindex $values $from]
  set y1 [lindex $values $to]
  expr {$y0 + ($y1 - $y0) * ([lindex $index $at] - $x0) / ($x1 - $x0)}
}

# Positions of the points kept on an axis, given the rows that run along it.
proc thin_axis {index rows} {
  global tolerance
  set kept [lsearch -all $index *]
  while {[llength $kept] > 2} {
    set best ""
    set best_error $tolerance
    for {set k 1} {$k < [llength $kept] - 1} {incr k} {
      set from [lindex $kept [expr {$k - 1}]]
      set to [lindex $kept [expr {$k + 1}]]
      set error 0.0
      foreach row $rows {
        for {set at [expr {$from + 1}]} {$at < $to} {incr at} {
          set error [expr {max($error, abs([interpolate $index $row $from $to $at] - [lindex $row $at]))}]
        }
      }
      if {$error <= $best_error} {
        set best $k
        set best_error $error
      }
    }
    if {$best eq ""} break
    set kept [lreplace $kept $best $best]
  }
  return $kept
}

# An axis with its end point rounded, given the rows that run along it.
proc snap_axis {variable index rows} {
  global snap_limit
  if {[string match *transition* $variable]} {
    set at [expr {[llength $index] - 1}]
    set next [expr {$at - 1}]
    set step 10.0
  } elseif {[string match *capacitance* $variable]} {
    set at 0
    set next 1
    set step 0.1
  } else {
    return $index
  }
  set point [lindex $index $at]
  set rounded [expr {max($step, round($point / $step) * $step)}]
  set span [expr {[lindex $index $next] - $point}]
  foreach row $rows {
    set slope [expr {abs(([lindex $row $next] - [lindex $row $at]) / $span)}]
    if {$slope * abs($rounded - $point) > $snap_limit} {
      return $index
    }
  }
  lreplace $index $at $at [format %g $rounded]
}

proc pick {values positions} {
  lmap at $positions { lindex $values $at }
}

proc transpose {rows} {
  set columns {}
  for {set at 0} {$at < [llength [lindex $rows 0]]} {incr at} {
    lappend columns [lmap row $rows { lindex $row $at }]
  }
  return $columns
}

proc index_list {text} {
  split [lindex [regexp -inline {\("([^"]*)"\)} $text] 1] ,
}

set source [open $work_dir/expander_$corner.lib]
set lines [split [read $source] \n]
close $source

# Header, templates, bus types and the cell, with each table of the cell
# kept as its name, points and rows.
set header {}
set templates [dict create]
set types {}
set items {}
set families [dict create]
set in_cell 0
set at 0
while {$at < [llength $lines]} {
  set line [lindex $lines $at]
  incr at
  if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> name]} {
    set body {}
    while {[set line [lindex $lines $at]] ne "  \}"} {
      lappend body [string trim $line]
      incr at
    }
    incr at
    dict set templates $name $body
    continue
  }
  if {[string match "  cell (*" $line]} {
    set in_cell 1
  }
  if {!$in_cell} {
    if {[dict size $templates]} {
      lappend types $line
    } else {
      lappend header $line
    }
    continue
  }
  if {![regexp {^(\s*)(\w+)\((template_\d+)\) \{$} $line -> indent table template]} {
    lappend items [list line $line]
    continue
  }
  set rows {}
  while {![regexp {^\s*\}$} [set line [lindex $lines $at]]]} {
    foreach {match row} [regexp -all -inline {"([^"]*)"} $line] {
      lappend rows [split $row ,]
    }
    incr at
  }
  incr at

  set variables {}
  set indices {}
  foreach item [dict get $templates $template] {
    if {[string match variable_* $item]} {
      lappend variables $item
    } else {
      lappend indices [index_list $item]
    }
  }
  set along [expr {[llength $indices] == 1 ? [list $rows] : [list [transpose $rows] $rows]}]
  set axes [lmap variable $variables index $indices rows_along $along { snap_axis $variable $index $rows_along }]
  set family [list $variables $axes]
  dict lappend families $family $rows
  lappend items [list table $indent $table $family $rows]
}

# Points kept in each family of tables, and its template.
set kept [dict create]
set number 0
dict for {family tables} $families {
  lassign $family variables axes
  if {[llength $axes] == 1} {
    set positions [list [thin_axis [lindex $axes 0] [concat {*}$tables]]]
  } else {
    set columns {}
    foreach rows $tables {
      lappend columns {*}[transpose $rows]
    }
    set positions [list [thin_axis [lindex $axes 0] $columns] [thin_axis [lindex $axes 1] [concat {*}$tables]]]
  }
  dict set kept $family [list template_[incr number] $positions]
}

# The file
set target [open $view_dir/expander_$corner.lib w]
puts $target "/* Written by make views; make handoff-views copies it to handoff/views. */"
foreach line [lrange $header 1 end] {
  if {[string match "  comment : *" $line]} {
    set line "  comment : \"Paths through the SRAM macros use their typical-only view at every corner and are estimates.\";"
  }
  puts $target $line
}
dict for {family entry} $kept {
  lassign $family variables axes
  lassign $entry name positions
  puts $target "  lu_table_template($name) \{"
  foreach variable $variables {
    puts $target "    $variable"
  }
  set axis_number 0
  foreach axis $axes points $positions {
    puts $target "    index_[incr axis_number](\"[join [pick $axis $points] ,]\");"
  }
  puts $target "  \}"
}
foreach line $types {
  puts $target $line
}
foreach item $items {
  if {[lindex $item 0] eq "line"} {
    puts $target [lindex $item 1]
    continue
  }
  lassign $item kind indent table family rows
  lassign [dict get $kept $family] name positions
  if {[llength $positions] == 1} {
    set rows [list [pick [lindex $rows 0] [lindex $positions 0]]]
  } else {
    set rows [lmap row [pick $rows [lindex $positions 0]] { pick $row [lindex $positions 1] }]
  }
  puts $target "$indent$table\($name\) \{"
  set rows [lmap row $rows {
    lmap value $row {
      set text [regsub {\.0$} [format %.1f $value] {}]
      expr {$text eq "-0" ? "0" : $text}
    }
  }]
  puts $target " values([join [lmap row $rows { format {"%s"} [join $row ,] }] ",\\\n "]);"
  puts $target "$indent\}"
}
close $target
