# Clock targets of the top, timed flat across the levels
# Each lane's flops are reached at its clock pin's arrival plus the lane's own latency from its timing view.
# Arrivals are midway between early and late, as sign-off takes them, one corner at a time.

# Rising-edge arrival of a clock at a pin: {early late}, or {} where the clock does not reach it
proc rise_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc midpoint {pin corner {clock clk}} {
  set times [rise_arrival $pin $corner $clock]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# The lane's latency from its clock pin to its flops, {least most}, read from the view's clock tree path
# tables at the slew that the pin sees
proc lane_latency {corner slew} {
  set stream [open $::lane_dir/lpa_lane_$::corner_lib($corner).lib]
  set text [read $stream]
  close $stream
  regexp {variable_1 : related_pin_transition;\s+index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([^"]+)"\)}]
    regexp $pattern $text -> values
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

proc span {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc report_clock_targets {file} {
  set stream [open $file w]
  set failed 0
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![string match *u_macro $name] && ![string match u_lane? $name]} {
      lappend flops $pin
    }
  }

  foreach corner $::flow_corners {
    puts $stream "Corner $corner"
    set all {}

    # Top flops
    set top {}
    foreach pin $flops {
      set time [midpoint $pin $corner]
      if {$time ne ""} {
        lappend top $time
        set arrival([get_full_name $pin]) $time
      }
    }
    lassign [span $top] least mean most
    puts $stream [format "  top flops     %5d  %.3f .. %.3f, mean %.3f" [llength $top] $least $most $mean]
    lappend all $least $most

    # Lanes, with their own latency
    foreach lane {0 1 2 3} {
      set pin [get_pins u_lane$lane/clk]
      set time [midpoint $pin $corner]
      lassign [lane_latency $corner [get_property $pin slew_max_rise]] inside_least inside_most
      set lane_least($lane) [expr {$time + $inside_least}]
      set lane_most($lane) [expr {$time + $inside_most}]
      puts $stream [format "  u_lane%d       pin %.3f, flops %.3f .. %.3f" $lane $time $lane_least($lane) $lane_most($lane)]
      lappend all $lane_least($lane) $lane_most($lane)
    }

    # Macro pins, and the flops that capture each port's read data
    foreach lane {0 1 2 3} {
      foreach role {surf slot0 slot1} {
        set wrapper u_stack$lane.u_mem_$role
        foreach port {0 1} {
          set clock [midpoint [get_pins $wrapper.u_sram.u_macro/clk$port] $corner]
          lappend all $clock
          set captures {}
          foreach pin [get_pins -quiet "$wrapper.capture${port}\\\[*\\\]*/CLK"] {
            lappend captures [midpoint $pin $corner]
          }
          set latest [tcl::mathfunc::max {*}$captures]
          set after [expr {$latest - $clock}]
          set line [format "  %-14s clk%d %.3f, wrapper captures up to %.3f (%+.3f)" $wrapper $port $clock $latest $after]
          if {$port == 1} {
            set lane_after [expr {$lane_most($lane) - $clock}]
            set after [expr {max($after, $lane_after)}]
            append line [format ", lane captures up to %.3f (%+.3f)" $lane_most($lane) $lane_after]
          }
          if {$after > 0.2} {
            append line "  FAIL: a capture flop is clocked over 0.2 ns after the macro"
            incr failed
          }
          puts $stream $line
        }
      }
    }

    lassign [span $all] least mean most
    set skew [expr {$most - $least}]
    puts $stream [format "  all sinks     insertion %.3f .. %.3f, skew %.3f" $least $most $skew]
    if {$most > 6.8} {
      puts $stream "  FAIL: insertion over 6.8 ns"
      incr failed
    }
    if {$skew > 0.7} {
      puts $stream "  FAIL: skew over 0.7 ns"
      incr failed
    }
  }
  puts $stream [expr {$failed ? "$failed clock targets missed" : "all clock targets met"}]
  close $stream
  puts [exec cat $file]
  return $failed
}
