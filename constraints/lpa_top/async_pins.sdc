# Asynchronous inputs
# rst_n and hresetn assert at once and are released through the reset
# synchronizers, and bist_start passes a two-flop synchronizer. Each is
# bounded to a period of the clock that samples it, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
set_false_path -hold -from [get_ports hresetn]
set_max_delay -ignore_clock_latency -from [get_ports bist_start] $clk_period
set_false_path -hold -from [get_ports bist_start]

# Scan inputs outside shift
# scan_in reaches only scan-in pins and lockups, and with scan_en at 0 no
# scan-in pin is selected, so nothing from it is captured in this mode. It is
# bounded like the other static pins rather than given a budget.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $clk_period
set_false_path -hold -from [get_ports scan_in*]
