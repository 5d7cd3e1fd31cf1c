source flow/common/setup.tcl
source flow/vfu/views.tcl

load_top_stage floorplan slow

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the tile's lower grid in the top's own areas: M1 and M2 rails, M5 and M6 straps
# M7 joins them and the tiles' M6 supply pins to M8 and M9 straps over the whole macro; the M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches above M6: the default via arrays break the kit's cut spacing (V6, V7 45 nm; V8 57 nm)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# tiles: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name tile -macro -cells $tile_master -halo $tile_halo -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

# srams: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
