set constraints [file dirname [info script]]
source $constraints/clocks_test.sdc

# MODE
# Wrapper external test: output cells drive the ports and input cells capture
# them. scan_en is left free because the tester toggles it between load and
# capture in this mode. The wrapper flops have only an inverted output (QN), so
# a mode bit of 1 is a 0 on its pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins u_tap.wrapper_intest*/QN]
set_case_analysis 0 [get_pins u_tap.wrapper_extest*/QN]

source $constraints/ports.sdc
source $constraints/resets_test.sdc
source $constraints/derates.sdc
