source flow/lpa_top/setup.tcl
source flow/common/antenna.tcl

open_stage eco

# Diodes in rounds
# Each round adds diodes where the sign-off view of the rules still finds a gate over a limit, then the check
# runs again on the routed result, because a rerouted net can reach its diodes by a longer wire. The diodes of
# a round are renamed before the next, which numbers its own from zero.
set antenna_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef $lane_dir/lpa_lane.lef]
set gates $build_dir/reports/antenna_gates.txt
for {set round 1} {$round <= 3 && [file size $gates] > 0} {incr round} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^antenna_diode_(\d+)$} [$inst getName] -> number]} {
      $inst rename antenna_diode_${round}_$number
    }
  }
  add_diodes $gates

  # A long net can take dozens of diodes, and their load broke the slew limit at ss. Slew and load are
  # repaired on the new load before the nets are routed again, and setup after them, because the buffers that
  # this adds on the reset net cost its recovery slack.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin 0.05
  set_placement_padding -masters $npc_masters -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/antenna_drc.rpt
  write_def $build_dir/antenna_round.def
  set gates $build_dir/reports/antenna_gates_$round.txt
  exec env ANTENNA_LEFS=$antenna_lefs ANTENNA_DEF=$build_dir/antenna_round.def ANTENNA_OUT=$gates \
    openroad -no_splash -exit flow/antenna_check.tcl >@ stdout
}
file delete $build_dir/antenna_round.def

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
