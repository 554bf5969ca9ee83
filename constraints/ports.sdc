# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers once the
# tree is built, so case analysis and loads must already be set here.
source /opt/signoff/sdc.tcl

proc port_budget {way clock budget ports} {
  set edge [at_mean_arrival $clock]
  set_${way}_delay {*}$edge -max $budget $ports
  set_${way}_delay {*}$edge -min 0 $ports
}

# LAUNCH AND RELEASE
# Functional ports keep the same share of the core period in the test modes.
port_budget input core_clk [expr {0.500 * $core_period}] [get_ports {launch_valid launch_data[*]}]
port_budget output core_clk [expr {0.500 * $core_period}] [get_ports launch_ready]
port_budget input core_clk [expr {0.448 * $core_period}] [get_ports release_ready]
port_budget output core_clk [expr {0.448 * $core_period}] [get_ports {release_valid release_data[*]}]

# DISPATCH AND RETIRE
port_budget input core_clk [expr {0.400 * $core_period}] [get_ports dispatch*_ready]
port_budget output core_clk [expr {0.400 * $core_period}] [get_ports {dispatch*_valid dispatch*_data[*]}]
port_budget input core_clk [expr {0.544 * $core_period}] [get_ports retire*]

# APB
port_budget input apb_clk 4000 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
port_budget output apb_clk 4000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# TAP
# TRST is timed against TCK too, since the tester releases it between edges.
port_budget input tap_clk 8000 [get_ports {tap_tms tap_tdi tap_trst_n}]
port_budget output tap_clk 8000 [get_ports tap_tdo]

# SCAN
port_budget input core_clk [expr {0.400 * $core_period}] [get_ports {scan_en scan_mode scan_in[*]}]
port_budget output core_clk [expr {0.400 * $core_period}] [get_ports scan_out[*]]
