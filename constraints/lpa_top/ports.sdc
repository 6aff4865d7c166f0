# Port budgets count from the mean clock arrival at the port registers,
# because the neighbouring blocks are clocked at a matched insertion delay.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Fragment port
set fragment_in [get_ports -filter {direction == input} frag_*]
set_input_delay {*}$main -max 4.3 $fragment_in
set_input_delay {*}$main -min 0.0 $fragment_in
set_output_delay {*}$main -max 4.3 [get_ports frag_ready]
set_output_delay {*}$main -min 0.0 [get_ports frag_ready]

# Surface port
set surface_in [get_ports -filter {direction == input} surf_*]
set_input_delay {*}$main -max 4.8 $surface_in
set_input_delay {*}$main -min 0.0 $surface_in
set_output_delay {*}$main -max 4.8 [get_ports surf_ready]
set_output_delay {*}$main -min 0.0 [get_ports surf_ready]

# Pixel port
set pixel_out [get_ports -filter {direction == output} pix_*]
set_input_delay {*}$main -max 3.8 [get_ports pix_ready]
set_input_delay {*}$main -min 0.0 [get_ports pix_ready]
set_output_delay {*}$main -max 3.8 $pixel_out
set_output_delay {*}$main -min 0.0 $pixel_out

# AHB-Lite slave
set ahb_in [get_ports -filter {direction == input} ahb_*]
set ahb_out [get_ports -filter {direction == output} ahb_*]
set_input_delay {*}$fabric -max 10.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 10.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# BIST status
# bist_done and bist_fail are levels that the tester reads long after a run
# ends, so each is bounded to one main-clock period instead of given a budget.
set_max_delay -ignore_clock_latency -to [get_ports {bist_done bist_fail}] $clk_period

# Scan outputs outside shift
# Nothing samples scan_out in this mode. It gets a budget like the data ports
# so that every chain end is timed, including those that end on a wrapper's
# shadow register, which has no clock outside test mode.
set_output_delay {*}$main -max 4.0 [get_ports scan_out*]
set_output_delay {*}$main -min 0.0 [get_ports scan_out*]
