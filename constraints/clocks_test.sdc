# CLOCKS
# The tester drives clk and apb_clk from one 100 MHz source, so the two are
# timed together and a chain may pass from one to the other.
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $core_period [get_ports apb_clk]
create_clock -name tap_clk -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS
# The TAP stays asynchronous to the tester clock. Its crossings end in
# two-flop synchronizers or are BIST results held stable behind one, so each
# is bounded to one test period and hold is not checked.

# BIST start level from the TAP.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_clk] -to [get_clocks core_clk]

# BIST running, done, pass and fail into the TAP.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_clk]
