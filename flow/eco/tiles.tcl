# Release 1.2: the tile drop counts, added to release 1.1's routed top as a functional ECO
source flow/lpa_top/setup.tcl
source flow/lpa_top/clock_targets.tcl
source flow/common/scan.tcl
source flow/common/antenna.tcl
source flow/eco/wiring.tcl
source flow/eco/pin_access.tcl

set build_dir build/lpa_top_eco/pnr
file mkdir $build_dir/reports
set prefix u_regs.u_tile_drops
source $::env(ECO_CELLS)

set ::clock_tree_built 1
read_kit_timing $block_libs
read_db $::env(ECO_START)
set_routing_layers -signal $routing_layers -clock $clock_layers
read_constraints
set block [ord::get_db_block]

# Names in the database carry a backslash before each bracket
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# A pattern's brackets are literal; * is the only wildcard
proc find_inst {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $glob [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {pattern pin} {
  set net [[[find_inst $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $pattern/$pin has no net"
  }
  return $net
}

# Start cells
# Every cell of release 1.1 but the fill stays locked until the end, and none may be resized, so that repair adds
# buffers only and legalization moves nothing that was there.
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    lappend start_cells $inst
    set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "eco: [llength $start_cells] start cells besides fill"

# Pins of each signal net, to tell at routing which nets of release 1.1 the ECO changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_pins([$net getName]) [net_pins $net]
  }
}

# Held nets: those of release 1.1 whose pins the stage has not changed, less those released to the router
proc held_names {} {
  set held {}
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![info exists ::start_pins($name)] || $name in $::released} {
      continue
    }
    if {[net_pins $net] eq $::start_pins($name)} {
      lappend held $name
    } else {
      incr changed
    }
  }
  return [list $held $changed]
}

proc hold_unchanged_nets {} {
  lassign [held_names] held changed
  set_dont_touch [get_nets $held]
  puts "eco: $changed nets of release 1.1 changed, [llength $held] held as they were, [llength $::released] released"
}

