source flow/lpa_lane/setup.tcl
source flow/common/antenna.tcl

open_stage route

# Diodes where the sign-off view of the rules still finds a gate over a limit
add_diodes $build_dir/reports/antenna_gates.txt
detailed_route -output_drc $build_dir/reports/antenna_drc.rpt
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

estimate_parasitics -global_routing
save_stage antenna
