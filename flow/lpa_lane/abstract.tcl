source flow/lpa_lane/setup.tcl

# One corner a session: with several loaded, the fast view takes the slow corner's clock-to-output
if {[llength $flow_corners] != 1} {
  error "abstract: give exactly one corner in FLOW_CORNERS"
}
set corner [lindex $flow_corners 0]
set stage place
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} {
  set stage $::env(FLOW_ABSTRACT_STAGE)
}
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_kit_timing $block_libs
read_db $build_dir/$stage.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# The views are timed without the slow library's driving cell, which would count its delay into every arc.
# The project's own SDC files are copied in line, so that a driving cell in any of them can be left out.
proc copy_constraints {path stream} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> file] && [file pathtype $file] eq "relative"} {
      copy_constraints $file $stream
    } elseif {![string match *set_driving_cell* $line]} {
      puts $stream $line
    }
  }
}

set model_sdc $abstract_dir/$design.$corner.sdc
set stream [open $model_sdc w]
copy_constraints $sdc_file $stream
close $stream
if {$stage in {cts route antenna eco}} {
  set ::clock_tree_built 1
}
read_sdc $model_sdc
set_calibre_rc
if {$stage in {route antenna eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner_lib($corner) \
  $abstract_dir/${design}_$corner_lib($corner).lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
