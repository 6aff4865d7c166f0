source flow/lpa_top/setup.tcl

open_stage route

# Timing on routed parasitics
remove_fillers
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_before.rpt

# Repairs with incremental routing
# Only the nets that repair touches lose their wires, and the router redoes them.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
filler_placement sky130_fd_sc_hd__fill_*
global_connect

save_stage eco
