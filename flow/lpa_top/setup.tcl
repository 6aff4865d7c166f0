# Top level: files and settings of every stage

set design lpa_top

set netlist build/lpa_top/synth/lpa_top.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set sdc_file constraints/lpa_top.flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

source flow/common/kit.tcl
source flow/common/stage.tcl

# Run-time copies of the SRAM views, and the lane's abstract
set views_dir $build_dir/views
set lane_dir build/lpa_lane/pnr/abstract
if {[info exists ::env(FLOW_LANE_ABSTRACT)]} {
  set lane_dir $::env(FLOW_LANE_ABSTRACT)
}
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set block_lefs [list $views_dir/$sram.lef $lane_dir/lpa_lane.lef]

# The SRAM has a typical view only; the constraints derate it for the other corners
set block_libs {}
foreach corner $flow_corners {
  lappend block_libs $corner $views_dir/$sram.lib
  lappend block_libs $corner $lane_dir/lpa_lane_$corner_lib($corner).lib
}

set routing_layers met1-met5
set clock_layers met3-met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Routing resources
# Over the lanes only met5 is free, so the wires between the bands and the stacks crowd the channels, above all
# at their mouths beside the macro rows. The detailed router needs no reserve above met1 here: with 0.4, 0.3,
# 0.2, 0.15 and 0.1 on met1 to met5 the channels overflowed by some 500 tracks at global route, with 0.4, 0.2,
# 0.1 and 0.05 below met5 by some 150, with 0.2 or 0.15 on met1 alone by one here and there, and with these by
# none. The tree step
# routes with them too.
proc route_reserve {} {
  set_global_routing_layer_adjustment met1 0.1
  set_global_routing_layer_adjustment met2 0.0
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.0
  set_global_routing_layer_adjustment met5 0.0
}
