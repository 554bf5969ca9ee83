# Work-graph amplification expander, functional ECO 4 on the layout of
# version 1.3. The same limits as the frozen design: requirements sections
# 1 to 3, with the outline set at the RTL freeze.

kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.4               # 3 % at 1.25 times the workload's power; static drop scales with current

[power]
corner = "SS"                   # the targets' corner
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture", "extest"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tap_clk"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# PORTS AT 800 MHZ

[[timing.port]]
name = ["launch_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["retire*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["dispatch*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["release_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# PORTS AT 100 MHZ TEST CLOCK, SAME SHARE OF THE PERIOD

[[timing.port]]
name = ["launch_*"]
modes = ["shift", "capture", "extest"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["retire*"]
modes = ["shift", "capture", "extest"]
input_pct = [0.0, 54.4]

[[timing.port]]
name = ["dispatch*"]
modes = ["shift", "capture", "extest"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["release_*"]
modes = ["shift", "capture", "extest"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]

# APB AND TAP IN EVERY MODE

[[timing.port]]
name = ["apb_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# SCAN PORTS AND ALL OTHERS

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "groups_per_lane_cycle"
value = "bench_groups_per_cycle / bench_lanes"
min = 8.0                       # lanes x 8 groups a cycle

[[goal]]
figure = "bench_cycles_per_launch"
max = 4.0

# OUTLINE
# 3:2 at 56 % utilization, set at the RTL freeze: die 195.48 x 131.76 um
# (core 191.16 x 127.44 um) from the frozen RTL's scan netlist and macros.

[[goal]]
figure = "die_area_um2"
max = 25757.0
