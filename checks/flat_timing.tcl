# Setup and hold across both levels in every mode of the top

source checks/flat_design.tcl

set min_slack 0.0
if {[info exists ::env(FLAT_MIN_SLACK)]} {
  set min_slack $::env(FLAT_MIN_SLACK)
}

proc worst_end {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [get_full_name [get_property [lindex $ends 0] endpoint]]
}

set rows {}
set worst_ends {}
set failed 0
foreach mode {func shift mbist capture} {
  load_mode $mode
  report_checks -path_delay max -group_path_count 20 -format end > $views/flat_timing.$mode.$corner.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $views/flat_timing.$mode.$corner.rpt
  report_checks -path_delay max -format full_clock_expanded >> $views/flat_timing.$mode.$corner.rpt
  report_checks -path_delay min -format full_clock_expanded >> $views/flat_timing.$mode.$corner.rpt

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set verdict PASS
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || $setup < $min_slack || $hold < $min_slack} {
    set verdict FAIL
    set failed 1
  }
  lappend rows [format "%-6s %9.3f %11.2f %9.3f %11.2f  %s" $mode $setup [sta::total_negative_slack -max] \
    $hold [sta::total_negative_slack -min] $verdict]
  lappend worst_ends "$mode setup [worst_end max]" "$mode hold  [worst_end min]"
}

# Table
print_header "Flat timing, limit $min_slack ns"
puts [format "%-6s %9s %11s %9s %11s" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts $row
}
puts "worst endpoints:"
foreach line $worst_ends {
  puts "  $line"
}
puts "paths: $views/flat_timing.MODE.$corner.rpt"
if {$failed} {
  puts "FAIL flat timing at $corner"
  exit 1
}
puts "PASS flat timing at $corner"
