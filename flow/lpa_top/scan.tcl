source flow/lpa_top/setup.tcl
source flow/common/scan.tcl

open_stage floorplan

swap_scan_flops scan_en

save_stage scan
