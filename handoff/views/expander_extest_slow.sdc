# Written by make views; make handoff-views copies it to handoff/views.
# For a top that reads expander_slow.lib, at that corner alone.
# core_clk reaches its registers 294.4 ps after its port at SS, on average.
# apb_clk reaches its registers 130.3 ps after its port at SS, on average.
# tap_clk reaches its registers 97.6 ps after its port at SS, on average.
current_design expander
create_clock -name core_clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name apb_clk -period 10000.0000 [get_ports {apb_clk}]
set_clock_uncertainty -setup 35.0000 apb_clk
set_clock_uncertainty -hold 8.0000 apb_clk
set_propagated_clock [get_clocks {apb_clk}]
create_clock -name tap_clk -period 20000.0000 [get_ports {tap_tck}]
set_clock_uncertainty -setup 35.0000 tap_clk
set_clock_uncertainty -hold 8.0000 tap_clk
set_propagated_clock [get_clocks {tap_clk}]
set_input_delay 118.8 -clock [get_clocks {apb_clk}] -min [get_ports {apb_addr[*] apb_enable apb_rst_n apb_sel apb_wdata[*] apb_write}]
set_input_delay 4141.8 -clock [get_clocks {apb_clk}] -max [get_ports {apb_addr[*] apb_enable apb_rst_n apb_sel apb_wdata[*] apb_write}]
set_input_delay 271.3 -clock [get_clocks {core_clk}] -min [get_ports {dispatch0_ready dispatch1_ready dispatch2_ready dispatch3_ready launch_data[*] launch_valid release_ready retire0_count[*] retire0_slot[*] retire0_valid retire1_count[*] retire1_slot[*] retire1_valid retire2_count[*] retire2_slot[*] retire2_valid retire3_count[*] retire3_slot[*] retire3_valid rst_n scan_en scan_in[*] scan_mode}]
set_input_delay 4317.4 -clock [get_clocks {core_clk}] -max [get_ports {dispatch0_ready dispatch1_ready dispatch2_ready dispatch3_ready rst_n scan_en scan_in[*] scan_mode}]
set_input_delay 5317.4 -clock [get_clocks {core_clk}] -max [get_ports {launch_data[*] launch_valid}]
set_input_delay 4797.4 -clock [get_clocks {core_clk}] -max [get_ports {release_ready}]
set_input_delay 5757.4 -clock [get_clocks {core_clk}] -max [get_ports {retire0_count[*] retire0_slot[*] retire0_valid retire1_count[*] retire1_slot[*] retire1_valid retire2_count[*] retire2_slot[*] retire2_valid retire3_count[*] retire3_slot[*] retire3_valid}]
set_input_delay 88.4 -clock [get_clocks {tap_clk}] -min [get_ports {tap_tdi tap_tms tap_trst_n}]
set_input_delay 8106.9 -clock [get_clocks {tap_clk}] -max [get_ports {tap_tdi tap_tms tap_trst_n}]
set_output_delay -118.8 -clock [get_clocks {apb_clk}] -min [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay 3858.2 -clock [get_clocks {apb_clk}] -max [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay -271.3 -clock [get_clocks {core_clk}] -min [get_ports {dispatch0_data[*] dispatch0_valid dispatch1_data[*] dispatch1_valid dispatch2_data[*] dispatch2_valid dispatch3_data[*] dispatch3_valid launch_ready release_data[*] release_valid scan_out[*]}]
set_output_delay 3682.6 -clock [get_clocks {core_clk}] -max [get_ports {dispatch0_data[*] dispatch0_valid dispatch1_data[*] dispatch1_valid dispatch2_data[*] dispatch2_valid dispatch3_data[*] dispatch3_valid scan_out[*]}]
set_output_delay 4682.6 -clock [get_clocks {core_clk}] -max [get_ports {launch_ready}]
set_output_delay 4162.6 -clock [get_clocks {core_clk}] -max [get_ports {release_data[*] release_valid}]
set_output_delay -88.4 -clock [get_clocks {tap_clk}] -min [get_ports {tap_tdo}]
set_output_delay 7893.1 -clock [get_clocks {tap_clk}] -max [get_ports {tap_tdo}]
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {tap_clk}] 10000.0000
set_max_delay -ignore_clock_latency -from [get_clocks {tap_clk}] -to [get_clocks {core_clk}] 10000.0000
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {tap_clk}]
set_false_path -hold -from [get_clocks {tap_clk}] -to [get_clocks {core_clk}]
set_load -pin_load 5.0000 [get_ports {apb_rdata[*] apb_ready apb_slverr dispatch0_data[*] dispatch0_valid dispatch1_data[*] dispatch1_valid dispatch2_data[*] dispatch2_valid dispatch3_data[*] dispatch3_valid launch_ready release_data[*] release_valid scan_out[*] tap_tdo}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_addr[*] apb_clk apb_enable apb_rst_n apb_sel apb_wdata[*] apb_write clk dispatch0_ready dispatch1_ready dispatch2_ready dispatch3_ready launch_data[*] launch_valid release_ready retire0_count[*] retire0_slot[*] retire0_valid retire1_count[*] retire1_slot[*] retire1_valid retire2_count[*] retire2_slot[*] retire2_valid retire3_count[*] retire3_slot[*] retire3_valid rst_n scan_en scan_in[*] scan_mode tap_tck tap_tdi tap_tms tap_trst_n}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