# New cells whose pins the held wires shut in move to open sites nearby (flow/eco/pin_access.tcl). The held nets
# that shut in a cell with no such site are released to the router and counted.
proc open_new_cells {stage} {
  set block [ord::get_db_block]
  set cells {}
  set start_names {}
  foreach inst [$block getInsts] {
    if {[info exists ::start_place([$inst getName])]} {
      lappend start_names [$inst getName]
    } elseif {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  lassign [access_open_cells $cells [lindex [held_names] 0] $start_names] shut pins moved farthest release stuck
  check_placement
  lappend ::released {*}$release
  set ::released [lsort -unique $::released]
  puts [format "access: %d new cells with %d pins shut in by held wires, %d moved up to %.2f um, %d held nets released" \
    $shut $pins $moved [expr {$farthest / 1000.0}] [llength $release]]
  set stream [open $::build_dir/reports/tiles_access.rpt a]
  puts $stream [format "%-24s %5d cells shut in, %5d pins, %5d moved, farthest %.2f um, released: %s" \
    $stage $shut $pins $moved [expr {$farthest / 1000.0}] [join $release { }]]
  foreach cell $stuck {
    puts $stream "  not moved: [join $cell { }]"
  }
  close $stream
}

remove_fillers
global_route -start_incremental

# Nets of release 1.1 that the new logic reads
# Each drop counter's gate has a delay line in front of its clock pin, which the tree balanced. The new gates
# of a lane start from that lane's line, and the tile number's from lane 0's.
for {set lane 0} {$lane < 4} {incr lane} {
  set gate_clock($lane) [pin_net "u_regs.g_drops\[$lane\].u_count_gate.u_cell" CLK]
  set top_net(drop\[$lane\]) [pin_net "u_regs.drop\[$lane\]*" Q]
}
set top_net(scan_en) [pin_net "u_regs.g_drops\[0\].u_count_gate.u_cell" SCE]
set top_net(drain_start) [pin_net "u_sequencer.lane_drain_start*" Q]
for {set bit 0} {$bit < 10} {incr bit} {
  set top_net(addr\[$bit\]) [pin_net "u_reg_bridge.reg_addr\[$bit\]*" Q]
}

# The net that a net is buffered from, through buffers and delay cells
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The core reset is a long chain of buffers from its test-mode multiplexer, so the new flops take it at the
# multiplexer, not from a net along the chain, whose later loads would see the new ones.
set top_net(rst_n) [buffered_from [pin_net "u_regs.g_drops\[0\].count_low\[0\]*" RESET_B]]

# Each net that the new logic reads gets a buffer beside its driver, which takes the new loads, so that the
# loads of release 1.1 see one pin more and no long wire.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach name [lsort [array names top_net]] {
  set net $top_net($name)
  set tap_name tile_tap_[string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $tap_master $tap_name]
  set output [odb::dbNet_create $block ${tap_name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] of $name has no driver"
  }
  set start_at($buffer) [$driver getLocation]
  set top_net($name) $output
}

# A buffer on each counter gate's delay line drives the new gates of that lane, so that the long wire to them
# does not load the line. Its size is set once the new branches are routed.
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set clock_buffers {}
for {set lane 0} {$lane < 4} {incr lane} {
  set buffer [odb::dbInst_create $block $clock_master tile_clock_buffer_$lane]
  set tile_clock($lane) [odb::dbNet_create $block tile_clock_$lane]
  [$buffer findITerm A] connect $gate_clock($lane)
  [$buffer findITerm X] connect $tile_clock($lane)
  $tile_clock($lane) setSigType CLOCK
  set start_at($buffer) [[find_inst "u_regs.g_drops\[$lane\].u_count_gate.u_cell"] getLocation]
  lappend clock_buffers $buffer
}

# Cells of the synthesized module
set new_cells {}
set new_gates {}
foreach entry $eco_cells {
  lassign $entry master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $prefix.$name]]
  lappend new_cells $inst
  if {[regexp {__s?dlclkp_\d+$} $master_name]} {
    lappend new_gates $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "clk"} {
      set lane 0
      regexp {g_lane\[(\d)\]} $name -> lane
      set net $tile_clock($lane)
    } elseif {[info exists top_net($net_name)]} {
      set net $top_net($net_name)
    } else {
      set db_net_name [db_name $prefix.$net_name]
      set net [$block findNet $db_net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $db_net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $new_cells] cells of the module, [llength $new_gates] clock gates"

# Gated branches
# As in release 1.1, each gate drives a clkbuf_16 that drives its flops, so that the gated clock keeps its slew
# over the spread of the flops. The gated nets are clock nets for the router.
set gate_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set index 0
foreach gate $new_gates {
  set flops_net [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $gate_buffer_master tile_gate_buffer_$index]
  set gated [odb::dbNet_create $block tile_gated_$index]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $flops_net
  $gated setSigType CLOCK
  $flops_net setSigType CLOCK
  incr index
}

# Read term
# The bridge's read data flops take the register file's read data through an a22o whose other pair holds the
# flop's own output. The new term is ORed in at that pin, where the old multiplexer already gives 0 for the new
# addresses, so nothing of the old multiplexer changes.
set or_master [[ord::get_db] findMaster sky130_fd_sc_hd__or2_1]
set new_or {}
set access_net [pin_net "u_reg_bridge.reg_access*" Q]

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "u_reg_bridge.read_data\[$bit\]*"]
  set mux [[[$flop findITerm D] getNet] getFirstDriverInst]
  if {![string match *__a22o_* [[$mux getMaster] getName]]} {
    error "eco: read data bit $bit is driven by [[$mux getMaster] getName]"
  }
  set own [[$flop findITerm Q] getNet]
  set data_pin {}
  foreach pair {{A1 A2} {B1 B2}} {
    set nets [lmap pin $pair { buffered_from [[$mux findITerm $pin] getNet] }]
    if {$own in $nets || $access_net ni $nets} {
      continue
    }
    foreach pin $pair net $nets {
      if {$net ne $access_net} {
        lappend data_pin [$mux findITerm $pin]
      }
    }
  }
  if {[llength $data_pin] != 1} {
    error "eco: [llength $data_pin] read data pins on [$mux getName]"
  }
  set old_net [$data_pin getNet]
  set or_cell [odb::dbInst_create $block $or_master [db_name u_regs.tile_read_or\[$bit\]]]
  set or_net [odb::dbNet_create $block [db_name u_regs.tile_read_data\[$bit\]]]
  $data_pin disconnect
  $data_pin connect $or_net
  [$or_cell findITerm X] connect $or_net
  [$or_cell findITerm A] connect $old_net
  [$or_cell findITerm B] connect [$block findNet [db_name $prefix.rdata\[$bit\]]]
  set or_place($or_cell) [$mux getLocation]
  lappend new_or $or_cell
}
lappend new_cells {*}$new_or

# Scan flops
# Each new flop becomes its scan twin, rebuilt under its own name, with its scan enable on the tap of scan_en.
set new_flops {}
foreach inst $new_cells {
  set scan [scan_master [$inst getMaster]]
  if {$scan eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $top_net(scan_en)
  lappend new_flops $inst
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_place([$inst getName])]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_flops] scan flops, [llength $new_cells] new cells in all"

