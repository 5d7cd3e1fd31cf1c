# hold repair of the core clock's input ports with their earliest arrival moved earlier by margin. The port budgets
# count from the register nearest the mean clock arrival; in flat timing that mean takes in the tiles' registers,
# which the tree clocks a few ps ahead of the top's (it balances each tile pin against the latest register of the
# tile's view), so the inputs arrive earlier there than in the top's own timing. The constraints are left as they
# were read.
proc repair_input_hold {ports margin hold_margin} {
  if {![info exists ::core_outside]} {
    error "the constraints set no core_outside reference for the port budgets"
  }
  set inputs [get_ports $ports]
  if {[llength $inputs] == 0} {
    error "no input port matches $ports"
  }
  set_input_delay {*}$::core_outside -min [expr {-$margin}] $inputs
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  set_input_delay {*}$::core_outside -min 0 $inputs
}
