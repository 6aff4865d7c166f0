# Netlist and parasitics of one level at one stage, for the flat checks

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set out $::env(CHECK_OUT)
source flow/$level/setup.tcl
file mkdir $out

set database $build_dir/$stage.odb
if {![file readable $database]} {
  puts "FAIL no database $database"
  exit 1
}
set routed [expr {$stage in {route eco antenna final}}]

# Before routing the wires are estimated from the placement, which needs the corners and layer RC of the flow
if {!$routed} {
  read_kit_timing $block_libs
}
read_db $database

# Netlist
write_verilog -remove_cells {
  sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1
} $out/$level.v

# Parasitics, slow corner with the maximum RC and fast with the minimum
if {$routed} {
  foreach {corner flow_corner} {ss_100C_1v60 slow ff_n40C_1v95 fast} {
    extract_routed $build_dir/$stage.def $flow_corner $out/$level.$corner.spef $block_lefs
  }
  set parasitics extracted
} else {
  set_calibre_rc
  estimate_parasitics -placement -spef_file $out/$level.spef
  file rename -force $out/${level}_slow.spef $out/$level.ss_100C_1v60.spef
  file rename -force $out/${level}_fast.spef $out/$level.ff_n40C_1v95.spef
  set parasitics estimated
}

set stream [open $out/$level.source w]
puts $stream "$level $stage.odb of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}], parasitics $parasitics"
close $stream
