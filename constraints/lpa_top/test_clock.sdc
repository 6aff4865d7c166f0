# Scan shift clock
# test_clk reaches both the clk and the hclk tree through the root muxes, so
# hops between the two trees are timed as ordinary shift paths.
set test_period 40.0
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
