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
# PICTURE_AREA, "x0 y0 x1 y1" in um, gives a part of the die instead of all of it
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
lassign $area x0 y0 x1 y1
set longer [expr {max($x1 - $x0, $y1 - $y0)}]
save_image -area $area -resolution [expr {$longer / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
