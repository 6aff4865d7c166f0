# lpa_lane, functional mode
set clk_period 9.615
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is static in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/drive.sdc
source constraints/lpa_lane/ports.sdc
