source flow/common/setup.tcl

read_views
read_libraries slow
read_verilog $build/synth.v
link_design $level
read_constraints

# core from the synthesized area at the starting utilisation, about twice as wide as tall
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area / $core_utilisation}]
set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {2 * round($core_area / $core_width / $row_height / 2) * $row_height}]
# a speed grade keeps the outline frozen with the first release's netlist
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/$level/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage floorplan
