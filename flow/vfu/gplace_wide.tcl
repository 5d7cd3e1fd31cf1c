# the derivative's global placement: the top's, with the row channels that carry a bus kept at a low density
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spare.tcl
source flow/vfu/views.tcl
source flow/vfu/floorplan_procs.tcl
source flow/vfu/scan_procs.tcl
source flow/vfu/columns_wide.tcl

load_top_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# the placer packs the sram pin channels with the logic that their pins pull in; partial blockages leave room for
# their wires during global placement and go before legalisation, which would count the channels' taps against them
set block [ord::get_db_block]
set channel_blockages {}
foreach box [sram_pin_channels $sram_master $sram_channel] {
  lassign $box west south east north
  set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $south] [dbu $east] [dbu $north]]
  $blockage setMaxDensity [expr {100 * $sram_channel_density}]
  lappend channel_blockages $blockage
}

# the row channels that carry a bus, at their own low density, or kept clear where that is 0
foreach {row column} [concat {*}$bus_channels] {
  lassign [row_channel_box $row $column] west south east north
  set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $south] [dbu $east] [dbu $north]]
  if {$bus_channel_density > 0} {
    $blockage setMaxDensity [expr {100 * $bus_channel_density}]
  }
  lappend channel_blockages $blockage
}

# first placement, the top's own chains by location, then timing-driven placement from there
global_placement -density $place_density
place_spare_cells [list global_placement -timing_driven -incremental -density $place_density]
set chains [stitch_top_chains]
set channel [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  puts $channel $chain
}
close $channel
global_placement -timing_driven -incremental -density $place_density
place_spare_anchor
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

save_stage gplace
