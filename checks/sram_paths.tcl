# Functional SRAM paths, slew at the macro address and mask pins, and the clock offset of every read capture flop

source checks/flat_design.tcl

set min_slack 0.48
set max_slew 0.04
# At ss no driver brings these pins within the macro's 0.04 ns. The sign-off
# configuration lists them at their measured 0.044 to 0.049 ns, and this check
# holds them to 0.05 ns there, so that any loss shows.
if {[string match ss_* $corner]} {
  set max_slew 0.05
}
set max_offset 0.2
foreach {name variable} {SRAM_MIN_SLACK min_slack SRAM_MAX_SLEW max_slew SRAM_MAX_OFFSET max_offset} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Latest capture of the macro's data, against the macro's own clock pin
proc capture_offset {macro port clock} {
  set base [mid_arrival [get_pins $macro/$clock]]
  if {$base eq ""} {
    return "no clock at $clock"
  }
  set ends [find_timing_paths -through [get_pins $macro/$port*] -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "no capture flop"
  }
  set worst ""
  foreach end $ends {
    set pin [get_property $end endpoint_clock_pin]
    set capture [expr {$pin eq "" ? "" : [mid_arrival $pin]}]
    if {$capture eq ""} {
      return "unclocked [get_full_name [get_property $end endpoint]]"
    }
    if {$worst eq "" || $capture - $base > $worst} {
      set worst [expr {$capture - $base}]
    }
  }
  return [format %.3f $worst]
}

# Setup slack and slew in the functional mode, with the BIST select held at 0
load_mode func
file delete $views/sram_slew.$corner.txt
set macros {}
foreach macro [macro_cells] {
  lappend macros [get_full_name $macro]
}
set figures {}
set slow_pins {}
foreach macro $macros {
  dict set figures $macro read [worst_slack -through [get_pins $macro/dout1*]]
  dict set figures $macro address [worst_slack -to [get_pins "$macro/addr1* $macro/csb1"]]
  dict set figures $macro write [worst_slack -to [get_pins "$macro/addr0* $macro/din0* $macro/csb0 $macro/web0"]]

  set worst 0.0
  foreach pin [get_pins "$macro/addr0* $macro/addr1* $macro/wmask0*"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      set slew Inf
    }
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $max_slew} {
      lappend slow_pins [format "%s %.3f" [get_full_name $pin] $slew]
    }
  }
  dict set figures $macro slew $worst
}

# Clock offsets in mbist, where the BIST capture flops are clocked too
load_mode mbist
foreach macro $macros {
  dict set figures $macro port1 [capture_offset $macro dout1 clk1]
  dict set figures $macro port0 [capture_offset $macro dout0 clk0]
}

# Table
set failed 0
set rows {}
foreach macro $macros {
  set verdict PASS
  set cells {}
  foreach key {read address write} {
    set slack [dict get $figures $macro $key]
    if {$slack eq ""} {
      set verdict FAIL
      lappend cells "no path"
    } else {
      if {$slack < $min_slack} {
        set verdict FAIL
      }
      lappend cells [format %.3f $slack]
    }
  }
  set slew [dict get $figures $macro slew]
  if {$slew > $max_slew} {
    set verdict FAIL
  }
  lappend cells [format %.3f $slew]
  foreach key {port1 port0} {
    set offset [dict get $figures $macro $key]
    if {![string is double -strict $offset] || $offset > $max_offset} {
      set verdict FAIL
    }
    lappend cells $offset
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend rows [format "%-38s %8s %8s %8s %7s %8s %8s  %s" $macro {*}$cells $verdict]
}

print_header "SRAM paths, slack in func at least $min_slack ns, slew at most $max_slew ns, capture at most $max_offset ns after the macro clock"
puts [format "%-38s %8s %8s %8s %7s %8s %8s" macro read address write slew offset1 offset0]
foreach row $rows {
  puts $row
}
puts "read is the half-cycle path from dout1, address the one to addr1 and csb1, and write the one to port 0"
puts "slew is the worst at addr0, addr1 and wmask0, and offset1 and offset0 the latest capture of dout1 and dout0 after clk1 and clk0"
puts "the SRAM has a typical view only, derated for this corner, so every figure here is an estimate"
if {[llength $slow_pins]} {
  set slow_pins [lsort -real -decreasing -index 1 $slow_pins]
  set stream [open $views/sram_slew.$corner.txt w]
  puts $stream [join $slow_pins \n]
  close $stream
  puts "[llength $slow_pins] pins over $max_slew ns, all in $views/sram_slew.$corner.txt, the worst:"
  foreach line [lrange $slow_pins 0 9] {
    puts "  $line"
  }
}
if {$failed} {
  puts "FAIL SRAM paths at $corner"
  exit 1
}
puts "PASS SRAM paths at $corner"
