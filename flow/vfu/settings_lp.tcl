# the respin for power keeps the spare base's plan
source flow/vfu/settings_spare.tcl

# the grid rule of the spare base gives a cluster to each grid cell that holds registers at the first placement,
# and the respin's first placement has registers in one cell more than the base's
set spare_clusters 36
