source flow/lpa_top/setup.tcl
source flow/lpa_top/clock_targets.tcl

# The tree is built on the clocks alone. The mode constraints hold the BIST select and the test pins still, which
# would take the wrappers' clock gates out of the tree and leave their branches unbalanced.
set mode_sdc $sdc_file
set sdc_file constraints/lpa_top/clocks.sdc
open_stage place
set block [ord::get_db_block]

# Macro clock pins off the tree until the taps below
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend macros $inst
    foreach pin {clk0 clk1} {
      [$inst findITerm $pin] disconnect
    }
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc drive {buffer net} {
  [$buffer findITerm A] connect $net
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Floorplan landmarks
# Column k runs down the channel between lane k and its stack. The bands of macro rows split the columns into a
# north band, the channel between the surface macro and slot 0 (chB), the channel between slot 0 and slot 1
# (chA) and the south band.
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_x($lane) [expr {$lane % 2 == 0 ? [microns [$box xMin]] - 20 : [microns [$box xMax]] + 20}]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach role {slot1 slot0 surf} {
  set box [[$block findInst u_stack0.u_mem_$role.u_sram.u_macro] getBBox]
  set row_low($role) [microns [$box yMin]]
  set row_high($role) [microns [$box yMax]]
}
set band_y(north) [expr {($row_high(surf) + $die_height) / 2}]
set band_y(chB) [expr {($row_high(slot0) + $row_low(surf)) / 2}]
set band_y(chA) [expr {($row_high(slot1) + $row_low(slot0)) / 2}]
set band_y(south) [expr {$row_low(slot1) / 2}]

proc band_of {y} {
  global row_low row_high
  if {$y >= $row_high(surf) - 100} { return north }
  if {$y >= $row_high(slot0) - 100} { return chB }
  if {$y >= $row_high(slot1) - 100} { return chA }
  return south
}

proc column_of {x} {
  global column_x
  set best 0
  foreach lane {1 2 3} {
    if {abs($x - $column_x($lane)) < abs($x - $column_x($best))} {
      set best $lane
    }
  }
  return $best
}

# Sinks by region
# Every flop and clock gate on the main clock goes to the region, band and column, that holds it, and gated
# and plain sinks of a region get taps of their own, since a gate's delay has to be made up on the plain side.
set root_net [output [$block findInst u_clk_mux.u_cell]]
set lane_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "lpa_lane"} {
    lappend lane_pins $iterm
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set kind [expr {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] ? "gated" : "plain"}]
  lappend region([band_of $y],[column_of $x],$kind) [list $iterm $x $y]
}

