# Register bridge, fabric to main clock
# The request and the fabric-up flag pass two-flop synchronizers, and the held
# write, address and data are sampled only after the request has been seen.
# These paths are bounded to one main-clock period so that the held fields
# settle before the synchronized request, and have no hold check.
set fabric_starts [get_cells {u_reg_bridge.request* u_reg_bridge.hclk_up* u_reg_bridge.held_*}]
set_max_delay -ignore_clock_latency -from $fabric_starts -to [get_clocks clk] $clk_period
set_false_path -hold -from $fabric_starts -to [get_clocks clk]

# Register bridge, main to fabric clock
# The acknowledge and the main-up flag pass two-flop synchronizers, and the
# read data is held from the acknowledge until the next access. The same
# bound applies.
set main_starts [get_cells {u_reg_bridge.acknowledge* u_reg_bridge.clk_up* u_reg_bridge.read_data*}]
set_max_delay -ignore_clock_latency -from $main_starts -to [get_clocks hclk] $clk_period
set_false_path -hold -from $main_starts -to [get_clocks hclk]
