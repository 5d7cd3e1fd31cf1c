source flow/common/setup.tcl
source flow/common/scan.tcl

load_stage pdn slow

scan_replace_flops scan_en
global_connect

save_stage scan
