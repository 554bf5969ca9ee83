set constraints [file dirname [info script]]
source $constraints/clocks_test.sdc

# MODE
# Scan shift: every chain shifts, and the wrapper stays functional because the
# TAP is not scanned. The wrapper flops have only an inverted output (QN), so a
# mode bit of 0 is a 1 on its pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_tap.wrapper_intest*/QN]
set_case_analysis 1 [get_pins u_tap.wrapper_extest*/QN]

source $constraints/ports.sdc
source $constraints/resets_test.sdc
source $constraints/derates.sdc
