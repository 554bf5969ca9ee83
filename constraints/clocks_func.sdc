# CLOCKS
set core_period 1250
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tap_clk -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS
# The three clocks are asynchronous here, and every crossing ends in a
# two-flop synchronizer or is a word held stable behind one. Each is bounded
# to one core period so that the bits of a held word arrive within a cycle of
# each other, and hold is not checked because the clocks have no fixed phase.

# Configuration and read requests, configuration word and read address.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledges, core status levels and read data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# BIST start level from the TAP.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_clk] -to [get_clocks core_clk]

# BIST running, done, pass and fail into the TAP.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_clk]
