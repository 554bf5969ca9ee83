set constraints [file dirname [info script]]
source $constraints/clocks_test.sdc

# MODE
# Stuck-at capture of the core: the TAP holds the wrapper in internal test, so
# the input cells drive the core. The wrapper flops have only an inverted
# output (QN), so a mode bit of 1 is a 0 on its pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_tap.wrapper_intest*/QN]
set_case_analysis 1 [get_pins u_tap.wrapper_extest*/QN]

source $constraints/ports.sdc
source $constraints/resets_test.sdc
source $constraints/derates.sdc
