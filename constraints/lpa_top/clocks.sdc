# Main and fabric clocks
set clk_period 9.615
set hclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
