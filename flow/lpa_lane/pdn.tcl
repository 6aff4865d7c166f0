source flow/lpa_lane/setup.tcl

open_stage scan

# Supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Rails and met4 straps
# The straps are the lane's supply pins. The top crosses them with its met5 straps and drops vias where they
# meet, so the lane needs no met5 of its own.
define_pdn_grid -name lane -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.6 -pitch 55.2 -offset 13.8 -spacing 25.99
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

save_stage pdn
