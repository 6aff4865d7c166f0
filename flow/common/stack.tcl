# Macro stack geometry, shared by the lane's pins and the top's macros

set sram_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Macro columns routed where each macro's top edge lay about 0.8 um above a multiple of 6.9 um, so the
# macros stand a whole number of 6.9 um steps apart, with at least 90 um of channel between them.
set stack_grid 6.9
set stack_edge_offset 0.8
set stack_pitch [expr {ceil(($sram_height + 90.0) / $stack_grid) * $stack_grid}]
set stack_channel [expr {$stack_pitch - $sram_height}]
set stack_height [expr {2 * $stack_pitch + $sram_height}]

# South to north
set stack_roles {slot1 slot0 surf}
