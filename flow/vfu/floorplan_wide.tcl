source flow/common/setup.tcl
source flow/vfu/views.tcl
source flow/vfu/floorplan_procs.tcl

read_views
read_macro_lefs
read_libraries slow
read_macro_libraries slow
read_verilog $build/synth.v
link_design $level
read_constraints

# the derivative's floorplan (doc/plan.rst): two tile columns of four rows in the south, tiles 0 to 3 in the west
# column from north to south and 4 to 7 in the east column from south to north, so that the spine runs as a U through
# the west strip and the middle channel; the north region holds the input side, the east strip the output srams
set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
lassign $core_size core_width core_height
if {$core_width < $west_strip + 2 * $tile_width + $middle_channel + $east_strip} {
  error "floorplan: a core $core_width um wide has no room for the strips, the middle channel and two tile columns"
}
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]

# rows of tiles from the core's south edge, at the pitch that keeps every tile on the rows and its pins on the pin
# layer's tracks; the west column after the west strip, the east column after the middle channel
set tile_count [llength [instances_of $tile_master]]
set rows [expr {$tile_count / $tile_columns}]
if {$rows * $tile_columns != $tile_count} {
  error "floorplan: $tile_count tiles do not fill $tile_columns columns"
}
set macro_grid [common_grid $row_height [lindex [track_grid $pin_layer y] 1]]
set tile_pitch [snap [expr {$tile_height + $tile_channel}] $macro_grid 0 ceil]
set channel [expr {$tile_pitch - $tile_height}]
if {$channel > $tile_channel_max} {
  error "floorplan: tile channel $channel um is over $tile_channel_max um"
}
set column_south [on_track_y $tile $pin_layer R0 $core_south $row_height $core_south ceil]
set west_column [snap [expr {$core_west + $west_strip}] $site_width $core_west ceil]
set east_column [snap [expr {$west_column + $tile_width + $middle_channel}] $site_width $core_west ceil]
set column_east [expr {$east_column + $tile_width}]
for {set index 0} {$index < $tile_count} {incr index} {
  set inst [$block findInst $tile_prefix$index]
  if {$inst eq "NULL"} {
    error "floorplan: no tile instance $tile_prefix$index"
  }
  if {$index < $rows} {
    set x $west_column
    set row [expr {$rows - 1 - $index}]
  } else {
    set x $east_column
    set row [expr {$index - $rows}]
  }
  place_macro_at $inst $x [expr {$column_south + $row * $tile_pitch}] R0
  set_halo $inst $tile_halo
}
set column_north [expr {$column_south + ($rows - 1) * $tile_pitch + $tile_height}]
set column_middle [expr {($core_south + $column_north) / 2}]

# north srams in a row at the east end of the north region, unrotated with pins west towards the input side's
# logic, midway between the columns and the north edge; each pin channel takes what the row leaves, up to
# sram_channel
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set north_count [llength $north_srams]
set north_room [expr {$core_east - $east_column - $north_count * ($sram_width + $site_width)}]
set north_channel [expr {min($sram_channel, $north_room / ($north_count - 1))}]
set north_channel [snap $north_channel $site_width 0 floor]
if {$north_channel < $sram_channel_min} {
  error "floorplan: the north region leaves pin channels of [format %.2f $north_channel] um between the north srams"
}
set sram_south [on_track_y $sram $pin_layer R0 [expr {($column_north + $core_north - $sram_height) / 2}] $row_height \
  $core_south floor]
if {$sram_south - $column_north < $channel || $core_north - $sram_south - $sram_height < $channel} {
  error "floorplan: the north region leaves no channel above or below the north srams"
}
set x [expr {$core_east + $north_channel}]
foreach wrapper [lreverse $north_srams] {
  set x [snap [expr {$x - $north_channel - $sram_width}] $site_width $core_west floor]
  set inst [find_macro $sram_master $wrapper]
  place_macro_at $inst $x $sram_south R0
  set_halo $inst $sram_halo
}
set north_sram_west $x

# output srams stacked in the east strip at the columns' mid-height, pins facing the east column, the southern one
# mirrored so that both read ports face the result pins between them; the gap between them holds the collector's end
# and the result wires, where the west column's results meet it from the row channel at mid-height
set east_sram_west [snap [expr {$core_east - $sram_width}] $site_width $core_west floor]
if {$east_sram_west - $column_east < $sram_channel_min} {
  error "floorplan: the east strip leaves the output srams no pin channel"
}
lassign $east_srams upper lower
set upper_south [on_track_y $sram $pin_layer R0 [expr {$column_middle + $east_sram_gap / 2}] $row_height $core_south ceil]
set lower_south [on_track_y $sram $pin_layer MX [expr {$column_middle - $east_sram_gap / 2 - $sram_height}] $row_height \
  $core_south floor]
