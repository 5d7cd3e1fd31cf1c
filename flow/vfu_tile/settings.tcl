# floorplan
set core_utilisation 0.52
set core_aspect 0.5
set core_margin 1.08
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M4
set supply_pin_layer M6

# pins: one band per lane, north to south
set lanes 8

# scan
set scan_chains 4
set scan_column_width 3.0

# register file region between the west units and the multipliers
set regfile_cells {u_register_file.*}
set multiplier_cells {g_lane*.u_multiplier.*}
set west_cells {u_sequencer.* u_booth_encoder.*}
set regfile_region_width 26.0

# placement
set place_density 0.65
