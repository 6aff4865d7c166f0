# Diodes and buffers for the gates that the sign-off view of the antenna rules still finds over a limit
# Each diode_2 raises the met4 side-area limit by 120 to 170, so each gate gets enough of them, plus two, beside
# its pin, which for a lane or a macro may lie far from the cell's origin. A long net that ends on one small gate
# would take a stack of diodes (21 on average at the top of release 1.0). There a buf_16 beside the gate takes
# the long wire instead: its input is six to nine times the gate area of a flop's or a small gate's pin, so the
# ratio falls below the limit with one cell, and the short wire behind it needs nothing. Only the nets that
# change are routed again.
set antenna_stack 4

proc antenna_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "antenna: no instance $name"
  }
  return $inst
}

# Gates on a net, the router's diodes left out
proc antenna_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc add_diodes {list_file {buffers 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set stream [open $list_file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set added 0
  set buffered 0
  remove_fillers
  global_route -start_incremental
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line inst_name pin_name ratio limit
    set inst [antenna_find_inst $block $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set count [expr {int(ceil(($ratio - $limit) / 120.0)) + 2}]
    set box [$iterm getBBox]
    if {$buffers && $count > $::antenna_stack && [$net getSigType] ne "CLOCK" && [antenna_loads $net] == 1
        && ![$inst isDoNotTouch] && ![$net isDoNotTouch]} {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name antenna_buffer -net_name antenna_buffer_net]
      set_dont_touch $buffer
      incr buffered
      continue
    }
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
  puts "antenna: $added diodes and $buffered buffers on [llength $lines] gates"
  return $added
}

# Rounds of repair
# Each round repairs the gates that the check lists, then the check runs again on the routed result, because a
# rerouted net can reach its diodes by a longer wire. Only the first round puts in buffers. What is left after
# three rounds stays in the last list, and the antenna check of the final layout fails on it. The diodes of a round
# are renamed before the next, which numbers its own from zero.
proc antenna_rounds {gates lefs} {
  set build_dir $::build_dir
  for {set round 1} {$round <= 3 && [file size $gates] > 0} {incr round} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^antenna_diode_(\d+)$} [$inst getName] -> number]} {
        $inst rename antenna_diode_${round}_$number
      }
    }
    add_diodes $gates [expr {$round == 1}]

    # A long net can take dozens of diodes, and their load broke the slew limit at ss. Slew and load are
    # repaired on the new load before the nets are routed again, and setup after them where an end falls under
    # the margin, because the buffers that this adds on the reset net cost its recovery slack. Run on ends that
    # all met it, the setup repair still resized some 1,400 cells of the lane for slack that nothing needed.
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design
    if {[sta::worst_slack -max] < 0.05} {
      repair_timing -setup -setup_margin 0.05
    }
    set_placement_padding -masters $::npc_masters -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/antenna_drc.rpt
    write_def $build_dir/antenna_round.def
    set gates $build_dir/reports/antenna_gates_$round.txt
    exec env ANTENNA_LEFS=$lefs ANTENNA_DEF=$build_dir/antenna_round.def ANTENNA_OUT=$gates \
      openroad -no_splash -exit flow/antenna_check.tcl >@ stdout
  }
  file delete $build_dir/antenna_round.def
}
