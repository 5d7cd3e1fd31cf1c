source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/vfu/views.tcl

set ::clock_tree_built 1
load_top_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# the routed layout at both corners, with its wires extracted
read_extraction $build/eco_route.spef
set before [eco_figures]

# a repair runs only where a check fails, and then aims at the level's margin; a level that sets eco_slew_margin
# also repairs slew where less than that percentage of the limit is left, since sign-off's timer reads more slew on
# some long nets than this one
set design_options {}
set slew_short 0
if {[info exists eco_slew_margin]} {
  set design_options [list -slew_margin $eco_slew_margin]
  set slew_short [expr {[dict get $before slew_slack] < $eco_slew_margin / 100.0 * [dict get $before slew_limit]}]
}
set repairs {}
if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout] || $slew_short} {
  lappend repairs design
}
if {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0} {
  lappend repairs setup
}
if {min([dict get $before hold_slow], [dict get $before hold_fast]) < 0} {
  lappend repairs hold
}

set after {}
set changes [dict create added {} removed {} resized {} moved {}]
set rerouted {}
set routing {}
if {[llength $repairs]} {
  # fill makes room for the new cells and is placed again after routing
  remove_fillers
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]

  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design {*}$design_options
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  }

  # cells that the repair left alone are locked, so that legalisation moves only new and resized ones
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # only the touched nets lose their wires; the router keeps the rest
  set changes [cell_changes $cells_before [cell_snapshot]]
  set rerouted [touched_nets $nets_before [net_snapshot] $changes]
  foreach name $rerouted {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
  dict set routing "routing violations" [routing_violations $build/reports/eco_drc.rpt]
  dict set routing "antenna violations" [check_antennas -report_file $build/reports/eco_antennas.rpt]

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

save_stage eco

if {[llength $repairs]} {
  read_extraction $build/eco.spef
  set after [eco_figures]
}
write_eco_report $build/reports/eco $before $after $repairs $changes $rerouted $routing
dict for {label count} $routing {
  if {$count} {
    error "eco: $count $label left, see $build/reports/eco.rpt"
  }
}
