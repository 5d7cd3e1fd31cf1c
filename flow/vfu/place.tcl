source flow/common/setup.tcl
source flow/common/report.tcl
source flow/vfu/views.tcl

load_top_stage gplace
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place

save_stage place
