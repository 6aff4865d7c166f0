source flow/lpa_lane/setup.tcl

open_stage cts

# Routing resources
# The detailed router finishes the lane in a few passes, so the lower layers keep only a small reserve. With
# 0.5, 0.3, 0.2 and 0.15 on met1 to met4 the lane overflowed by 20 tracks at global route, and with 0.3, 0.15
# and 0.1 still by one here and there.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Global route and repair on its wires
# The router writes a congestion report only where edges are full, so old reports go first.
file delete $build_dir/reports/congestion_first.rpt $build_dir/reports/congestion.rpt
clear_route_markers
global_route -congestion_report_file $build_dir/reports/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
# Setup is repaired with 0.05 ns in hand: the second global route and the diodes after it moved the worst path
# of the widened lane from 0 to -0.01 ns.
repair_timing -setup -setup_margin 0.05
set hold_options {}
run_hook route
repair_timing -hold -hold_margin 0.05 {*}$hold_options
repair_design
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
check_placement

# Detailed routing starts only from a global route without overflow
# The widened lane filled one edge beside the memory channel pins to one track past the met2 reserve.
global_route_clean $build_dir/reports/congestion.rpt {met1 0.05 met2 0.05}
estimate_parasitics -global_routing
# Diodes alone: the router's load gates and repeaters for antennas come after the last slew repair and broke
# the slew and capacitance limits. The antenna stage adds what its check still asks for. A margin of 75 put 830
# diodes on the routed lane of run L4, 712 of them on nets that pass the sign-off rules without one, so the lane
# takes the top's margin of 10.
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt
# Fill cells alone: a decap cell beside and2_0 breaks the kit's npc.2 rule, because their npc shapes meet at
# different heights.
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_antennas -report_file $build_dir/reports/antennas.rpt

save_stage route
