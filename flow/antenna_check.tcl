# Antenna check of a routed DEF with the views that sign-off reads, the open flow's sky130hd platform. The
# router's own check reads the side-area rules of met4 more leniently, so this one picks the gates that still
# need diodes.
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set report [file rootname $::env(ANTENNA_OUT)].rpt
check_antennas -report_file $report

# One line for each gate over a limit: instance, pin, the worst ratio and its limit
set stream [open $report]
set out [open $::env(ANTENNA_OUT) w]
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst name]} {
    set pin [list [string map {\\ ""} $inst] $name]
    set worst($pin) {0 0}
  } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    set last $ratio
  } elseif {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
    if {$last - $limit > [lindex $worst($pin) 0] - [lindex $worst($pin) 1]} {
      set worst($pin) [list $last $limit]
    }
  }
}
close $stream
foreach pin [lsort [array names worst]] {
  if {[lindex $worst($pin) 0] > 0} {
    puts $out "$pin $worst($pin)"
  }
}
close $out
puts "antenna: [llength [split [string trim [exec cat $::env(ANTENNA_OUT)]] \n]] gates over a limit"
