source flow/lpa_lane/setup.tcl
source flow/common/scan.tcl

open_stage floorplan

swap_scan_flops scan_en

save_stage scan
