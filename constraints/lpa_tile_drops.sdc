# lpa_tile_drops on its own, for the synthesis that the ECO stage places
# Each count's enable is captured at its clock gate, whose clock leads the
# gated flops that launch the count by the gate's own delay, about 0.8 ns at ss,
# and the module's cells lie farther apart in the free rows of the routed top
# than the synthesis estimate assumes. With the clock's own 0.3 ns the carry
# and all-ones terms came out as one ripple of 14 gates, which missed by
# 0.72 ns after layout. A setup uncertainty of 4 ns makes synthesis build
# them shallower.
source constraints/lpa_top/clocks.sdc
set_clock_uncertainty -setup 4.0 [get_clocks clk]
