source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/place.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# a level that sets clock_leaf_slew lets the leaves drive register clock pins at that slew, in ps at the slow corner
if {[info exists clock_leaf_slew]} {
  set_max_transition $clock_leaf_slew -clock_path [all_clocks]
}

# one tree from the west clock pin, skew bounded so that port registers stay near the mean arrival
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $build/reports/cts_tree.txt

# port budgets now count from the mean arrival at the registers
propagate_clocks

# setup at the slow corner, hold at the fast one
repair_clocked_design

estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_latency -digits 1 >> $build/reports/cts_skew.txt
report_stage cts

save_stage cts
