source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spare.tcl

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# register file region over the tile's height, east of a strip that fits the sequencer and the coefficient encoder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_area 0
foreach cell [get_cells $west_cells] {
  set master [[$block findInst [get_full_name $cell]] getMaster]
  incr west_area [expr {[$master getWidth] * [$master getHeight]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip [expr {int(ceil($west_area / $place_density / [$core dy] / $site_width)) * $site_width}]
set west [expr {[$core xMin] + $strip}]
set east [expr {$west + round($regfile_region_width * $dbu / $site_width) * $site_width}]
set regfile [get_cells $regfile_cells]
if {![llength $regfile]} {
  error "gplace: no cell matches $regfile_cells"
}
set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
set group [odb::dbGroup_create $region regfile]
foreach cell $regfile {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts "gplace: [llength $regfile] register file cells in x [expr {double($west) / $dbu}] to [expr {double($east) / $dbu}] um"

# first placement, chains by location, then timing-driven placement from there
global_placement -skip_io -density $place_density
place_spare_cells [list global_placement -skip_io -timing_driven -incremental -density $place_density]
set chains [scan_stitch $scan_chains $scan_column_width scan_in scan_out]
set channel [open $build/reports/scan_chains.txt w]
foreach {chain clock} $chains {
  puts $channel "chain [lindex $chain 0] clock $clock flops [lindex $chain 1] first [lindex $chain 2] last [lindex $chain 3]"
}
close $channel
global_placement -skip_io -timing_driven -incremental -density $place_density
place_spare_anchor

save_stage gplace
