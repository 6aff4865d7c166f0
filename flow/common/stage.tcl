# Opening and saving the flow's stages

set build_dir build/$design/pnr
file mkdir $build_dir/reports

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc read_constraints {} {
  read_sdc $::sdc_file
  set_calibre_rc
}

proc open_stage {stage} {
  if {$stage in {cts route eco}} {
    set ::clock_tree_built 1
  }
  read_kit_timing $::block_libs
  read_db $::build_dir/$stage.odb
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
  read_constraints
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  set report $::build_dir/reports/$stage.rpt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
  puts [exec cat $report]
}
