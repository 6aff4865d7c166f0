source flow/lpa_lane/setup.tcl

open_stage cts

# Routing resources
# The lower layers keep tracks in reserve for the detailed router. With 0.6 and 0.45 on met1 and met2 the lane
# overflowed by 314 tracks at global route, with 0.5 and 0.3 by six.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# Global route and antennas
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt
filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
global_connect
check_antennas -report_file $build_dir/reports/antennas.rpt

save_stage route
