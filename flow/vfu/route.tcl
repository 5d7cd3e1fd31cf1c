source flow/common/setup.tcl
source flow/common/report.tcl
source flow/vfu/views.tcl
source flow/vfu/floorplan_procs.tcl
source flow/vfu/route_procs.tcl
source flow/vfu/port_procs.tcl

set ::clock_tree_built 1
load_top_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global route on M2 to M7, stopping on overflow; the kit's pins on M1 are reached from M2, and M8 and M9 carry
# only the supply
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
write_guides $build/route.guide

# the crowded places of the plan: each sram pin channel and the spine strip west of the tile column
set block [ord::get_db_block]
set core [$block getCoreArea]
set column {}
foreach inst [instances_of $tile_master] {
  set box [$inst getBBox]
  lappend column [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]
}
set tile_west [tcl::mathfunc::min {*}[lmap {west south north} $column { set west }]]
set column_south [tcl::mathfunc::min {*}[lmap {west south north} $column { set south }]]
set column_north [tcl::mathfunc::max {*}[lmap {west south north} $column { set north }]]
set regions [list [list "spine strip" [microns [$core xMin]] $column_south $tile_west $column_north]]
foreach inst [instances_of $sram_master] box [sram_pin_channels $sram_master $sram_channel] {
  lappend regions [list "[string map {\\ ""} [$inst getName]] channel" {*}$box]
}
lassign [split $signal_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    lappend layers [$layer getName]
  }
}
set channel [open $build/reports/route_regions.txt w]
foreach line [region_guide_use $build/route.guide $regions $layers] {
  puts $channel $line
}
close $channel

# repair on the global routes, then the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
repair_input_hold $input_hold_ports $input_hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_stage groute

# detailed route on the signal layers
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

# plain fill only: decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's patches do not survive extraction, so the database is written first
save_stage route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
