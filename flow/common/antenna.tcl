# Diodes for the gates that the sign-off view of the antenna rules still finds over a limit
# Each diode_2 raises the met4 side-area limit by 120 to 170, so each gate gets enough of them, plus two, beside
# its pin, which for a lane or a macro may lie far from the cell's origin. Only the nets that gain a diode are
# routed again.
proc add_diodes {list_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set stream [open $list_file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set added 0
  remove_fillers
  global_route -start_incremental
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line inst_name pin_name ratio limit
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set count [expr {int(ceil(($ratio - $limit) / 120.0)) + 2}]
    set box [$iterm getBBox]
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $master antenna_diode_$added]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr added
    }
  }
  set_placement_padding -masters $::npc_masters -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  puts "antenna: $added diodes on [llength $lines] gates"
  return $added
}
