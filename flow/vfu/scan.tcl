source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vfu/views.tcl
source flow/vfu/floorplan_procs.tcl
source flow/vfu/scan_procs.tcl

load_top_stage pdn slow

scan_replace_top_flops scan_en $reset_sync_cells
global_connect

save_stage scan
