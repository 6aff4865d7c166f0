# lpa_top, scan shift
source constraints/lpa_top/test_clock.sdc

# test_mode selects test_clk at both clock roots and bypasses the reset
# synchronizers, and scan_en selects the scan path of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_top/sram.sdc
source constraints/lpa_top/scan_ports.sdc

# bist_start passes a two-flop synchronizer, so it is bounded to one shift
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports bist_start] $test_period
set_false_path -hold -from [get_ports bist_start]
