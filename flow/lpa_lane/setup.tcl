# Lane partition: files and settings of every stage

set design lpa_lane

set netlist build/lpa_lane/synth/lpa_lane.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set sdc_file constraints/lpa_lane.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

source flow/common/kit.tcl
source flow/common/stage.tcl

# The SRAM view is read only for the stack geometry that the memory edge's pins follow
set block_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set block_libs {}

# Utilization is judged on the routed lane: standard cells without fill and decap over the row area.
# Taps, the clock tree, repair buffers and diodes added 13.5% to the synthesized cells with their scan
# twins in run L4, so the floorplan gives the routed figure to expect from that growth.
set routed_growth 1.135
set routing_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
