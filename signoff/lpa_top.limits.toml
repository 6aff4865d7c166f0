# Estoril-LPA top level: the specification's limits
kind = "block"
kit = "sky130hd"

# Twice the 20,000 cells of top logic, a ceiling
cells = 40000

[limits]
# 3% per rail, shared as 2% at the top and 1% in each lane
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# Uncharacterized macros, an estimate for IR analysis
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Drivers and loads on every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Port budgets on the main clock, each way
[[timing.port]]
name = "frag_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "surf_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AHB-Lite on the fabric clock, each way
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_fragments_per_kcycle"
min = 2000

[[goal]]
figure = "bench_drain_cycles"
max = 256

[[goal]]
figure = "bench_mbist_cycles"
max = 8000

# Outline, fixed at RTL freeze and delivered with it: 3,339.14 x 1,648.32 um,
# within 7 mm2
[[goal]]
figure = "die_width_um"
min = 3339.13
max = 3339.15

[[goal]]
figure = "die_height_um"
min = 1648.31
max = 1648.33

[[goal]]
figure = "die_area_um2"
max = 7000000
