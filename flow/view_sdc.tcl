source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_spef $view_dir/expander.spef

# CONSTRAINTS
# Read with the tree built, so the port budgets are written against the
# register that lies nearest the mean clock arrival.
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $view_dir/expander_$mode.sdc
