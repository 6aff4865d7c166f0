source flow/common/scan.tcl

# Clock gates and flops
scan_check_clock_gates scan_en
set flops [dict get [scan_flops_by_tree [list clk [scan_port_net clk]]] clk]

# Sixteen runs of the Hilbert order, one a chain, each turned to start near the scan pins
set chains 16
set block [ord::get_db_block]
set runs [scan_cut [scan_hilbert_order $flops] [scan_even_sizes [llength $flops] $chains]]
set pieces {}
for {set i 0} {$i < $chains} {incr i} {
  set input [scan_point [$block findBTerm "scan_in\[$i\]"]]
  set output [scan_point [$block findBTerm "scan_out\[$i\]"]]
  lappend pieces [scan_orient [lindex $runs $i] $input $output]
}
set pieces [scan_keep_synchronizers $pieces]

# Chains
# Each chain ends on a lockup on the lane's own clock, so that its last bit holds until that clock falls. The
# next lane or the top may then be clocked up to half a cycle away from this lane's tree.
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set piece [lindex $pieces $i]
  set net [scan_link $piece [scan_port_net "scan_in\[$i\]"]]
  set net [scan_lockup scan_lockup_$i [lindex $piece end] $net]
  scan_drive_port "scan_out\[$i\]" $net
  lappend lengths $i [llength $piece] 1
}
scan_write_lengths $build_dir/scan_chains.tsv $lengths

# Supplies of the lockups
global_connect
