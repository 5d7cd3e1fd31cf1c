# release 1.7: the derivative's settings on the mended sources
source flow/vfu/settings_wide.tcl

# spare cells: the same grid, on which the mended top's registers fill 52 cells at the first placement, and the same
# 9 control clusters
set spare_clusters 61