# Placement
# The rows around the drop counters are full, so the new cells go into the emptiest window of 120 x 120 um
# within 600 um of the bridge's read data flops, which the read term feeds. The OR gates start at the multiplexer
# they feed. Every start cell is locked while the new ones are legalized into the free sites around their start.
set bin 40000
set block_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend block_boxes [[$inst getBBox] getBox]
    continue
  }
  if {[string match sky130_fd_sc_hd__fill_* [$master getName]] || ![info exists start_place([$inst getName])]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {![info exists used($key)]} {
    set used($key) 0
  }
  set used($key) [expr {$used($key) + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set reference [list 0 0]
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [scan_point [find_inst "u_reg_bridge.read_data\[$bit\]*"]] x y
  set reference [list [expr {[lindex $reference 0] + $x / 32.0}] [expr {[lindex $reference 1] + $y / 32.0}]]
}
set best ""
set best_use Inf
for {set i [expr {[$core xMin] / $bin + 1}]} {$i < [$core xMax] / $bin - 1} {incr i} {
  for {set j [expr {[$core yMin] / $bin + 1}]} {$j < [$core yMax] / $bin - 1} {incr j} {
    set centre [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
    if {[scan_distance $centre $reference] > 600000} {
      continue
    }
    set window [odb::Rect x [expr {($i - 1) * $bin}] [expr {($j - 1) * $bin}] [expr {($i + 2) * $bin}] [expr {($j + 2) * $bin}]]
    if {![$core contains $window] || [lsearch -exact [lmap box $block_boxes { $box overlaps $window }] 1] >= 0} {
      continue
    }
    set use 0
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {[info exists used($key)]} {
          set use [expr {$use + $used($key)}]
        }
      }
    }
    if {$use < $best_use || ($use == $best_use && [scan_distance $centre $reference] < [scan_distance $best $reference])} {
      set best $centre
      set best_use $use
    }
  }
}
if {$best eq ""} {
  error "eco: no free window near the read data flops"
}
puts [format "eco: new cells at (%.0f, %.0f) um, where the cells of release 1.1 fill %.1f%% of the window" \
  [expr {[lindex $best 0] / 1000.0}] [expr {[lindex $best 1] / 1000.0}] [expr {100.0 * $best_use / (9.0 * $bin * $bin)}]]

# Start places: the window's centre, then twenty rounds in which each new cell moves to the mean place of the
# cells that it shares nets with, nets of more than 24 pins left out, clamped to the window. The OR gates and the
# buffers beside release 1.1's cells stay where they start.
set half [expr {3 * $bin / 2}]
set movable {}
foreach inst $new_cells {
  if {[info exists or_place($inst)]} {
    lassign $or_place($inst) x y
  } elseif {[info exists start_at($inst)]} {
    lassign $start_at($inst) x y
  } else {
    lassign $best x y
    lappend movable $inst
  }
  set place($inst) [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists place($neighbour)]} {
          lassign $place($neighbour) x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {min(max($sum_x / $count, [lindex $best 0] - $half), [lindex $best 0] + $half)}]
      set y [expr {min(max($sum_y / $count, [lindex $best 1] - $half), [lindex $best 1] + $half)}]
      set next($inst) [list $x $y]
    }
  }
  foreach inst $movable {
    if {[info exists next($inst)]} {
      set place($inst) $next($inst)
    }
  }
}
foreach inst $new_cells {
  lassign $place($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
foreach inst $start_cells {
  set status_before([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $npc_masters -left 1 -right 1
detailed_placement
check_placement
set released {}
file delete $build_dir/reports/tiles_access.rpt
open_new_cells placement

# Chains
# Each chain takes nine of the new flops, in one run after the clk flop of that chain nearest to them. The
# runs follow the new flops' order on a Hilbert curve, and each chain takes the run nearest to its own flop.
set trees [scan_flops_by_tree [list \
  clk [[[$block findInst u_clk_mux.u_cell] findITerm X] getNet] \
  hclk [[[$block findInst u_hclk_mux.u_cell] findITerm X] getNet]]]
set new_names [dict create]
foreach inst $new_flops {
  dict set new_names [$inst getName] 1
}
set old_clk [dict create]
foreach inst [dict get $trees clk] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set old_clk [$inst getName] 1
  }
}

set stream [open build/lpa_top/pnr/scan_chains.tsv]
set chain_lines [split [string trim [read $stream]] \n]
close $stream
set chains [llength $chain_lines]

# The next element of a chain on a net: a flop's scan input, a lockup, a lane's scan input or the scan output
# port's buffer, found through the buffers and inverter pairs that repair may have put on the hop. Returns the
# pin on the net that leads there, the element and the pin whose net the chain leaves by.
proc chain_next {net port {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [scan_is_flop $inst]} {
      return [list $iterm $inst Q]
    }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      return [list $iterm $inst Q]
    }
    if {[string match u_lane? [$inst getName]] && [string match scan_in* $pin]} {
      return [list $iterm $inst [string map {scan_in scan_out} $pin]]
    }
  }
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|clkbuf)_\d+$} $master]} {
      set output_pin X
    } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
      set output_pin Y
    } else {
      continue
    }
    set output [[$inst findITerm $output_pin] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list $iterm $inst $output_pin]
      }
    }
    set found [chain_next $output $port [expr {$depth + 1}]]
    if {$found ne ""} {
      return [list $iterm {*}[lrange $found 1 end]]
    }
  }
  return ""
}

