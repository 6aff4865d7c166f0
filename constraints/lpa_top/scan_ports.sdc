# In shift the tester drives and strobes every data pin at 25 MHz, and a
# quarter of the period is left outside each way.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# Tester pins
set tester_in [get_ports -filter {direction == input} {frag_* surf_* pix_* ahb_* scan_in*}]
set_input_delay {*}$test -max 10.0 $tester_in
set_input_delay {*}$test -min 0.0 $tester_in
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
