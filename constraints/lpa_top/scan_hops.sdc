# Scan hops between the clock trees, for the modes on clk and hclk
# Each chain passes from its hclk flops into its clk flops through a lockup latch
# that the layout flow adds, so these lines are read with the layout only. The
# latch feeds nothing but the scan data input of the next flop, which scan_en
# held at 0 never selects. The hop is bounded like the register bridge's crossings
# and has no hold check; in shift and capture it is timed on test_clk.
set scan_lockups [get_cells scan_lockup_hclk_*]
set_max_delay -ignore_clock_latency -from $scan_lockups -to [get_clocks clk] $clk_period
set_false_path -hold -from $scan_lockups -to [get_clocks clk]

# Scan hops between the lanes
# Each lane's chains end on a lockup latch that opens on the low phase, so a
# hop from one lane's scan_out into the next lane's scan_in has half a clk
# period, which the wire across the stacks does not fit. With scan_en held at
# 0 a lane never reads its scan_in pins: the equivalence proof of the lane's
# routed netlist leaves them free and finds every output and register equal to
# the RTL, which ties them low. These paths are timed in shift and capture on
# test_clk. The exception names the pins as a point that the paths pass, so
# that it also holds where both levels are timed flat.
set_false_path -through [get_pins u_lane*/scan_in*]
