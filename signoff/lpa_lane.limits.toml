# Estoril-LPA lane partition: the specification's limits
kind = "block"
kit = "sky130hd"

# Twice the 21,000 cells of one lane, a ceiling
cells = 42000

[limits]
# 3% per rail, shared as 2% at the top and 1% in each lane
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# The lane's one clock port, at the main clock and in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline, fixed at RTL freeze and delivered with it: 264.96 x 1,379.04 um
[[goal]]
figure = "die_width_um"
min = 264.95
max = 264.97

[[goal]]
figure = "die_height_um"
min = 1379.03
max = 1379.05
