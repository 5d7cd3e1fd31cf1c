# one corner's timing view of a saved stage; the level above counts its own drivers, so the view is written
# without the port drivers
proc write_timing_view {corner stage} {
  global build level platform
  set channel [open constraints/${level}_func.sdc]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
  set view_sdc $build/abstract/${level}_$corner.sdc
  set channel [open $view_sdc w]
  puts -nonewline $channel $constraints
  close $channel

  # parasitics come first, so that the port budgets count from the extracted mean clock arrival
  set ::clock_tree_built [expr {$stage ni {floorplan pdn scan gplace place}}]
  source $platform/setRC.tcl
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } elseif {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  read_sdc $view_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {![design_is_routed]} {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
}
