source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_db $out/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit's M8 and M9 carry no resistance, so the drop analysis would stop.
# The values are the extraction rules' and are kept in the database.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. Dense M5 straps
# pick up every bar and join the core grid's M6.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
lassign $macro_m5_strap width spacing pitch offset
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -orient {R0 MY} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_pdn.odb
