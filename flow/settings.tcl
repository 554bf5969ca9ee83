# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Flops stay RVT, as in synthesis, and so do their scan twins in repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

# FLOORPLAN
# The core holds the macros and the scan netlist's cells at the target
# utilization once the cells have grown by cell_growth: taps about 1.5 %, hold
# buffers on the macro inputs about 5 %, clock tree and timing repair the
# rest.
set utilization 0.56
set aspect_ratio 1.5                       ;# width over height
set cell_growth 0.12
set core_margin 2.16                       ;# die edge to core, 8 rows
set macro_grid_x 0.432                     ;# sites and M5 tracks
set macro_grid_y 2.16                      ;# rows and M4 tracks
set signal_layers {M2 M7}                  ;# M1 carries the rails and cell pins
set supply_layers {M8 M9}

# MACROS
set store_pattern {^u_store[./]u_macro$}
set buffer_pattern {^g_buffer_ram\[(\d)\][./]g_half\[(\d)\][./]u_ram[./]u_macro$}
set bank_pattern {^g_bank_ram\[(\d)\][./]u_ram[./]u_macro$}
set south_band 12.0                        ;# port registers and wrapper cells under the buffers
set buffer_west 15.0                       ;# buffer row starts here, clear of the west strip
set buffer_store_gap 10.0                  ;# buffer row ends this far west of the store
set pair_channel 14.0                      ;# shared pin channel of a facing pair
set bank_gap 16.0                          ;# buffer row top to bank row
set bank_pair_gap 20.0                     ;# between the two bank pairs
set macro_halo 1.08                        ;# rows cut around every macro
set channel_min 10.0                       ;# narrower gaps are blocked

# PINS
# Regions are fractions of the edge, from west to east or from south to north.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
  {bottom 0.00 0.25 {dispatch0_valid dispatch0_ready dispatch0_data retire0_valid retire0_slot retire0_count}}
  {bottom 0.25 0.50 {dispatch1_valid dispatch1_ready dispatch1_data retire1_valid retire1_slot retire1_count}}
  {bottom 0.50 0.75 {dispatch2_valid dispatch2_ready dispatch2_data retire2_valid retire2_slot retire2_count}}
  {bottom 0.75 1.00 {dispatch3_valid dispatch3_ready dispatch3_data retire3_valid retire3_slot retire3_count}}
  {top    0.02 0.48 {launch_valid launch_ready launch_data}}
  {top    0.52 0.98 {release_valid release_ready release_data}}
  {left   0.05 0.40 {scan_en scan_mode scan_in scan_out}}
  {left   0.42 0.48 {tap_tck tap_trst_n tap_tms tap_tdi tap_tdo}}
  {left   0.50 0.56 {clk rst_n}}
  {left   0.58 0.95 {apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr}}
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Pitches are of one VDD and VSS pair. The whole core gets the grid that the
# buffer row needs, about 5 W/mm2 with its logic.
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}           ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.32 10.8 1.0}
set m8_strap {1.6 1.6 6.4 1.6}
set m9_strap {1.6 1.6 6.4 1.6}
set macro_m5_strap {0.12 0.072 1.08 0.2}
set m6_m7_cut_pitch 0.078                  ;# closer V6 cuts break the deck's spacing
set m8_m9_cut_pitch 0.114                  ;# closer V8 cuts fail the GDS wire check
set m8_resistance 8.4e-3                   ;# ohm/um, the extraction rules' values
set m9_resistance 8.9e-3

# BUMPS
# VDD and VSS each on a 50 um grid, VSS offset by 25 um in x and y. A bump
# feeds the M9 straps of its net under its pad.
set bump_pitch 50.0
set bump_origin_vdd {25.0 25.0}
set bump_origin_vss {50.0 50.0}
set bump_pad 16.0
set feed_step 4.0                          ;# feed points along each strap under a pad

# EARLY IR
# Macro powers and the drop limit are read from the limits file.
set limits_file signoff/expander.limits.toml
set supply_volts 0.63                      ;# SS corner
set logic_activity 0.2                     ;# toggles a cycle on every net, estimate

# SCAN
set scan_chains 24
set scan_balance 8
set scan_twins {}
foreach vt {R L SL} {
  foreach {flop twin} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
    lappend scan_twins ${flop}_ASAP7_75t_$vt ${twin}_ASAP7_75t_$vt
  }
}
set scan_exclude {^u_core_reset[./] ^u_apb_reset[./] ^u_tap[./]}
set scan_clock_ports {apb_clk clk}          ;# in chain order
set lockup_cell DLLx1_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

# TRIALS
# A trial run in a build folder of its own can change settings from a file.
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}
