# RESETS
# rst_n and apb_rst_n are asserted asynchronously and reach only their reset
# synchronizers while scan_mode is low. Their delay is bounded to one core
# period, and removal is not checked because the release is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
