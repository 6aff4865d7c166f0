source flow/lpa_top/setup.tcl
source flow/common/antenna.tcl

open_stage eco

# Diodes and buffers in rounds, checked with the views that sign-off reads
set antenna_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef $lane_dir/lpa_lane.lef]
antenna_rounds $build_dir/reports/antenna_gates.txt $antenna_lefs

filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

# Timing of the saved stage on extracted wires
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner $flow_corners {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$corner_rules($corner).calibre
  write_spef $build_dir/reports/antenna_$corner.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/reports/antenna_$corner.spef
}
save_stage antenna
