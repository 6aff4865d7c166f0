# Scan hops between the clock trees, for the modes on clk and hclk
# Each chain passes from its hclk flops into its clk flops through a lockup latch
# that the layout flow adds, so these lines are read with the layout only. The
# latch feeds nothing but the scan data input of the next flop, which scan_en
# held at 0 never selects. The hop is bounded like the register bridge's crossings
# and has no hold check; in shift and capture it is timed on test_clk.
set scan_lockups [get_cells scan_lockup_hclk_*]
set_max_delay -ignore_clock_latency -from $scan_lockups -to [get_clocks clk] $clk_period
set_false_path -hold -from $scan_lockups -to [get_clocks clk]