# Every top flop of chain index that shifts into another top flop, with the pin on its output net that leads on.
# The new flops go only between two flops, never ahead of a lockup, a lane or a scan output.
proc chain_hops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set hops {}
  set previous ""
  for {set step 0} {$step < 5000} {incr step} {
    set found [chain_next $net "scan_out\[$index\]"]
    if {$found eq ""} {
      error "eco: chain $index ends on net [$net getName] after $step steps"
    }
    lassign $found lead inst pin
    if {$previous ne "" && [scan_is_flop $inst]} {
      lappend hops [list $previous $lead]
    }
    set previous [expr {[scan_is_flop $inst] ? $inst : ""}]
    if {[$inst findITerm $pin] ne "NULL" && [[[$inst findITerm $pin] getNet] getBTerms] ne ""} {
      return $hops
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "eco: chain $index does not end"
}

set centre [list 0 0]
foreach inst $new_flops {
  lassign [scan_point $inst] x y
  lset centre 0 [expr {[lindex $centre 0] + $x / double([llength $new_flops])}]
  lset centre 1 [expr {[lindex $centre 1] + $y / double([llength $new_flops])}]
}
set anchors {}
for {set i 0} {$i < $chains} {incr i} {
  set best ""
  set best_distance Inf
  set hops [chain_hops $i]
  foreach hop $hops {
    lassign $hop flop lead
    set name [$flop getName]
    if {![dict exists $old_clk $name] || [string match *_sync.stage1* [plain_name $name]]} {
      continue
    }
    set distance [scan_distance [scan_point $flop] $centre]
    if {$distance < $best_distance} {
      set best $hop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: chain $i has no clk flop to follow"
  }
  lassign $best flop lead
  lappend anchors [list $i $flop $lead [lindex [scan_point $flop] 0]]
  puts [format "eco: chain %d: %d top flops, continues after %s, %.0f um from the new flops" $i [llength $hops] \
    [plain_name [$flop getName]] [expr {$best_distance / 1000.0}]]
}

proc by_x {a b} {
  return [expr {[lindex [scan_point [lindex $a 0]] 0] < [lindex [scan_point [lindex $b 0]] 0] ? -1 : 1}]
}
set runs [scan_cut [scan_hilbert_order $new_flops] [scan_even_sizes [llength $new_flops] $chains]]
foreach anchor [lsort -real -index 3 $anchors] run [lsort -command by_x $runs] {
  lassign $anchor index flop lead
  set out_net [[$flop findITerm Q] getNet]
  set run [scan_orient $run [scan_point $flop] [scan_point [$lead getInst]]]
  set net [scan_link $run $out_net]
  $lead disconnect
  $lead connect $net
  set added($index) [llength $run]
}
set lengths {}
foreach line $chain_lines {
  lassign $line index flops lockups
  lappend lengths $index [expr {$flops + $added($index)}] $lockups
}
scan_write_lengths $build_dir/scan_chains.tsv $lengths
puts "eco: chain lengths [join [lmap {index flops lockups} $lengths { set flops }] {, }]"
if {[llength [scan_check_clock_gates scan_en]] > 0} {
  error "eco: a clock gate without scan_en"
}

# Routing of the changed nets
# Only nets whose pins changed have lost their wires. Every other net of release 1.1 is held: dont_touch, so that
# repair leaves it alone, and a special net with fixed shapes in each detailed route, so that the router cannot
# move it (flow/eco/held_route.tcl). Left to the router as plain nets, about a thousand of them moved to make
# way (run E14), and dont_touch, fixed wires or first_nets did not hold them (E14 to E16).
#
# One detailed route of the changed nets in a session of its own, whose wiring is spliced into the patched DEF.
# The database then takes the spliced nets' wiring, and must write exactly the spliced DEF.
#
# Where that route leaves violations, they lie in knots of routed nets with more nets than tracks around new
# cells packed among held wires (E18). The new cells under a knot move to the nearest open site clear of it; a
# knot with no new cell under it has the held nets beside it on its layers released to the router, and counted.
# The route is then run again from the patched DEF, up to six times in all. A cell stays off every knot of the
# pass, not only the last: in E25 a buffer moved between two knots 9.66 um apart until the tries ran out.
set knot_margin 2000
set knot_clearance 3000

# Violations of the held route's report, joined where they lie within the margin of one another, as boxes in
# database units with the routing layers of their violations (those on either side of a cut layer)
proc held_knots {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set boxes {}
  foreach {- x0 y0 x1 y1 name} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "eco: the held route's report $report names a layer $name that the technology has not"
    }
    if {[$layer getType] eq "CUT"} {
      set layers [list [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]]
    } else {
      set layers [list $name]
    }
    lappend boxes [list [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] [expr {round($x1 * 1000)}] \
      [expr {round($y1 * 1000)}] $layers]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
    error "eco: the held route's report $report has violations without a box"
  }
  set knots {}
  foreach box $boxes {
    set rest {}
    lassign $box x0 y0 x1 y1 layers
    foreach knot $knots {
      lassign $knot a0 b0 a1 b1 other
      if {$a0 <= $x1 + $::knot_margin && $a1 >= $x0 - $::knot_margin && $b0 <= $y1 + $::knot_margin && $b1 >= $y0 - $::knot_margin} {
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
        set layers [lsort -unique [concat $layers $other]]
      } else {
        lappend rest $knot
      }
    }
    set knots [linsert $rest end [list $x0 $y0 $x1 $y1 $layers]]
  }
  return $knots
}

