# Layout picture of a level's DEF

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $cells/lef/sky130_ef_sc_hd.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 2000 pixels along the longer side (PICTURE_PIXELS), without the supply grid
set pixels 2000
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy])}]
save_image -resolution [expr {[ord::dbu_to_microns $longer] / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