set taps {}
foreach key [lsort [array names region]] {
  lassign [split $key ,] band lane kind
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $region($key) {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $region($key)]
  set tap [new_buffer clktap_${band}_${lane}_$kind sky130_fd_sc_hd__clkbuf_16 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach sink $region($key) {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect [output $tap]
  }
  set tap_band($tap) $band
  set tap_column($tap) $lane
  lappend taps $tap
}

# Trunk
# The root sits above the middle channel and feeds one spine buffer over each pair of lanes. Each spine buffer
# feeds a column buffer at the top of the two lane-to-stack channels beside its lanes, and each column buffer
# drives the taps of its column down that channel on met4. No trunk wire crosses a lane or a macro, and a
# column of 1.4 mm adds only some 30 ps of wire delay, so one buffer serves all four bands.
set root [new_buffer clktrunk_root sky130_fd_sc_hd__clkbuf_16 [expr {$die_width / 2}] $band_y(north)]
drive $root $root_net
foreach {side west east} {west 0 1 east 2 3} {
  set spine($side) [new_buffer clktrunk_$side sky130_fd_sc_hd__clkbuf_16 \
    [expr {($column_x($west) + $column_x($east)) / 2}] $band_y(north)]
  drive $spine($side) [output $root]
  foreach lane [list $west $east] {
    set column($lane) [new_buffer clktrunk_column$lane sky130_fd_sc_hd__clkbuf_16 $column_x($lane) $band_y(north)]
    drive $column($lane) [output $spine($side)]
  }
}
foreach tap $taps {
  drive $tap [output $column($tap_column($tap))]
}

# The lanes take the spine directly, because their own tree holds about 2.5 ns of the insertion
foreach iterm $lane_pins {
  set lane [string index [[$iterm getInst] getName] end]
  $iterm disconnect
  $iterm connect [output $spine([expr {$lane < 2 ? "west" : "east"}])]
}

# Leaf trees under each tap and each gate, and the fabric clock's tree
set leaf_nets [lmap tap $taps { [output $tap] getName }]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[output $inst] getName]
  }
}
lappend leaf_nets [[output [$block findInst u_hclk_mux.u_cell]] getName]
set tree_options {}
run_hook cts
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -clk_nets $leaf_nets {*}$tree_options
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Each tap's flops and each lane's flops are timed at the slow corner on global-route wires, which run round the
# lanes and macros where placement estimates would cross them, and every branch that comes early is delayed by
# a chain of the tree's own buffers at its input, so that it tracks the rest at every corner. Buffers go in one
# at a time, each step timed on estimates, and the last one is sized to come nearest the target, so that a
# branch ends within about 0.1 ns of it, most within 0.05 ns. A lane counts with the mean of its view's clock tree paths.
proc branch_mean {pins} {
  set times {}
  foreach pin $pins {
    set time [midpoint $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc flops_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__clkbuf* [$master getName]] || [string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} {
      set pins [concat $pins [flops_behind [output $inst]]]
    } elseif {[$master getType] ne "BLOCK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc gates_behind {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf* $master]} {
      set gates [concat $gates [gates_behind [output $inst]]]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc lane_mean {inst} {
  set pin [get_pins [$inst getName]/clk]
  lassign [lane_latency slow [get_property $pin slew_max_rise]] least most
  return [expr {[midpoint $pin slow] + ($least + $most) / 2}]
}

# Buffers in series ahead of an input pin until the probe pin has come later by about the gap. The buffer that
# passes the gap is tried in every size, and the size that comes nearest stays.
proc pad {label iterm probe gap {clock clk}} {
  set block [ord::get_db_block]
  set start [midpoint $probe slow $clock]
  set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1}
  set added 0
  while {$gap > 0.1} {
    set box [$iterm getBBox]
    set delay [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name ${label}_delay$added -net_name ${label}_delay$added]]
    set iterm [[$block findInst $delay] findITerm A]
    estimate_parasitics -placement
    set now [midpoint $probe slow $clock]
    if {$now - $start > $gap} {
      set best ""
      set error ""
      foreach size $sizes {
        replace_cell $delay $size
        estimate_parasitics -placement
        set miss [expr {abs($gap - ([midpoint $probe slow $clock] - $start))}]
        if {$error eq "" || $miss < $error} {
          set best $size
          set error $miss
        }
      }
      replace_cell $delay $best
      estimate_parasitics -placement
      set now [midpoint $probe slow $clock]
    }
    set gap [expr {$gap - ($now - $start)}]
    set start $now
    incr added
  }
  return $added
}

# Branches: plain taps, the clock gates behind each gated tap, and the lanes. The gates of one tap drive loads
# of 8 to 64 flops through trees of their own, whose arrivals spread by up to 0.6 ns, so each gate is timed
# and delayed on its own, and its tap only up to its latest gate.
set branches {}
foreach tap $taps {
  set gates($tap) [gates_behind [output $tap]]
  set pins($tap) [flops_behind [output $tap]]
  set probe($tap) [lindex $pins($tap) 0]
  set input($tap) [$tap findITerm A]
  lappend branches $tap
  foreach gate $gates($tap) {
    set pins($gate) [flops_behind [output $gate]]
    set probe($gate) [lindex $pins($gate) 0]
    set input($gate) [$gate findITerm CLK]
  }
}
foreach iterm $lane_pins {
  set inst [$iterm getInst]
  set probe($inst) [get_pins [$inst getName]/clk]
  set input($inst) $iterm
  lappend branches $inst
}

proc measure {branch} {
  global pins gates
  if {[info exists gates($branch)] && [llength $gates($branch)]} {
    return [tcl::mathfunc::max {*}[lmap gate $gates($branch) { branch_mean $pins($gate) }]]
  } elseif {[info exists pins($branch)]} {
    return [branch_mean $pins($branch)]
  }
  return [lane_mean $branch]
}

# First the taps and lanes to the latest branch, then, timed again on a new global route, every gate and
# every branch still early
route_reserve
clear_route_markers
global_route -allow_congestion
estimate_parasitics -global_routing
foreach branch $branches {
  set arrival($branch) [measure $branch]
}
set latest [tcl::mathfunc::max {*}[lmap branch $branches { set arrival($branch) }]]
estimate_parasitics -placement
foreach branch $branches {
  set added [pad [$branch getName] $input($branch) $probe($branch) [expr {$latest - $arrival($branch)}]]
  puts [format "tree: %-32s %.3f ns, %d buffers added" [$branch getName] $arrival($branch) $added]
}

clear_route_markers
global_route -allow_congestion
estimate_parasitics -global_routing
set second {}
foreach branch $branches {
  if {[info exists gates($branch)] && [llength $gates($branch)]} {
    foreach gate $gates($branch) {
      lappend second $gate
      set arrival($gate) [branch_mean $pins($gate)]
    }
  } else {
    lappend second $branch
    set arrival($branch) [measure $branch]
  }
}
estimate_parasitics -placement
foreach branch $second {
  set label [string map {\\ {} . _ [ _ ] _} [$branch getName]]_trim
  set added [pad $label $input($branch) $probe($branch) [expr {$latest - $arrival($branch)}]]
  puts [format "tree: %-40s %.3f ns against %.3f, %d buffers added" [$branch getName] $arrival($branch) $latest $added]
}

# Fabric clock
# In shift test_clk drives both trees, and the AHB-Lite port registers on the short fabric tree came some 3 ns
# ahead of the main tree's mean, against 1.2 ns allowed, with hold misses on every hop from it into a main-clock
# synchronizer. The fabric tree is delayed at its root to the main tree's mean arrival.
set hclk_flops [flops_behind [output [$block findInst u_hclk_mux.u_cell]]]
set hclk_root {}
foreach iterm [[output [$block findInst u_hclk_mux.u_cell]] getITerms] {
  if {![$iterm isOutputSignal]} {
    set hclk_root $iterm
  }
}
clear_route_markers
global_route -allow_congestion
estimate_parasitics -global_routing
set times [lmap pin $hclk_flops { midpoint $pin slow hclk }]
set fabric_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
estimate_parasitics -placement
set added [pad clktrunk_fabric $hclk_root [lindex $hclk_flops 0] [expr {$latest - $fabric_mean}] hclk]
puts [format "tree: fabric clock %.3f ns against %.3f, %d buffers added" $fabric_mean $latest $added]

# Test clock
# In test mode the port buffer drives the main mux, 1.65 mm away below the clk pin, and the fabric mux near the
# port. The long wire becomes a clock net from the port buffer, made a clkbuf_16, to a clock buffer beside the
# main mux, and no repair may touch it: a slew buffer that the route stage once put halfway along it made the
# main tree 0.29 ns (ff) late against the fabric tree in test mode. The fabric pad above is timed on hclk, so
# the buffer beside the main mux is sized to bring the two trees together on test_clk, and where no size does,
# buffers ahead of the test input of whichever mux comes early make up the rest, the last of them sized as
# well. Sizes are timed on global routes: the placement estimates put a small buffer here up to 0.2 ns off,
# because it also sharpens the edge that the long wire leaves. Each tree counts with the mean arrival of its
# flops, the main tree's taken from every eighth top flop.
set port_buffer [get_cells test_clk_input*]
replace_cell [get_full_name $port_buffer] sky130_fd_sc_hd__clkbuf_16
set mux_box [[$block findInst u_clk_mux.u_cell] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list u_clk_mux.u_cell/A1] \
  -location [list [microns [$mux_box xMin]] [microns [expr {2 * [$mux_box yMin] - [$mux_box yMax]}]]] \
  -buffer_name clktrunk_test -net_name clktrunk_test

# Nets of the test clock's cells
proc test_clock_nets {} {
  set cells [get_cells {test_clk_input* clktrunk_test*}]
  foreach net [get_nets -of_objects [get_pins -of_objects $cells]] {
    [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
  }
  return [get_nets -of_objects [get_pins -of_objects $cells]]
}
test_clock_nets

read_sdc constraints/lpa_top/test_clock.sdc
set main_flops {}
foreach tap $taps {
  lappend main_flops {*}$pins($tap)
}
set main_sample {}
for {set i 0} {$i < [llength $main_flops]} {incr i 8} {
  lappend main_sample [lindex $main_flops $i]
}

proc test_gap {corner} {
  global main_sample hclk_flops
  clear_route_markers
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set main [lmap pin $main_sample { midpoint $pin $corner test_clk }]
  set fabric [lmap pin $hclk_flops { midpoint $pin $corner test_clk }]
  return [expr {[tcl::mathop::+ {*}$main] / [llength $main] - [tcl::mathop::+ {*}$fabric] / [llength $fabric]}]
}

proc size_test_buffer {inst} {
  set best ""
  foreach size {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                sky130_fd_sc_hd__clkbuf_16} {
    replace_cell [$inst getName] $size
    set gap [test_gap slow]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $size $gap]
    }
  }
  replace_cell [$inst getName] [lindex $best 0]
  puts [format "tree: test clock, %s %s, main tree %.3f ns after the fabric tree" [$inst getName] [lindex $best 0] \
    [lindex $best 1]]
  return [lindex $best 1]
}

