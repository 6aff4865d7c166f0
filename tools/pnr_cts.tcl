# Tree limits for laypnr's clock_tree_synthesis, read by flow/<level>/cts.tcl
# The tree builder spends skew on data paths unless -max_skew bounds it. Each level keeps well inside its share,
# so that the port registers stay near the mean arrival that the port budgets count from. Gates in the clock
# network are not copied, so the netlist keeps the clock muxes and gates of the RTL.
set tree_options [list -max_skew 0.25 -no_gate_clones]
