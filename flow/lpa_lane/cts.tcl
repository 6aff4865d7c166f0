source flow/lpa_lane/setup.tcl

open_stage place

# Clock gates keep the drive that the RTL gives them. Left free, the repairs of this stage shrank two thirds of
# them to sdlclkp_1, which put up to 0.35 ns into a gated branch, and the tree builder then delayed every other
# branch to match.
set_dont_touch [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# Clock tree
set tree_options {}
run_hook cts
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable {*}$tree_options
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tree $build_dir/reports/cts_latency.rpt

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
