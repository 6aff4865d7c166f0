source flow/lpa_top/setup.tcl

open_stage pdn

set_placement_padding -masters $npc_masters -left 1 -right 1

# Global placement
# The top's logic fills about a tenth of the free area. A modest density keeps each unit near the lane, macro
# or pin that it serves instead of spreading it over the bands.
global_placement -timing_driven -routability_driven -density 0.45

# Spare cells, about 1% of the top's cell area. Eighteen stand on a grid where the placer has put the logic,
# denser near the distributor, sequencer and output store, registers and bridge, where the clusters past one a
# bin of the grid go. Logic within 20 um of a channel between a lane and its pair or its stack, and logic that
# global placement left on a lane or macro, does not count, so no cluster lands there. Two more stand beside
# the AHB-Lite slave and the fabric half of the register bridge with their flops on the fabric clock. The flops
# go on the root nets of their clocks ahead of the tree, and the stitcher takes them into the chains.
source flow/common/spares.tcl
set block [ord::get_db_block]
set clk_root [[[$block findInst u_clk_mux.u_cell] findITerm X] getNet]
set hclk_root [[[$block findInst u_hclk_mux.u_cell] findITerm X] getNet]
set spare_places [spares_grid_places 18 6 3 {u_distributor. u_sequencer. u_regs. u_reg_bridge. u_ahb_slave.} \
  [concat [spares_channels 100 20] [spares_blocks 10]]]
lappend spare_places {*}[spares_center_of u_ahb_slave.] "beside the AHB-Lite slave"
lappend spare_places {*}[spares_center_of u_reg_bridge. $hclk_root] "beside the bridge's fabric half"
spares_make $spare_places [concat [lrepeat 18 $clk_root] [list $hclk_root $hclk_root]] scan_en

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
set pin_box [[[ord::get_db_block] findBTerm test_clk] getBBox]
insert_buffer -net test_clk -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name test_clk_input -net_name test_clk_input \
  -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]

# The nets between the input ports and their buffers are held, so that repair cannot take a port's buffer out
# while it splits the port's net. It did so to hresetn in run T17 and left the port driving flops directly.
set_dont_touch [get_nets -of_objects [get_ports -filter "direction == input"]]

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place
