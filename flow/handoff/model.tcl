# Timing model of one level in one mode from its final routed database, one corner a session

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_OUT)
set model_sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
source flow/$level/setup.tcl

# With several corners loaded, the fast view takes the slow corner's clock-to-output
if {[llength $flow_corners] != 1} {
  error "model: give exactly one corner in FLOW_CORNERS"
}
set corner [lindex $flow_corners 0]
set lib_name ${design}_${mode}_$corner_lib($corner)

read_kit_timing $block_libs
set database $build_dir/$stage.odb
if {[info exists ::env(HANDOFF_DB)] && $::env(HANDOFF_DB) ne ""} {
  set database $::env(HANDOFF_DB)
}
read_db $database

# Parasitics as sign-off extracted them from the same layout
read_spef $spef

# The mode's plain constraints at this corner, without set_driving_cell, whose delay would count into every arc
read_sdc $model_sdc

write_timing_model -corner $corner -library_name $lib_name $out/$lib_name.lib

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
