source flow/lpa_top/setup.tcl

open_stage place

# Clock tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_clock_skew >> $build_dir/reports/cts_latency.rpt

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
