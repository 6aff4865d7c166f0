# Main-clock insertion and skew over every flop of both levels and the 24 macro clock pins, and both trees in shift

source checks/flat_design.tcl

set max_insertion 6.8
set max_lane_insertion 3.3
set max_skew 0.7
foreach {name variable} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_LANE_INSERTION max_lane_insertion
                         CLOCK_MAX_SKEW max_skew} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

if {!$::clock_tree_built} {
  puts "FAIL no clock tree at stage $stage"
  exit 1
}

# The BIST capture flops get the clock only in mbist, and the tree is the same as in func
load_mode mbist

# Sinks by group
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_lane\d)/} $name -> group
  dict lappend groups $group $pin
}
foreach macro [macro_cells] {
  dict lappend groups clk0 [get_pins [get_full_name $macro]/clk0]
  dict lappend groups clk1 [get_pins [get_full_name $macro]/clk1]
}

# The lane's share runs from the first cells on its clock port
set lane_roots {}
foreach lane $lanes {
  set root ""
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne "" && ($root eq "" || $arrival < $root)} {
      set root $arrival
    }
  }
  dict set lane_roots $lane $root
}

# Insertion by group, late arrivals
set rows {}
set failed 0
set unclocked {}
set held_off 0
set earliest ""
set latest ""
foreach group {top u_lane0 u_lane1 u_lane2 u_lane3 clk0 clk1} {
  if {![dict exists $groups $group]} {
    lappend rows [format "%-8s %6d  no sinks  FAIL" $group 0]
    set failed 1
    continue
  }
  set low ""
  set high ""
  set worst ""
  set sinks 0
  foreach pin [dict get $groups $group] {
    # A flop whose clock the mode holds constant is counted apart, and a macro pin never is
    set late [late_arrival $pin]
    if {$late eq "" && $group ni {clk0 clk1} && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held_off
      continue
    }
    if {$late eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    incr sinks
    if {$low eq "" || $late < $low} {
      set low $late
    }
    if {$high eq "" || $late > $high} {
      set high $late
      set worst [get_full_name $pin]
    }
    set mid [mid_arrival $pin]
    if {$earliest eq "" || $mid < [lindex $earliest 0]} {
      set earliest [list $mid [get_full_name $pin]]
    }
    if {$latest eq "" || $mid > [lindex $latest 0]} {
      set latest [list $mid [get_full_name $pin]]
    }
  }
  if {$high eq ""} {
    lappend rows [format "%-8s %6d  no clock  FAIL" $group [llength [dict get $groups $group]]]
    set failed 1
    continue
  }

  set inside "-"
  set verdict PASS
  if {$high > $max_insertion} {
    set verdict FAIL
  }
  if {[dict exists $lane_roots $group]} {
    set root [dict get $lane_roots $group]
    if {$root eq ""} {
      set inside "no root"
      set verdict FAIL
    } else {
      set inside [format %.3f [expr {$high - $root}]]
      if {$inside > $max_lane_insertion} {
        set verdict FAIL
      }
    }
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend rows [format "%-8s %6d %8.3f %8.3f %8s  %s  %s" $group $sinks $low $high $inside $verdict $worst]
}

set skew_verdict FAIL
if {$latest ne ""} {
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {$skew <= $max_skew} {
    set skew_verdict PASS
  }
} else {
  set skew Inf
}
if {$skew_verdict eq "FAIL"} {
  set failed 1
}
if {[llength $unclocked]} {
  set failed 1
}

# Table
print_header "Clock tree of clk, mbist mode, insertion limit $max_insertion ns, inside a lane $max_lane_insertion ns"
puts [format "%-8s %6s %8s %8s %8s        %s" group sinks earliest latest "in lane" "latest sink"]
foreach row $rows {
  puts $row
}
puts [format "skew %.3f ns (limit %s) from %s to %s  %s" $skew $max_skew [lindex $earliest 1] [lindex $latest 1] \
  $skew_verdict]
puts "insertion is the late arrival and skew the spread of arrivals midway between early and late"
puts "$held_off flops have their clock held constant in this mode (the scan shadow registers clock only in test_mode)"
foreach name $unclocked {
  puts "FAIL no clock at $name"
}

# Both trees in shift, report only
# test_clk reaches the main-clock and fabric-clock trees through their root muxes. A sink belongs to the tree
# whose mux takes its clock away when that mux's arcs are disabled.
load_mode shift
set shift_sinks {}
foreach pin [all_registers -rise_clock test_clk -edge_triggered -clock_pins] {
  lappend shift_sinks [get_full_name $pin]
}
set shift_unclocked {}
foreach macro [macro_cells] {
  foreach pin [list [get_full_name $macro]/clk0 [get_full_name $macro]/clk1] {
    if {[late_arrival [get_pins $pin]] eq ""} {
      lappend shift_unclocked $pin
    } else {
      lappend shift_sinks $pin
    }
  }
}
set shift_failed 0
array set members {main {} fabric {}}
foreach {tree mux} {main u_clk_mux.u_cell fabric u_hclk_mux.u_cell} {
  set cell [get_cells -quiet $mux]
  if {![llength $cell]} {
    puts "FAIL no clock mux $mux"
    set shift_failed 1
    continue
  }
  set_disable_timing $cell
  foreach name $shift_sinks {
    if {[late_arrival [get_pins $name]] eq ""} {
      lappend members($tree) $name
    }
  }
  unset_disable_timing $cell
}

proc tree_figures {names} {
  set low ""
  set high ""
  set mids {}
  foreach name $names {
    set pin [get_pins $name]
    set late [late_arrival $pin]
    if {$late eq ""} {
      continue
    }
    if {$low eq "" || $late < $low} {
      set low $late
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
    lappend mids [mid_arrival $pin]
  }
  if {![llength $mids]} {
    return {}
  }
  set mids [lsort -real $mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  return [list [llength $mids] $low $high [expr {[lindex $mids end] - [lindex $mids 0]}] $mean [lindex $mids 0] \
    [lindex $mids end]]
}

print_header "Clock trees in shift mode, test_clk through the root muxes, no limit"
puts [format "%-8s %6s %8s %8s %8s %8s" tree sinks earliest latest skew mean]
foreach tree {main fabric} {
  set figures($tree) [tree_figures $members($tree)]
  if {![llength $figures($tree)]} {
    puts [format "%-8s %6d  no clock  FAIL" $tree [llength $members($tree)]]
    set shift_failed 1
    continue
  }
  lassign $figures($tree) sinks low high skew mean
  puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" $tree $sinks $low $high $skew $mean]
}
set both [llength $members(main)]
incr both [llength $members(fabric)]
incr both -[llength [lsort -unique [concat $members(main) $members(fabric)]]]
set neither [expr {[llength $shift_sinks] - [llength $members(main)] - [llength $members(fabric)] + $both}]
if {$both || $neither} {
  puts "FAIL of the sinks on test_clk $both belong to both trees and $neither to neither"
  set shift_failed 1
}
foreach name $shift_unclocked {
  puts "no clock in shift at $name"
}
if {[llength $figures(main)] && [llength $figures(fabric)]} {
  lassign $figures(main) - - - - main_mean main_first main_last
  lassign $figures(fabric) - - - - fabric_mean fabric_first fabric_last
  puts [format "offset of the fabric tree %+.3f ns mean to mean, %+.3f to %+.3f ns between any two sinks" \
    [expr {$fabric_mean - $main_mean}] [expr {$fabric_first - $main_last}] [expr {$fabric_last - $main_first}]]
}
puts "the main tree holds the flops of both levels and the macro clock pins, the fabric tree the hclk flops"
puts "earliest and latest are late arrivals, and skew, mean and offset take arrivals midway between early and late"
if {$shift_failed} {
  puts "FAIL shift mode could not be measured"
  set failed 1
}

if {$failed} {
  puts "FAIL clock tree at $corner"
  exit 1
}
puts "PASS clock tree at $corner"
