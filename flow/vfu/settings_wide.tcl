# release 1.6, the derivative with a wider outline: release 1.5's function and tiles, and the respin's settings,
# in a rectangle of about 2:3 (doc/plan.rst, "The derivative's outline")
source flow/vfu/settings_lp.tcl

# outline: the west strip, two tile columns, the middle channel and the east strip make the width; the height brings
# the tiles, srams and cells to 52% of the core, as release 1.1's did
set core_size {275.238 378.270}
set tile_columns 2
set west_strip 17.0
set middle_channel 20.0
set east_strip 28.0

# spare cells: release 1.4's plan on the new outline, a cluster in every grid cell that holds registers at the first
# placement, so the count follows the outline. The grid counts scan flip-flops only, and the reset synchronisers'
# plain flip-flops stood alone in a cell of the north region, 64 and 69 um from the nearest cluster (wide-p4), so
# the core reset's synchroniser gets a control cluster of its own
unset spare_grid_clusters
lappend spare_control {u_reset_control.u_core_reset_sync.*} 1
# on the 33 x 50 um grid, the last timing-driven placement left 12 registers in cells that held none at the first
# placement, up to 40.6 um from a cluster (wide-f4); cells of 30 x 50 um, whose half-diagonal is 29.2 um, left none
# beyond the bound (wide-f5: 28.01 um at most)
set spare_grid_pitch {30.0 50.0}
set spare_clusters 54

# the output srams stand this far apart at the columns' mid-height (doc/plan.rst)
set east_sram_gap 30.0

# row channels that carry a bus, counted from the south (row channel 1 lies above the south row), each as the column
# whose width it spans: the spine's hop from stage 3 to stage 4, and the west column's results on their way to the
# collector. Global placement keeps them at a low density, so that the buses find their tracks
set bus_channels {{1 west} {2 east}}
set bus_channel_density 0.2

# the top's own cells take about 3,300 um2, and at the top's density of 0.6 global placement packed the collector
# and the output side into the east end of the row channel at mid-height, which the global router then overflowed
set place_density 0.35
