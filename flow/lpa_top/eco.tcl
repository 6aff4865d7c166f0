source flow/lpa_top/setup.tcl
source flow/lpa_top/clock_targets.tcl

open_stage route

# Extracted parasitics
# Repair works on the routed wires of each corner, as sign-off extracts them, not on global-route estimates.
foreach corner $flow_corners {
  extract_routed $build_dir/route.def $corner $build_dir/reports/eco_$corner.spef $block_lefs
  read_spef -corner $corner $build_dir/reports/eco_$corner.spef
}
set report $build_dir/reports/eco_before.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $report

# Repairs with incremental routing
# Only the nets that repair touches lose their wires, and the router redoes them. Cells that repair left as
# they were are locked while the new and resized ones are legalized, so that no routed neighbour moves.
# Hold is repaired to 0.05 ns at the fast corner, since the typical corner, which the flow does not time, read
# the test-mode crossings 0.03 ns worse than the fast one. The margin was 0.15 ns while the router's own
# extraction read the long clock wires 0.1 ns earlier than sign-off's. With the same extraction as sign-off, that
# margin put 1,789 hold buffers on 1,902 ends.
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# Macro taps
# The taps were balanced in the clock stage on estimated wires. On extracted wires the latest of them come after
# every flop of both levels, and so set the skew, and others come too early for the flops that capture their read
# data, which may be clocked at most 0.2 ns after the macro's pin (0.233 ns for stack 2's slot 0 in run TS7). Each
# tap whose later pin comes after the latest flop at the slow corner, or whose pin comes more than 0.15 ns ahead
# of its capture flops, is trimmed: its root buffer, and then each pin's middle cell, is tried in every size, and
# the size that brings the pin nearest the latest flop, with no pin more than 0.15 ns ahead of its capture
# flops, stays. A lane's flops count at its pin's arrival plus its view's latency.
set flop_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match *u_macro/* [get_full_name $pin]] && ![string match u_lane?/* [get_full_name $pin]]} {
    set time [midpoint $pin slow]
    if {$time ne ""} {
      lappend flop_times $time
    }
  }
}
foreach lane [lmap cell [get_cells u_lane?] { get_full_name $cell }] {
  set pin [get_pins $lane/clk]
  lassign [lane_latency slow [get_property $pin slew_max_rise]] least most
  set lane_time [midpoint $pin slow]
  set lane_last($lane) [expr {$lane_time + $most}]
  lappend flop_times [expr {$lane_time + $least}] $lane_last($lane)
}
lassign [span $flop_times] first mean last
puts [format "trim: flops %.3f .. %.3f ns at the slow corner, spread %.3f" $first $last [expr {$last - $first}]]

proc port_times {macro ports} {
  lmap port $ports { midpoint [get_pins $macro/$port] slow }
}

# Each size of a cell is timed by the probe, which gives the times of one or more pins. The size that brings the
# latest of them nearest the target, with none of them under its floor, stays.
proc size_nearest {cell sizes probe target floors} {
  set best [get_property $cell ref_name]
  set error Inf
  foreach size [lsort -unique [concat $best $sizes]] {
    replace_cell $cell $size
    set times [uplevel 1 $probe]
    set miss [expr {abs([tcl::mathfunc::max {*}$times] - $target)}]
    if {[lsearch -exact [lmap time $times floor $floors { expr {$time >= $floor} }] 0] < 0 && $miss < $error} {
      set best $size
      set error $miss
    }
  }
  replace_cell $cell $best
  return [string range $best [string length sky130_fd_sc_hd__] end]
}

set root_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set middle_sizes {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
foreach macro [lmap cell [get_cells u_stack*.u_mem_*.u_sram.u_macro] { get_full_name $cell }] {
  set before [port_times $macro {clk0 clk1}]
  set wrapper [string range $macro 0 end-[string length .u_sram.u_macro]]
  set tap [string map {. _} $wrapper]

  # Floors from the flops that capture each port, the lane's among them for clk1
  set floors {}
  foreach port {0 1} {
    set captures [lmap pin [get_pins -quiet "$wrapper.capture${port}\\\[*\\\]*/CLK"] { midpoint $pin slow }]
    if {$port == 1} {
      regexp {u_stack(\d)} $wrapper -> lane
      lappend captures $lane_last(u_lane$lane)
    }
    lappend floors [expr {[tcl::mathfunc::max {*}$captures] - 0.15}]
  }
  set early [lsearch -exact [lmap time $before floor $floors { expr {$time >= $floor} }] 0]
  if {[tcl::mathfunc::max {*}$before] <= $last && $early < 0} {
    continue
  }

  # A tap that is only early goes just past its floors, not to the latest flop, which would widen the skew
  set target $last
  if {[tcl::mathfunc::max {*}$before] <= $last} {
    set target [expr {min($last, [tcl::mathfunc::max {*}$floors] + 0.05)}]
  }
  set sizes [size_nearest [get_cells ${tap}_root*] $root_sizes {port_times $macro {clk0 clk1}} $target $floors]
  foreach port {0 1} {
    lappend sizes [size_nearest [get_cells ${tap}_clk${port}_middle*] $middle_sizes \
      {port_times $macro clk$port} $target [lindex $floors $port]]
  }
  set after [port_times $macro {clk0 clk1}]
  puts [format "trim: %-24s clk0 %.3f to %.3f ns, clk1 %.3f to %.3f ns, root and middle cells %s" $wrapper \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [join $sizes /]]
}

repair_timing -setup -setup_margin 0.05
set hold_options {}
run_hook eco
repair_timing -hold -hold_margin 0.05 {*}$hold_options
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
filler_placement sky130_fd_sc_hd__fill_*
global_connect

# Timing of the saved stage on the new wires
write_def $build_dir/eco.def
foreach corner $flow_corners {
  extract_routed $build_dir/eco.def $corner $build_dir/reports/eco_$corner.spef $block_lefs
  read_spef -corner $corner $build_dir/reports/eco_$corner.spef
}
save_stage eco
