source flow/lpa_top/setup.tcl

open_stage cts

route_reserve

# Global route and repair on its wires
# The router writes a congestion report only where edges are full, so old reports go first. Slew and load
# repair comes first: a buffer that it added on the test_clk wire after hold repair moved the main tree
# 0.25 ns later in test mode and broke hold on the bridge's crossings. It keeps a fifth of each load limit in
# hand for the diodes that come last, which took a macro's dout0 net 0.07 fF over its limit.
file delete $build_dir/reports/congestion_first.rpt $build_dir/reports/congestion.rpt
clear_route_markers
global_route -congestion_report_file $build_dir/reports/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design -cap_margin 20
repair_timing -setup
set hold_options {}
run_hook route
repair_timing -hold -hold_margin 0.05 {*}$hold_options
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
check_placement

# Detailed routing starts only from a global route without overflow
global_route_clean $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
# Diodes alone: the router's load gates and repeaters for antennas come after the last slew repair and broke
# the slew and capacitance limits. The antenna stage adds the diodes that its check still asks for. A margin
# of 75 put 4,222 diodes on the routed top of run TS1, 3,511 of them on nets that pass the sign-off rules
# without one; at 10 the same route drew 1,047, and left fewer gates to the antenna stage (114, not 131).
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt
# Fill cells alone: a decap cell beside and2_0 breaks the kit's npc.2 rule, because their npc shapes meet at
# different heights.
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_antennas -report_file $build_dir/reports/antennas.rpt

save_stage route
