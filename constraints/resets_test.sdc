# RESETS
# With scan_mode high the synchronizers are bypassed and the tester drives the
# resets of both domains directly, in step with its clock.
port_budget input core_clk [expr {0.400 * $core_period}] [get_ports rst_n]
port_budget input apb_clk 4000 [get_ports apb_rst_n]
