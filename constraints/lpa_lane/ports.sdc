# Lane port budgets from the top floorplan, at ss and counted from the mean
# clock arrival at the lane registers.
#
# Inputs from top flops. The distributor and sequencer sit in the north band
# above the lanes, and the registers at its east end. The longest case is the
# palette broadcast to lane 0, about 3 mm away: a top flop's clock-to-output of
# 0.68 ns, about 2.9 ns of buffered wire and half the 0.7 ns skew allowance make
# about 3.9 ns. The budget is 6.0 ns, which leaves the lane 3.3 ns from the pin
# to its input register beside it.
#
# Read data. The macro captures the address at the rising edge and drives
# data after the falling edge, 4.81 ns later. Its clk1 to dout1 is 0.48 ns
# typical and 0.97 ns with the slow derate of 2.01. The wrapper's read mux adds
# 0.45 ns and the wire across the channel 0.25 ns, so the data reach the pin at
# 6.48 ns. The budget is half a period plus 2.2 ns (7.0 ns), which keeps the
# 0.48 ns SRAM slack target outside the lane and leaves 2.3 ns to the capture
# flops beside the memory edge. The macro holds its data
# only briefly after the next rising edge, and its view has no arc for that.
# Every capture flop is clocked at most 0.2 ns after its macro's clk1, which
# the top checks flat, so the earliest change is taken 0.2 ns after the edge.
# A smaller figure would have hold repair put delay cells on this half-cycle
# path.
#
# Outputs to the macros. The shared read address runs along the whole stack,
# up to 1.4 mm and about 1.2 ns buffered, then through the BIST mux (0.45 ns)
# and the 16x pin inverter (0.1 ns) to a pin with 0.21 ns of derated setup,
# 1.96 ns in all, and 0.48 ns of it must stay as slack. The budget is 6.0 ns,
# which leaves the lane 3.3 ns from its output registers to the memory edge.
#
# Outputs to top flops. Up to 1 mm of wire (1.0 ns), the top flop's setup
# (0.3 ns) and half the skew allowance make 1.65 ns. The budget is 6.0 ns, as
# for the inputs, since the lane drives these from registers at its edges.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Inputs from top flops
set top_in [get_ports -filter {direction == input} {rst_n frag_* surf_* init_start drain_start drain_hold pal_* scan_in*}]
set_input_delay {*}$main -max 6.0 $top_in
set_input_delay {*}$main -min 0.0 $top_in

# Read data from the macros
set read_data [get_ports mem_read_data*]
set_input_delay {*}$main -max [expr {$clk_period / 2 + 2.2}] $read_data
set_input_delay {*}$main -min 0.2 $read_data

# Outputs to the macros
set memory_out [get_ports -filter {direction == output} mem_*]
set_output_delay {*}$main -max 6.0 $memory_out
set_output_delay {*}$main -min 0.0 $memory_out

# Outputs to top flops
set top_out [get_ports {frag_room tile_done busy pix_* drop scan_out*}]
set_output_delay {*}$main -max 6.0 $top_out
set_output_delay {*}$main -min 0.0 $top_out
