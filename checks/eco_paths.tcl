# Release 1.3.1's new paths: into the drop flag's register, and from it to the read data register
# The register and the read data mux pin are those that the ECO's edit list rewired.

source checks/flat_design.tcl

set edits [open $::env(ECO_EDITS)]
gets $edits
set flop ""
set mux_pin ""
while {[gets $edits line] >= 0} {
  lassign [split $line \t] cell pin old new
  if {[string match spare*_flop* $cell] && $pin eq "D"} {
    set flop $cell
  }
  if {![string match spare* $cell]} {
    set mux_pin $cell/$pin
  }
}
close $edits
if {$flop eq "" || $mux_pin eq ""} {
  puts "FAIL the edit list names no spare register or no read data pin"
  exit 1
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

load_mode func
print_header "New paths of the drop flag in func"
set failed 0
set out [open $views/eco_paths.$corner.txt w]
foreach {label options} [list \
  "into $flop/D" [list -to [get_pins $flop/D]] \
  "from $flop to the read data" [list -through [get_pins $flop/Q] -through [get_pins $mux_pin]]] {
  foreach delay {max min} {
    set found [worst $delay {*}$options]
    if {$found eq ""} {
      puts "FAIL $label: no $delay path"
      set failed 1
      continue
    }
    lassign $found slack start end
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set state [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
      set failed 1
    }
    puts "$state $label $kind [format %+.3f $slack] ns, $start to $end"
    puts $out "$label\t$kind\t[format %.3f $slack]\t$start\t$end"
  }
}
close $out
exit $failed