set fabric_input [[$block findInst u_hclk_mux.u_cell] findITerm A1]
set main_input [[$block findInst u_clk_mux.u_cell] findITerm A1]
set gap [size_test_buffer [[[$main_input getNet] getFirstOutput] getInst]]
set added 0
if {abs($gap) > 0.1} {
  estimate_parasitics -placement
  if {$gap > 0} {
    set added [pad clktrunk_test_fabric $fabric_input [lindex $hclk_flops 0] $gap test_clk]
    set early $fabric_input
  } else {
    set added [pad clktrunk_test_main $main_input [get_pins u_clk_mux.u_cell/X] [expr {-$gap}] test_clk]
    set early $main_input
  }
  size_test_buffer [[[$early getNet] getFirstOutput] getInst]
}
puts [format "tree: test clock, %d buffers added, main tree %.3f ns (ff) after the fabric tree" $added [test_gap fast]]
set_dont_touch [test_clock_nets]
set_dont_touch [get_cells {test_clk_input* clktrunk_test*}]

# Macro taps
# Each wrapper's capture flops sit behind its capture clock gate, two tree buffers further on, and the lane's
# read capture flops are balanced to the same time through the lane's view. Each macro gets a tap of three
# buffers in series from the net at the gate's clock input: the first beside the gate, for the gate itself,
# drives the wire to both pins, and two beside each pin stand for the buffers behind the gate. A clock delay
# cell is the middle one, because the gate is slower than a buffer. The pins so follow the capture flops at
# every corner without loading the gate's own feed with the long wires.
foreach inst $macros {
  set wrapper [string range [$inst getName] 0 end-[string length .u_sram.u_macro]]
  set gate [$block findInst $wrapper.u_capture_gate.u_cell]
  set feed [[$gate findITerm CLK] getNet]
  set gate_box [$gate getBBox]
  set tap [string map {. _} $wrapper]
  set leaves {}
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    $iterm connect $feed
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set away [expr {$pin eq "clk0" ? -1 : 1}]
    set leaf [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list [$inst getName]/$pin] \
      -location [list $x [expr {$y + 8 * $away}]] -buffer_name ${tap}_${pin}_leaf -net_name ${tap}_${pin}]
    set middle [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 -load_pins [list [get_full_name $leaf]/A] \
      -location [list $x [expr {$y + 12 * $away}]] -buffer_name ${tap}_${pin}_middle -net_name ${tap}_${pin}_middle]
    set middle_of($inst,$pin) [get_full_name $middle]
    lappend leaves [get_full_name $middle]/A
  }
  set root_of($inst) [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $leaves \
    -location [list [microns [$gate_box xMin]] [microns [$gate_box yMin]]] -buffer_name ${tap}_root -net_name ${tap}_root]
}