proc grown {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc boxes_meet {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b x0 y0 x1 y1
  return [expr {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0}]
}

# Held nets with wire on one of the knot's layers within one pitch of it: the wires that take the tracks the
# knot's nets lack
proc held_nets_in {held knot} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $knot x0 y0 x1 y1 layers
  set pitch 0
  foreach name $layers {
    set pitch [expr {max($pitch, [[$tech findLayer $name] getPitch])}]
  }
  set box [grown [list $x0 $y0 $x1 $y1] $pitch]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set found {}
  foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set on [list [[$shape getTechLayer] getName]]
      }
      set meets 0
      foreach layer $on {
        if {$layer in $layers} {
          set meets 1
        }
      }
      if {!$meets} {
        continue
      }
      set r [$shape getBox]
      if {[boxes_meet [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]] $box]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc clear_knots {pass try} {
  set block [ord::get_db_block]
  set knots [held_knots $::build_dir/reports/tiles_drc.rpt]
  lassign [held_names] held
  set start_names {}
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[info exists ::start_place([$inst getName])]} {
      lappend start_names [$inst getName]
    } elseif {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      lappend new_cells $inst
    }
  }
  set stream [open $::build_dir/reports/tiles_access.rpt a]
  global_route -start_incremental
  foreach knot $knots {
    set under {}
    foreach inst $new_cells {
      set r [$inst getBBox]
      if {[boxes_meet [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]] [grown [lrange $knot 0 3] $::knot_margin]]} {
        lappend under $inst
      }
    }
    set where [format "(%.2f %.2f) - (%.2f %.2f) on %s" {*}[lmap v [lrange $knot 0 3] {expr {$v / 1000.0}}] \
      [join [lindex $knot 4] /]]
    set release {}
    if {$under ne {}} {
      lappend ::pass_knots [grown [lrange $knot 0 3] $::knot_clearance]
      lassign [access_move_off $under $held $start_names $::pass_knots] moved stuck
      foreach item $moved {
        puts $stream [format "%-24s knot at %s: %s moved %.2f um" "$pass try $try" $where [lindex $item 0] \
          [expr {[lindex $item 1] / 1000.0}]]
      }
      if {$stuck ne {}} {
        set release [held_nets_in $held $knot]
        puts $stream [format "%-24s knot at %s: no open site for %s" "$pass try $try" $where [join $stuck { }]]
      }
    } else {
      set release [held_nets_in $held $knot]
    }
    if {$release ne {}} {
      puts $stream [format "%-24s knot at %s: released %s" "$pass try $try" $where [join $release { }]]
      foreach name $release {
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
      lappend ::released {*}$release
    }
  }
  close $stream
  set ::released [lsort -unique $::released]
  global_route -end_incremental
  check_placement
  puts "eco: $pass try $try: [llength $knots] knots cleared, [llength $::released] held nets released in all"
}

# Nets to be routed whose driver has less setup slack than a route was seen to take back from a repair's estimate
# (0.78 ns on the carry chain into a lane's running count gate, E24), at ss: they are routed first and give way
# last, so that the held wires send other nets round, not them. Without this, the unit's nets were 1.28 times
# their pins' half perimeter in all, and 38 of them over twice and 30 um, up to 266 um for 60 um (E24).
set first_nets_slack 1.0

proc timing_first_nets {route} {
  set first {}
  foreach name $route {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "eco: net $name to be routed is not known to timing"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property $pin slack_max] < $::first_nets_slack} {
        lappend first $name
        break
      }
    }
  }
  return $first
}

