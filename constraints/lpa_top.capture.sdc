# lpa_top, scan capture
source constraints/lpa_top/test_clock.sdc

# test_mode selects test_clk at both clock roots and bypasses the reset
# synchronizers. With scan_en low every flop takes its functional input for
# one test_clk cycle, so paths between the clk and hclk trees are timed here
# as ordinary paths of one clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The resets stay released through the capture cycle.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_top/sram.sdc
source constraints/lpa_top/scan_ports.sdc

# bist_start passes a two-flop synchronizer, so it is bounded to one test
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports bist_start] $test_period
set_false_path -hold -from [get_ports bist_start]
