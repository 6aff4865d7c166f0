source flow/lpa_top/setup.tcl

open_stage scan

# Supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|vccd1)$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^(VGND|vssd1)$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Rails, met4 straps between the blocks and met5 straps over everything
# The straps run to the die edges, where the chip's core ring feeds them.
define_pdn_grid -name top -pins {met4 met5}
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.6 -offset 6.9 -spacing 12.2 -extend_to_boundary
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 6.8 -spacing 12.0 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAM rings and lane straps, both on met4, meet the met5 straps
define_pdn_grid -name sram -macro -cells $sram -halo 5
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name lane -macro -cells lpa_lane -halo 5
add_pdn_connect -grid lane -layers {met4 met5}

pdngen

save_stage pdn