# A new cell with a pin that the router finds no way into, where the model of pin access found one: it moves to
# the nearest open site clear of its place and of the pass's knots. In E26 a slew buffer moved off a knot to such
# a site (DRT-0073).
proc move_shut_cell {pass try inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [info exists ::start_place($inst_name)]} {
    error "eco: the held route $pass found no way into a pin of $inst_name, which is not a new cell"
  }
  set start_names {}
  foreach other [$block getInsts] {
    if {[info exists ::start_place([$other getName])]} {
      lappend start_names [$other getName]
    }
  }
  set r [$inst getBBox]
  lappend ::pass_knots [grown [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]] $::knot_clearance]
  global_route -start_incremental
  lassign [access_move_off [list $inst] [lindex [held_names] 0] $start_names $::pass_knots] moved stuck
  global_route -end_incremental
  if {$stuck ne {}} {
    error "eco: no open site for $inst_name, whose pin the held route $pass could not reach"
  }
  check_placement
  set stream [open $::build_dir/reports/tiles_access.rpt a]
  puts $stream [format "%-24s no way in: %s moved %.2f um" "$pass try $try" $inst_name \
    [expr {[lindex $moved 0 1] / 1000.0}]]
  close $stream
}

proc route_changed_nets {pass} {
  set dir $::build_dir/held
  file mkdir $dir
  set block [ord::get_db_block]
  set ::pass_knots {}
  for {set try 1} {1} {incr try} {
    lassign [held_names] held
    array unset is_held
    foreach name $held {
      set is_held($name) 1
    }
    set route {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![info exists is_held([$net getName])]} {
        lappend route [$net getName]
      }
    }
    set trunks {}
    foreach inst [$block getInsts] {
      if {[string match clktrunk_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [info exists is_held([$net getName])]} {
            lappend trunks [$net getName]
          }
        }
      }
    }
    set first [timing_first_nets $route]
    foreach {file names} [list $dir/$pass.route $route $dir/$pass.trunks [lsort -unique $trunks] $dir/$pass.first $first] {
      set stream [open $file w]
      puts $stream [join $names \n]
      close $stream
    }
    write_def $dir/$pass.patched.def
    set status [catch {exec env HELD_DEF=$dir/$pass.patched.def HELD_ROUTE=$dir/$pass.route HELD_TRUNKS=$dir/$pass.trunks \
      HELD_FIRST=$dir/$pass.first \
      HELD_OUT=$dir/$pass.routed.def HELD_DRC=$::build_dir/reports/tiles_drc.rpt HELD_CONGESTION=$dir/$pass.congestion.rpt \
      {*}$::env(ECO_ROUTE_SESSION) flow/eco/held_route.tcl >& $dir/$pass.$try.log} message]
    if {!$status} {
      break
    }
    set stream [open $dir/$pass.$try.log]
    set log [read $stream]
    close $stream
    if {[regexp {No access point for (\S+)/\S+ \(} $log - inst_name] && $try < 6} {
      puts "eco: the held route $pass found a pin of $inst_name with no way in at try $try"
      move_shut_cell $pass $try $inst_name
      continue
    }
    if {![regexp {held route: ([0-9]+) violations left} $log - left] || $try == 6} {
      error "eco: the held route $pass failed at try $try, see $dir/$pass.$try.log"
    }
    puts "eco: the held route $pass left $left violations at try $try"
    clear_knots $pass $try
  }
  exec python3 flow/eco/splice.py $dir/$pass.patched.def $dir/$pass.routed.def $dir/$pass.route $dir/$pass.spliced.def >@ stdout
  adopt_wiring $dir/$pass.spliced.def $route
  write_def $dir/$pass.adopted.def
  if {[exec sha256sum $dir/$pass.spliced.def | cut -c1-64] ne [exec sha256sum $dir/$pass.adopted.def | cut -c1-64]} {
    error "eco: the database after $pass differs from its spliced DEF"
  }
  file delete $dir/$pass.adopted.def
  puts "eco: $pass routed [llength $route] nets at try $try with [llength $held] held, [llength $::released] released in all"
}

hold_unchanged_nets
global_route -end_incremental
# Slack for the choice of the nets routed first: no wire is extracted yet, so the global routes stand in
estimate_parasitics -global_routing
route_changed_nets first

# Timing on extracted wires
proc extract_stage {name} {
  write_def $::build_dir/$name.def
  foreach corner $::flow_corners {
    extract_routed $::build_dir/$name.def $corner $::build_dir/reports/${name}_$corner.spef $::block_lefs
    read_spef -corner $corner $::build_dir/reports/${name}_$corner.spef
  }
}