# The lane's read capture flops may be clocked at most 0.2 ns after the macro's clk1, and the wrapper's capture
# flops at most 0.2 ns after the clock of their port. Where a macro's tap comes earlier than the latest of these,
# the lane's by its view, buffers at the tap's input bring it up, timed as the branches above.
clear_route_markers
global_route -allow_congestion
estimate_parasitics -global_routing
foreach inst $macros {
  regexp {u_stack(\d)} [$inst getName] -> lane
  set pin [get_pins u_lane$lane/clk]
  lassign [lane_latency slow [get_property $pin slew_max_rise]] least most
  set target($inst) [expr {[midpoint $pin slow] + $most}]
  set wrapper [string range [$inst getName] 0 end-[string length .u_sram.u_macro]]
  foreach capture [get_pins -quiet "$wrapper.capture*/CLK"] {
    set target($inst) [expr {max($target($inst), [midpoint $capture slow])}]
  }
  set clock($inst) [midpoint [get_pins [$inst getName]/clk1] slow]
}
# A tap that comes later than its target instead has its two middle cells sized to come nearest it.
estimate_parasitics -placement
foreach inst $macros {
  set name [$inst getName]
  set gap [expr {$target($inst) - $clock($inst)}]
  if {$gap >= 0} {
    set root [$block findInst [get_full_name $root_of($inst)]]
    set added [pad [string map {. _} $name] [$root findITerm A] [get_pins $name/clk1] $gap]
    puts [format "tree: %-40s clk1 %.3f ns, capture flops up to %.3f, %d buffers added" $name \
      $clock($inst) $target($inst) $added]
    continue
  }
  set sizes {}
  foreach pin {clk0 clk1} {
    set clock_pin [get_pins $name/$pin]
    set start [midpoint $clock_pin slow]
    set best ""
    set error ""
    foreach size {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
                  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} {
      replace_cell $middle_of($inst,$pin) $size
      estimate_parasitics -placement
      set miss [expr {abs($gap - ([midpoint $clock_pin slow] - $start))}]
      if {$error eq "" || $miss < $error} {
        set best $size
        set error $miss
      }
    }
    replace_cell $middle_of($inst,$pin) $best
    estimate_parasitics -placement
    lappend sizes [string range $best [string length sky130_fd_sc_hd__] end]
  }
  puts [format "tree: %-40s clk1 %.3f ns, capture flops up to %.3f, middle cells %s" $name \
    $clock($inst) $target($inst) [join $sizes /]]
}
detailed_placement

# Port budgets count from the mean clock arrival, so the mode constraints are read on the built tree
set sdc_file $mode_sdc
read_constraints
estimate_parasitics -placement
report_tree $build_dir/reports/cts_latency.rpt

# Clock gates and muxes keep their drive. In the functional mode the wrappers' gates are held off, so repair
# would see no timing through them and could shrink them, which slows the BIST capture flops behind them.
set_dont_touch [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells {u_clk_mux.u_cell u_hclk_mux.u_cell}]

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
