source flow/common/setup.tcl
source flow/common/report.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global route, stopping on overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# repair on the global routes, then the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_stage groute

# detailed route on the signal layers; the kit's pins on M1 are reached from M2
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

# plain fill only: decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's patches do not survive extraction, so the database is written first
save_stage route

# fill leaves this session again, unsaved, so that the figures count the logic alone
remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
