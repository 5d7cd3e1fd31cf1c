source flow/common/setup.tcl
source flow/vfu/views.tcl
source flow/vfu/floorplan_procs.tcl
source flow/vfu/route_procs.tcl
source flow/vfu/columns_wide.tcl

# the derivative's channels judged on a placed stage before routing: a global route on the stage's layers with the
# route stage's adjustment, its overflow, the guide use of each strip, of the middle channel and of each row channel
# over each column, and the congestion map as a picture
set stage $::env(STAGE)
set out $::env(CHANNELS_OUT)
file mkdir $out
# OpenROAD, which draws the map, reads the stage's DEF, since it cannot read the layout tool's database
if {[info exists ::env(CHANNELS_FROM_DEF)]} {
  read_views
  read_macro_lefs
  read_libraries {slow fast}
  read_macro_libraries {slow fast}
  read_def $build/$stage.def
  read_constraints
} else {
  load_top_stage $stage
}
if {$stage in {cts route eco final}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# the routed stage keeps the route stage's own guides, which this reads in place of routing again
if {[info exists ::env(CHANNELS_GUIDE)]} {
  set guide $::env(CHANNELS_GUIDE)
} else {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
  set guide $out/route.guide
  write_guides $guide
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
lassign [tile_columns_geometry] west_column east_column west_column_east east_column_east column_south column_north \
  souths norths
set regions [list \
  [list "west strip" $core_west $column_south $west_column $column_north] \
  [list "middle channel" $west_column_east $column_south $east_column $column_north] \
  [list "east strip" $east_column_east $column_south $core_east $column_north] \
  [list "north region" $core_west $column_north $core_east $core_north]]
for {set row 1} {$row < [llength $souths]} {incr row} {
  foreach column {west east} {
    lappend regions [list "row channel $row $column" {*}[row_channel_box $row $column]]
  }
}
foreach inst [instances_of $sram_master] box [sram_pin_channels $sram_master $sram_channel] {
  lappend regions [list "[parent_name $inst] channel" {*}$box]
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
set channel [open $out/regions.txt w]
puts $channel "row channels count from the south; row channel 1 lies above the south row"
foreach line [region_guide_use $guide $regions $layers] {
  puts $channel $line
}
close $channel

if {![llength [info commands gui::show]] || [info exists ::env(CHANNELS_GUIDE)]} {
  exit
}

# the heat map is filled only once the layout is drawn, so the picture is taken inside the window's first event
set ::picture [file normalize $out/congestion.png]
set ::heat [file normalize $out/congestion.csv]
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 800 $::picture
  gui::dump_heatmap Routing $::heat
  exit
} false
