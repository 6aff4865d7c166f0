# Hold repair options for laypnr's repair_timing, read by flow/lpa_lane/route.tcl and flow/lpa_top/route.tcl
# As in the ECO stage, only ends under the margin are repaired: by default the repair also pads ends that
# already meet it narrowly.
set hold_options [list -hold_missed_only]
