source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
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

# NETLIST
# Taps and fillers have no function and are left out.
set physical {}
foreach vt {R L SL} {
  lappend physical TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $view_dir/expander.v

# ABSTRACT
write_abstract_lef $view_dir/expander.lef

# PARASITICS
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/expander.spef
