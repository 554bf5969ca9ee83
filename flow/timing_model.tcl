source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DESIGN
# One corner a session, because with several loaded the fast model would take
# the slow clock to output.
set libs [dict get [dict create slow $slow_libs fast [string map {_SS_ _FF_} $slow_libs]] $corner]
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
# The input drivers are left out, because the model would count the driving
# cell into every arc and the integrating level sets its own.
set source [open $view_dir/expander_func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $view_dir/expander_func_model.sdc
set target [open $model_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
read_sdc $model_sdc

# MODEL
write_timing_model -library_name expander_$corner $view_dir/expander_$corner.lib
