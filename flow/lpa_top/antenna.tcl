source flow/lpa_top/setup.tcl
source flow/common/antenna.tcl

open_stage eco

# Diodes and buffers in rounds, checked with the views that sign-off reads
set antenna_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef $lane_dir/lpa_lane.lef]
antenna_rounds $build_dir/reports/antenna_gates.txt $antenna_lefs

filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

# Timing of the saved stage on extracted wires, extracted as sign-off does
write_def $build_dir/antenna.def
foreach corner $flow_corners {
  extract_routed $build_dir/antenna.def $corner $build_dir/reports/antenna_$corner.spef $block_lefs
  read_spef -corner $corner $build_dir/reports/antenna_$corner.spef
}
save_stage antenna
