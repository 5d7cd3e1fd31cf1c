# the respin for power keeps the spare base's plan
source flow/vfu_tile/settings_spare.tcl

# clock tree: leaves drive larger clusters at a slower edge, well inside sign-off's 60 ps at the register pins, so
# that fewer buffers switch every cycle
set clock_cluster_size 40
set clock_cluster_diameter 20
set clock_leaf_slew 50
