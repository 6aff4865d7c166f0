source flow/lpa_top/setup.tcl

open_stage pdn

set_placement_padding -masters $npc_masters -left 1 -right 1

# Global placement
# The top's logic fills about a tenth of the free area. A modest density keeps each unit near the lane, macro
# or pin that it serves instead of spreading it over the bands.
global_placement -timing_driven -routability_driven -density 0.45

# Scan chains are stitched by location once the cells have places
if {[file exists flow/lpa_top/stitch.tcl]} {
  source flow/lpa_top/stitch.tcl
}

# Port buffers
# Sign-off wants a buffer at every port that switches, and a port's net kept short also keeps its antenna
# ratio low, which the router's own check does not count against the pin.
buffer_ports

# buffer_ports passes over clock ports, and test_clk is one in the flow's constraints. In the functional modes
# it is an ordinary input, which sign-off wants buffered.
set block [ord::get_db_block]
set pin_box [[$block findBTerm test_clk] getBBox]
set test_input [insert_buffer -net test_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name test_clk_input \
  -net_name test_clk_input -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]]

# test_clk route
# In test mode the port buffer drives the main clock mux, 1.65 mm away below the clk pin, and the fabric clock
# mux near the port. The long wire is a clock net that ends on a clock buffer beside the main mux, and no repair
# may touch it: a slew buffer that the route stage once put halfway along it made the main tree 0.29 ns late
# against the fabric tree in test mode. The tree stage pads the fabric mux's test input to match.
set mux_box [[$block findInst u_clk_mux.u_cell] getBBox]
set test_main [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list u_clk_mux.u_cell/A1] \
  -location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [expr {2 * [$mux_box yMin] - [$mux_box yMax]}]]] \
  -buffer_name clktrunk_test -net_name clktrunk_test]
set test_cells [list $test_input $test_main]
set test_nets [get_nets -of_objects [get_pins -of_objects $test_cells]]
foreach net $test_nets {
  [$block findNet [get_full_name $net]] setSigType CLOCK
}
set_dont_touch $test_cells
set_dont_touch $test_nets

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
detailed_placement
foreach cell $test_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place
