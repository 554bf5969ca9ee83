set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# MODE
# Functional operation: no scan, and the TAP's wrapper flops hold the wrapper
# transparent. Those flops have only an inverted output (QN), so a mode bit of
# 0 is a 1 on its pin.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.wrapper_intest*/QN]
set_case_analysis 1 [get_pins u_tap.wrapper_extest*/QN]

source $constraints/ports.sdc
source $constraints/resets_async.sdc
source $constraints/derates.sdc
