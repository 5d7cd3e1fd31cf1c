# a buffer at every port, then slew, capacitance and fanout, and a legal placement
proc repair_placed_design {} {
  buffer_ports -inputs -outputs
  repair_design
  detailed_placement
  improve_placement
  check_placement -verbose
  global_connect
}

# the constraints again behind a built tree, with propagated clocks
proc propagate_clocks {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# design, setup and hold repair, then a legal placement again
proc repair_clocked_design {} {
  global setup_margin hold_margin
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  detailed_placement
  check_placement -verbose
  global_connect
}
