# In shift every lane pin faces a top flop or the tester at 25 MHz, and a
# quarter of the period is left outside each way.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

# Shift budgets
set shift_in [get_ports -filter {direction == input} {frag_* surf_* init_start drain_start drain_hold pal_* mem_read_data* scan_in*}]
set_input_delay {*}$test -max 10.0 $shift_in
set_input_delay {*}$test -min 0.0 $shift_in
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]

# In shift the read data come from the top's shadow registers through the
# wrapper's test mux, never sooner than a flop's clock-to-output after the edge.
set_input_delay {*}$test -min 0.2 [get_ports mem_read_data*]
