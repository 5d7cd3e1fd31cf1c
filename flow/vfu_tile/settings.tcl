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

# clock tree
# clock wires are estimated as M5, which they mostly use, rather than the platform's average of all layers
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_cluster_size 24
set clock_cluster_diameter 12

# timing repair, in ps
# hold keeps 10 ps inside the tile, since flat timing at the top reads 4 to 6 ps less than the tile alone
set setup_margin 10
set hold_margin 10

# routing
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
