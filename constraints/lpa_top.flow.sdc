# lpa_top, all modes at once for the layout flow
# test_mode, scan_en and the BIST select are left free, so that repair sees the
# functional, BIST, shift and capture paths together. Sign-off times each mode
# on its own file.
source constraints/lpa_top/clocks.sdc
source constraints/lpa_top/test_clock.sdc

# test_clk shares both trees with clk and hclk through the root muxes
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks test_clk]
set_clock_groups -physically_exclusive -group [get_clocks hclk] -group [get_clocks test_clk]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_top/sram.sdc
source constraints/lpa_top/ports.sdc
source constraints/lpa_top/async_pins.sdc
source constraints/lpa_top/crossings.sdc
source constraints/lpa_top/scan_hops.sdc
source constraints/lpa_top/macro_pins.sdc

# The lane hops are false only on the main clock. In shift and capture they
# are test_clk paths and keep their hold check.
unset_path_exceptions -through [get_pins u_lane*/scan_in*]
set_false_path -from [get_clocks clk] -through [get_pins u_lane*/scan_in*]

# Tester pins
# These repeat the shift and capture budgets with -add_delay, which keeps the
# budgets of the main and fabric clocks on the same ports. scan_in and the BIST
# status outputs keep their one-period bounds for setup, so they take only the
# tester's hold budget. scan_in reaches hclk flops first, on the short fabric
# tree, and needs hold repair in shift.
set test [at_mean_arrival test_clk]
set tester_in [get_ports -filter {direction == input} {frag_* surf_* pix_* ahb_*}]
set tester_out [get_ports -filter {direction == output && name !~ bist_*} *]
set_input_delay {*}$test -max 10.0 -add_delay $tester_in
set_input_delay {*}$test -min 0.0 -add_delay $tester_in
set_output_delay {*}$test -max 10.0 -add_delay $tester_out
set_output_delay {*}$test -min 0.0 -add_delay $tester_out

unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}$test -min 0.0 -add_delay [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk hclk}]
