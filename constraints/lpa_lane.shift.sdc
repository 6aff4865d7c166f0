# lpa_lane, scan shift
set test_period 40.0
create_clock -name clk -period $test_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en selects the scan path of every flop
set_case_analysis 1 [get_ports scan_en]

# The reset stays released while the chains shift, as the top holds rst_n.
set_case_analysis 1 [get_ports rst_n]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_lane/scan_ports.sdc
