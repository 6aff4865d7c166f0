source flow/lpa_lane/setup.tcl
source flow/common/antenna.tcl

open_stage route

# Diodes and buffers in rounds, checked with the views that sign-off reads
antenna_rounds $build_dir/reports/antenna_gates.txt {}

filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

estimate_parasitics -global_routing
save_stage antenna
