source flow/common/scan.tcl

set block [ord::get_db_block]
set chains 16
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Clock gates and flops of both trees
scan_check_clock_gates scan_en
set trees [scan_flops_by_tree [list \
  clk [[[$block findInst u_clk_mux.u_cell] findITerm X] getNet] \
  hclk [[[$block findInst u_hclk_mux.u_cell] findITerm X] getNet]]]
set clk_flops [dict get $trees clk]
set hclk_flops [dict get $trees hclk]

# Lengths
# The lane's chains differ by one flop, so the top's share of each chain makes up four times the difference.
set stream [open build/lpa_lane/pnr/scan_chains.tsv]
set lane_lengths {}
foreach line [split [string trim [read $stream]] \n] {
  lappend lane_lengths [lindex $line 1]
}
close $stream
if {[llength $lane_lengths] != $chains} {
  error "scan: the lane has [llength $lane_lengths] chains"
}
set total [expr {[llength $clk_flops] + [llength $hclk_flops] + [llength $lanes] * [tcl::mathop::+ {*}$lane_lengths]}]
set chain_lengths [scan_even_sizes $total $chains]
set hclk_sizes [scan_even_sizes [llength $hclk_flops] $chains]
for {set i 0} {$i < $chains} {incr i} {
  set own [expr {[lindex $chain_lengths $i] - [llength $lanes] * [lindex $lane_lengths $i] - [lindex $hclk_sizes $i]}]
  set size(before,$i) [expr {$own / 2}]
  set size(after,$i) [expr {$own - $own / 2}]
}

# Runs of clk flops
# A chain runs from its scan_in pin on the east edge through its hclk flops, then through a run of clk flops on
# its way west to lane 0, through the lanes, and through a second run on its way back east to scan_out. The
# clk flops' Hilbert order is cut into 32 runs, and the 16 that cost the least detour on the way west, against
# the way back, go before the lanes.
proc scan_detour {piece from to} {
  set first [scan_point [lindex $piece 0]]
  set last [scan_point [lindex $piece end]]
  return [expr {min([scan_distance $from $first] + [scan_distance $last $to], \
    [scan_distance $from $last] + [scan_distance $first $to])}]
}

set scan_in_point [scan_point [$block findBTerm "scan_in\[0\]"]]
set scan_out_point [scan_point [$block findBTerm "scan_out\[0\]"]]
set lane_in_point [scan_point [[$block findInst [lindex $lanes 0]] findITerm "scan_in\[0\]"]]
set lane_out_point [scan_point [[$block findInst [lindex $lanes end]] findITerm "scan_out\[0\]"]]
set clk_order [scan_hilbert_order $clk_flops]
set trial [scan_cut $clk_order [scan_even_sizes [llength $clk_flops] [expr {2 * $chains}]]]
set ranked {}
for {set p 0} {$p < [llength $trial]} {incr p} {
  set piece [lindex $trial $p]
  set cost [expr {[scan_detour $piece $scan_in_point $lane_in_point] - [scan_detour $piece $lane_out_point $scan_out_point]}]
  lappend ranked [list $p $cost]
}
set before_runs {}
foreach item [lrange [lsort -real -index 1 $ranked] 0 [expr {$chains - 1}]] {
  lappend before_runs [lindex $item 0]
}

# The runs keep their places on the curve and take the exact sizes of the chains that they serve
set roles {}
set sizes {}
set count(before) 0
set count(after) 0
for {set p 0} {$p < [llength $trial]} {incr p} {
  set role [expr {$p in $before_runs ? "before" : "after"}]
  lappend roles [list $role $count($role)]
  lappend sizes $size($role,$count($role))
  incr count($role)
}
foreach run [scan_cut $clk_order $sizes] role $roles {
  set run_of([join $role ,]) $run
}
set hclk_runs [scan_cut [scan_hilbert_order $hclk_flops] $hclk_sizes]

# Pieces of each chain in order: hclk, before the lanes, after them
set pieces {}
for {set i 0} {$i < $chains} {incr i} {
  set input [scan_point [$block findBTerm "scan_in\[$i\]"]]
  set output [scan_point [$block findBTerm "scan_out\[$i\]"]]
  set lane_input [scan_point [[$block findInst [lindex $lanes 0]] findITerm "scan_in\[$i\]"]]
  set lane_output [scan_point [[$block findInst [lindex $lanes end]] findITerm "scan_out\[$i\]"]]
  set hclk_piece [scan_orient [lindex $hclk_runs $i] $input $lane_input]
  lappend pieces $hclk_piece
  lappend pieces [scan_orient $run_of(before,$i) [scan_point [lindex $hclk_piece end]] $lane_input]
  lappend pieces [scan_orient $run_of(after,$i) $lane_output $output]
}
set pieces [scan_keep_synchronizers $pieces]

# Chains
# The hop from the hclk tree to the clk tree has a lockup on hclk, and the way into lane 0 one on clk; each lane
# ends its own chains on a lockup. In shift the hclk tree is far shorter than the clk tree, and the lanes' trees
# sit behind their clock pins, so every change of tree gets half a cycle of hold.
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  lassign [lrange $pieces [expr {3 * $i}] [expr {3 * $i + 2}]] hclk_piece before after

  set net [scan_link $hclk_piece [scan_port_net "scan_in\[$i\]"]]
  set net [scan_lockup scan_lockup_hclk_$i [lindex $hclk_piece end] $net]
  set net [scan_link $before $net]
  set net [scan_lockup scan_lockup_lane_$i [lindex $before end] $net]

  foreach lane $lanes {
    set pin [[$block findInst $lane] findITerm "scan_in\[$i\]"]
    $pin disconnect
    $pin connect $net
    set pin [[$block findInst $lane] findITerm "scan_out\[$i\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${lane}_out_$i"]
      $pin connect $net
    }
  }

  set net [scan_link $after $net]
  scan_drive_port "scan_out\[$i\]" $net
  lappend lengths $i [lindex $chain_lengths $i] [expr {2 + [llength $lanes]}]
}
scan_write_lengths $build_dir/scan_chains.tsv $lengths

# Supplies of the lockups
global_connect
