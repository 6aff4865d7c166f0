source flow/lpa_lane/setup.tcl
source flow/common/scan.tcl

read_kit_lefs $block_lefs
read_kit_timing $block_libs
read_verilog $netlist
link_design $design
read_constraints

source flow/common/stack.tcl

# Cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan ne ""} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Outline
# The outline is the one delivered at RTL freeze. Its height follows the macro stack beside the lane, and its
# width is whole met4 pitches (0.92 um), so that a mirrored copy keeps its pins on the top's tracks.
lassign [site_size] site_width site_height
set die_width 264.96
set die_height 1379.04
set margin_x 2.76
set margin_y $site_height
if {abs([snap_up $stack_height $site_height] - $die_height) > 0.001} {
  error "the macro stack needs a lane [snap_up $stack_height $site_height] um high, not $die_height um"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "lane: cells %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% of the core, %.1f%% expected when routed" \
  $cell_area $die_width $die_height $core_width $core_height [expr {100 * $cell_area / $core_width / $core_height}] \
  [expr {100 * $cell_area * $routed_growth / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks
set_routing_layers -signal $routing_layers -clock $clock_layers

# Taps
tapcell -distance 14 -tapcell_master $tap_master

# Pins
# Every signal pin stands where the committed plan puts it, so that a new netlist cannot move one.
source flow/common/pins.tcl
place_pin_plan flow/lpa_lane/pin_plan.txt [dict create macro $sram_height pitch $stack_pitch]

save_stage floorplan
