# Top level: files and settings of every stage

set design lpa_top

set netlist build/lpa_top/synth/lpa_top.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set sdc_file constraints/lpa_top.func.sdc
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
