source flow/lpa_top/setup.tcl
source flow/common/antenna.tcl

open_stage eco

# Diodes and buffers in rounds, checked with the views that sign-off reads
set antenna_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef $lane_dir/lpa_lane.lef]
antenna_rounds $build_dir/reports/antenna_gates.txt $antenna_lefs

# Slew and load once more, on extracted wires
# The router's own cure of antenna violations in detailed routing can put in a repeater after the last slew
# repair of the rounds. In run T18 one such repeater and a slew buffer on the net of a stack address register
# left an inv_2 driving 270 fF, with 1.9 ns of slew at ss, which the global-route estimates did not show.
write_def $build_dir/antenna_repair.def
foreach corner $flow_corners {
  extract_routed $build_dir/antenna_repair.def $corner $build_dir/reports/antenna_repair_$corner.spef $block_lefs
  read_spef -corner $corner $build_dir/reports/antenna_repair_$corner.spef
}
file delete $build_dir/antenna_repair.def
global_route -start_incremental
repair_design
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/antenna_drc.rpt

# The nets that this repair changed are checked again, and a gate over a limit takes diodes, or a buffer beside
# it where a net with one load would need more than a stack of diodes. In run T19 the rerouted net of one gate
# went over the met5 limit. In run T29 the one load of a long net took 30 diodes here, which with the 9 of the
# rounds put 227 fF on an inv_2 and broke the slew limit at 40 pins at ss. The diodes of the rounds are renamed
# first, since the new ones number from zero.
write_def $build_dir/antenna_round.def
set gates $build_dir/reports/antenna_gates_last.txt
exec env ANTENNA_LEFS=$antenna_lefs ANTENNA_DEF=$build_dir/antenna_round.def ANTENNA_OUT=$gates \
  openroad -no_splash -exit flow/antenna_check.tcl >@ stdout
file delete $build_dir/antenna_round.def
if {[file size $gates] > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^antenna_diode_(\d+)$} [$inst getName] -> number]} {
      $inst rename antenna_diode_4_$number
    }
  }
  add_diodes $gates 1
  detailed_route -output_drc $build_dir/reports/antenna_drc.rpt
}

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
