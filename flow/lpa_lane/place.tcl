source flow/lpa_lane/setup.tcl

open_stage pdn

set_placement_padding -masters $npc_masters -left 1 -right 1

# Global placement
global_placement -timing_driven -routability_driven -density 0.66

# Spare cells, about 1% of the lane's cell area, where the placer has put the logic: denser along the merge and
# resolve pipeline, where the clusters past one a bin of the grid go. The flops go on the lane's clock ahead
# of the tree, and the stitcher takes them into the chains.
source flow/common/spares.tcl
set spare_places [spares_grid_places 16 2 5 {u_merge. u_resolve.} {}]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
spares_make $spare_places [lrepeat 16 $clock_net] scan_en

# Scan chains are stitched by location once the cells have places
if {[file exists flow/lpa_lane/stitch.tcl]} {
  source flow/lpa_lane/stitch.tcl
}

# Port buffers
# Sign-off wants a buffer at every port that switches, and a port's net kept short also keeps its antenna
# ratio low, which the router's own check does not count against the pin.
buffer_ports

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