set inst [find_macro $sram_master $upper]
place_macro_at $inst $east_sram_west $upper_south R0
set_halo $inst $sram_halo
set inst [find_macro $sram_master $lower]
place_macro_at $inst $east_sram_west $lower_south MX
set_halo $inst $sram_halo

# west edge, south to north: scan beside tile 0, then the op port and the sample port in the north region
set tile_zero_south [expr {$column_north - $tile_height}]
set west_scan [concat scan_en [lrange [port_bits scan_in*] 0 [expr {$ring_chain - 1}]]]
place_edge_pins $west_scan west $pin_layer [expr {$tile_zero_south + $tile_height / 2}] $pin_pitch
set op_pins [concat op_valid [port_bits op_data*] op_ready]
set next [place_edge_pins $op_pins west $pin_layer [expr {$column_north + $channel / 2}] $pin_pitch]
set smp_pins [concat smp_valid [port_bits smp_tag*] [port_bits smp_data*] smp_ready]
set next [place_edge_pins $smp_pins west $pin_layer [expr {$next + 2}] $pin_pitch]
if {$next > $core_north - $channel} {
  error "floorplan: the op and sample pins run past the north region"
}
place_edge_pins [list "scan_in\[$ring_chain\]"] west $pin_layer [expr {$core_north - $channel}] $pin_pitch

# north edge: the core clock and reset over the west column, midway between the clock's two trunks in the west strip
# and the middle channel; the ring over the north srams
set column_centre [expr {$west_column + $tile_width / 2}]
place_edge_pins {rst_n clk} north $north_pin_layer [expr {$column_centre - $pin_pitch}] [expr {4 * $pin_pitch}]
set ring_pins [concat ring_clk ring_rst_n [port_bits ring_in*] [port_bits ring_out*]]
place_edge_pins $ring_pins north $north_pin_layer [expr {$north_sram_west + $sram_width}] $pin_pitch

# east edge: the result port on M6 at the columns' mid-height over the output srams, the tile chains' scan outputs
# beside tile 7 in the east column's north row, the ring chain's at the north end
set result_pins [concat res_valid [port_bits res_tag*] [port_bits res_data*] res_ready]
set result_span [expr {[llength $result_pins] * $result_pin_pitch}]
place_edge_pins $result_pins east $result_pin_layer [expr {$column_middle - $result_span / 2}] $result_pin_pitch
set east_scan [lrange [port_bits scan_out*] 0 [expr {$ring_chain - 1}]]
place_edge_pins $east_scan east $pin_layer [expr {$column_north - $tile_height / 2}] $pin_pitch
place_edge_pins [list "scan_out\[$ring_chain\]"] east $pin_layer [expr {$core_north - $channel}] $pin_pitch

# every port has its place
foreach term [$block getBTerms] {
  if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$term getName] has no place"
  }
}

# rows cut around the macros' keep-outs, then taps
cut_rows -halo_width_x 0 -halo_width_y 0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# figures
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
set utilisation [expr {100 * $instance_area / ($core_width * $core_height)}]
puts $report [format "instance area %.1f um2, utilisation %.1f%%" $instance_area $utilisation]
puts $report [format "aspect %.3f (width to height), die area %.1f um2" [expr {$die_width / $die_height}] \
  [expr {$die_width * $die_height}]]
puts $report [format "tile %.3f x %.3f um, %d rows, row channel %.3f um" $tile_width $tile_height $rows $channel]
puts $report [format "west strip %.3f um, middle channel %.3f um, east strip %.3f um, north region %.3f um" \
  [expr {$west_column - $core_west}] [expr {$east_column - $west_column - $tile_width}] \
  [expr {$core_east - $column_east}] [expr {$core_north - $column_north}]]
foreach inst [concat [instances_of $tile_master] [instances_of $sram_master]] {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  puts $report [format "%-24s %-6s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach box [sram_pin_channels $sram_master 1000] inst [instances_of $sram_master] {
  lassign $box west south east north
  puts $report [format "%-24s pin channel %.3f um" [string map {\\ ""} [$inst getName]] [expr {$east - $west}]]
}
close $report

save_stage floorplan