# Clock pins behind a new gate, through its branch buffer
proc gated_pins {gate} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match tile_gate_buffer_* [get_full_name $cell]]} {
      foreach flop_pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/X]] -filter "direction == input"] {
        lappend pins $flop_pin
      }
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_new_branches {file} {
  set stream [open $file w]
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match *u_macro/* $name] && ![string match u_lane?/* $name]} {
      set time [midpoint $pin slow]
      if {$time ne ""} {
        lappend flops $time
      }
    }
  }
  lassign [span $flops] first mean last
  puts $stream [format "top flops at the slow corner: %.3f .. %.3f ns, mean %.3f" $first $last $mean]
  foreach gate $::new_gate_names {
    set times {}
    foreach pin [gated_pins $gate] {
      lappend times [midpoint $pin slow]
    }
    lassign [span $times] early average late
    puts $stream [format "%-48s clock pin %.3f, flops %.3f .. %.3f ns" $gate [midpoint [get_pins $gate/CLK] slow] $early $late]
  }
  close $stream
  puts [exec cat $file]
}

set new_gate_names [lmap inst $new_gates { get_full_name [get_cells [$inst getName]] }]
extract_stage tiles_routed
report_new_branches $build_dir/reports/tiles_branches.rpt
set report $build_dir/reports/tiles_before.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $report
puts [exec cat $report]

# Balance
# Each lane's new flops are brought nearest to the mean of the top's flops at the slow corner by the size of the
# lane's clock buffer, with no flop outside the span of the others.
proc new_flop_times {lane} {
  set times {}
  foreach inst $::new_gates {
    set gate_lane 0
    regexp {g_lane\[(\d)\]} [plain_name [$inst getName]] -> gate_lane
    if {$gate_lane != $lane} {
      continue
    }
    set gate [get_full_name [get_cells [$inst getName]]]
    foreach pin [gated_pins $gate] {
      lappend times [midpoint $pin slow]
    }
  }
  return $times
}

set top_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![string match *u_macro/* $name] && ![string match u_lane?/* $name] && ![string match u_regs.u_tile_drops.* $name]} {
    set time [midpoint $pin slow]
    if {$time ne ""} {
      lappend top_times $time
    }
  }
}
lassign [span $top_times] first target last
puts [format "balance: top flops %.3f .. %.3f ns at the slow corner, mean %.3f" $first $last $target]
set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
# Where a lane's counter gate is too late a start, the buffer moves up its delay line and the tree above it.
# The buffer stands beside the driver of the net that it takes, so that the net's other loads see one pin more
# and no long wire.
proc clock_sources {lane} {
  set net $::gate_clock($lane)
  set sources [list $net]
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend sources $net
  }
  return $sources
}

for {set lane 0} {$lane < 4} {incr lane} {
  unset_dont_touch [get_nets [lmap net [clock_sources $lane] { $net getName }]]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set buffer [$block findInst tile_clock_buffer_$lane]
  set cell [get_cells tile_clock_buffer_$lane]
  set before [span [new_flop_times $lane]]
  set best [list [[$buffer findITerm A] getNet] [get_property $cell ref_name]]
  set error Inf
  foreach source [clock_sources $lane] {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
    $buffer setLocation {*}[[$source getFirstDriverInst] getLocation]
    foreach size $sizes {
      replace_cell $cell $size
      lassign [span [new_flop_times $lane]] early mean late
      set miss [expr {abs($mean - $target)}]
      if {$early >= $first && $late <= $last && $miss < $error} {
        set best [list $source $size]
        set error $miss
      }
    }
  }
  lassign $best source size
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $source
  $buffer setLocation {*}[[$source getFirstDriverInst] getLocation]
  replace_cell $cell $size
  lassign [span [new_flop_times $lane]] early mean late
  puts [format "balance: lane %d flops %.3f .. %.3f ns before, %.3f .. %.3f ns with %s on %s" $lane \
    [lindex $before 0] [lindex $before 2] $early $late $size [$source getName]]
}

hold_unchanged_nets

# Repair
# Hold is repaired to the routed stage's margin at the fast corner, 0.05 ns, and slew, load and setup where the
# new nets miss. Start cells are dont_touch, so repair adds buffers only, and only the new and buffered cells are
# legalized.
proc legalize_new {stage} {
  set_placement_padding -masters $::npc_masters -left 1 -right 1
  detailed_placement
  check_placement
  open_new_cells $stage
}

set_dont_touch [get_cells *]
unset_dont_touch [get_cells [list $prefix.* u_regs.tile_read_or* tile_clock_buffer_* tile_gate_buffer_* tile_tap_*]]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_cell_moves -skip_last_gasp -skip_pin_swap
set hold_options {}
run_hook eco
repair_timing -hold -hold_margin 0.05 {*}$hold_options
legalize_new repair
global_route -end_incremental
route_changed_nets repair
extract_stage tiles_repaired

# Closure on the extracted wires of each route
# The held wires send some new nets round them, and the cells moved off them lengthen others, so a route can undo
# what the repair before it reached: the tile number's carry chain went from +0.05 to -0.75 ns at ss between the
# first repair and the end of the stage (E22), and a net that an antenna buffer lengthened ended at 427 fF and
# 1.81 ns of slew at ss after the last antenna round (E23, ES9). Each round therefore checks the last route's
# extracted wires for antennas, with the views that sign-off reads, and for slew, load, setup and hold, and ends
# the stage once all pass; otherwise it mends what failed, routes and extracts again, up to five rounds.
#
# Antennas: each gate over a limit takes diodes beside its pin, two more than the ratio asks for, as the routed
# top's own diodes do. A gate that would take more than four, at the end of a long scan hop, gets a buf_16 beside
# it instead, whose large input takes the long wire. Slew and load are repaired to 10% inside their limits, setup
# to 0.05 ns, and hold to the routed stage's 0.05 ns at ff, by buffers and by sizing the new cells.
set antenna_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef $lane_dir/lpa_lane.lef]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set gates $build_dir/reports/tiles_antenna_gates.txt
set diodes 0
set buffers 0
for {set round 0} {1} {incr round} {
  exec env ANTENNA_LEFS=$antenna_lefs ANTENNA_DEF=$build_dir/tiles_repaired.def ANTENNA_OUT=$gates \
    openroad -no_splash -exit flow/antenna_check.tcl >@ stdout
  set stream [open $gates]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: closure round %d: %d gates over an antenna limit, %d slew and %d load violations, setup %.3f ns, hold %.3f ns" \
    $round [llength $lines] $slews $loads $setup $hold]
  if {[llength $lines] == 0 && $slews == 0 && $loads == 0 && $setup >= 0 && $hold >= 0} {
    break
  }
  if {$round == 5} {
    error "eco: the stage did not close in five rounds"
  }
  global_route -start_incremental
  foreach line $lines {
    lassign $line inst_name pin_name ratio limit
    set inst [antenna_find_inst $block $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set count [expr {int(ceil(($ratio - $limit) / 120.0)) + 2}]
    if {$count > 4} {
      # A start cell's pin may take the buffer: only its connection changes, not the cell or its place
      set cell [get_cells [$inst getName]]
      unset_dont_touch $cell
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name tile_antenna_buffer_$buffers -net_name tile_antenna_net_$buffers
      if {[info exists start_place([$inst getName])]} {
        set_dont_touch $cell
      }
      incr buffers
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $diode_master tile_antenna_diode_$diodes]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
      incr diodes
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_cell_moves -skip_last_gasp -skip_pin_swap
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0.05 {*}$hold_options
  }
  legalize_new close_$round
  global_route -end_incremental
  route_changed_nets close_$round
  extract_stage tiles_repaired
  puts "antenna: $diodes diodes and $buffers buffers in all after round $round, on [llength $lines] gates"
}
report_new_branches $build_dir/reports/tiles_branches.rpt

# Fill, and a check that no start cell moved, changed or went
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement
set moved 0
foreach name [array names start_place] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place($name)} {
    set now [expr {$inst eq "NULL" ? "removed" : [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
    puts "eco: start cell $name was $start_place($name), is $now"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved, changed or removed"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $start_cells {
  $inst setPlacementStatus $status_before([$inst getName])
}

# Cells added, by class
set census [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists start_place([$inst getName])] || [string match sky130_fd_sc_hd__fill_* $master]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[string match $prefix.* $name]} {
    set class "module"
  } elseif {[string match u_regs.tile_read_or* $name]} {
    set class "read term"
  } elseif {[string match tile_clock_buffer_* $name] || [string match tile_gate_buffer_* $name]} {
    set class "clock buffer"
  } elseif {[string match tile_tap_* $name]} {
    set class "tap buffer"
  } elseif {[string match *diode* $master]} {
    set class "antenna diode"
  } elseif {[string match tile_antenna_buffer* $name]} {
    set class "antenna buffer"
  } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master] || [string match hold* $name]} {
    set class "hold buffer"
  } else {
    set class "repair buffer"
  }
  dict incr census $class
}
set stream [open $build_dir/reports/tiles_cells.rpt w]
dict for {class count} $census {
  puts $stream [format "%-16s %5d" $class $count]
}
puts $stream [format "%-16s %5d" total [tcl::mathop::+ {*}[dict values $census]]]
close $stream
puts [exec cat $build_dir/reports/tiles_cells.rpt]

extract_stage tiles
report_new_branches $build_dir/reports/tiles_branches.rpt
save_stage tiles
