source flow/lpa_top/setup.tcl
source flow/lpa_top/clock_targets.tcl

# The wrappers' capture flops are clocked only while the BIST runs, so the targets are measured in that mode
set sdc_file constraints/lpa_top.mbist.sdc
set stage $::env(FLOW_REPORT_STAGE)
open_stage $stage
if {$stage in {route antenna eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

if {[report_clock_targets $build_dir/reports/${stage}_clock_targets.rpt]} {
  exit 1
}
