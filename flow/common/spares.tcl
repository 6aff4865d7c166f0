# Spare cells: clusters of small gates and two scan flops that a later fix can take up by a change in metal alone
#
# A cluster holds one tie cell and a fixed mix: two inverters, two NAND2, two NOR2, an AND2, an OR2, an XOR2, a
# MUX2, an AOI21, an OAI21, a buffer of drive 4, a scan flop without reset and one with an asynchronous reset.
# Clusters are made after global placement, where the placer has put the logic, and are legalized with the rest
# by the stage's detailed placement. Every gate input and each flop's data input take the cluster's tie cell
# (its LO output), the gates' outputs are left open, and the gates and the tie cell are dont_touch, so that
# repair and the tree builder leave them alone. The flops are not dont_touch, since that would stop the tree
# builder: each one is on the root net of its clock, which the tree builder then gives an ungated leaf, its
# reset pin is on its domain's reset net, and the stitcher takes both into the chains like any other flop.
#
# Every spare is named spare<NN>_<kind>_<i> (spare<NN>_tie, _flop and _flop_reset for the tie cell and the flops),
# its cluster's tie net spare<NN>_tie_lo, so that the floorplan check and a later fix find them by name.

set spares_kit sky130_fd_sc_hd__
# kind, count and master of each gate; the flops and the tie cell follow
set spares_gates {
  inv 2 inv_1
  nand2 2 nand2_1
  nor2 2 nor2_1
  and2 1 and2_1
  or2 1 or2_1
  xor2 1 xor2_1
  mux2 1 mux2_1
  aoi21 1 a21oi_1
  oai21 1 o21ai_1
  buf 1 buf_4
}
set spares_flops {
  flop sdfxtp_1
  flop_reset sdfrtp_1
}

proc spares_getdef {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc spares_master {name} {
  set master [[ord::get_db] findMaster $::spares_kit$name]
  if {$master eq "NULL"} {
    error "spares: no cell $::spares_kit$name"
  }
  return $master
}

proc spares_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spares_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spares_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![string match *__tap* [$master getName]] \
    && ![string match *__fill* [$master getName]] && ![string match *__decap* [$master getName]]}]
}

# Flops that a clock net reaches through buffers, inverters and clock gates, each with whether it is gated
proc spares_flops_behind {net} {
  set found {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net gated]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__s?e?df[a-z]+_\d+$} $master] && $pin eq "CLK"} {
        lappend found $inst $gated
      } elseif {[regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet] 1
      } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master] && $pin eq "A"} {
        set out [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet] $gated
        }
      }
    }
  }
  return $found
}

# The net that drives a net through buffers and inverters, and whether the way inverts
proc spares_net_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName] -> clk kind]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
  }
  return [list $net $inverted]
}

# The reset of a clock's domain: the net, back through buffers, behind the most asynchronous reset pins of the
# flops behind the clock. A port's own net counts only where no flop drives a reset net of the domain, since a
# front end that leaves reset with the pin (the AHB-Lite slave) is no reset for a new register.
proc spares_reset_root {clock_net} {
  set counts [dict create]
  set port [dict create]
  foreach {inst gated} [spares_flops_behind $clock_net] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    lassign [spares_net_root [$reset getNet]] root inverted
    if {$inverted} {
      continue
    }
    dict incr counts [$root getName]
    dict set port [$root getName] [expr {[llength [$root getBTerms]] > 0}]
  }
  set best ""
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    if {$best eq "" || ([dict get $port $best] && ![dict get $port $name])} {
      if {$best eq "" || [dict get $port $best]} {
        set best $name
      }
    }
  }
  if {$best eq ""} {
    error "spares: no reset among the flops of [$clock_net getName]"
  }
  puts "spares: reset of [$clock_net getName] is $best ([dict get $counts $best] reset pins[expr {[dict get $port $best] ? ", a port" : ""}])"
  return [[ord::get_db_block] findNet $best]
}

# The net of a reset's buffer tree, in the reset's own polarity, whose nearest reset pin is nearest to x y
proc spares_reset_leaf {root x y} {
  set best $root
  set best_distance -1
  set pending [list $root 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" && !$inverted} {
        lassign [spares_center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clk kind]} {
        set out [expr {$kind eq "inv" ? [$inst findITerm Y] : [$inst findITerm X]}]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $best
}

# Boxes, in microns, where no cluster may stand
proc spares_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Hard blocks (partitions and macros) as boxes in microns, grown by a margin. Global placement leaves logic on
# top of them, which legalization later moves out.
proc spares_blocks {margin} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $um - $margin}] [expr {[$box yMin] / $um - $margin}] \
        [expr {[$box xMax] / $um + $margin}] [expr {[$box yMax] / $um + $margin}]]
    }
  }
  return $boxes
}

# Channels between hard blocks that stand side by side less than max_gap apart, as boxes in microns over the
# height that the two share, grown sideways by a margin
proc spares_channels {max_gap margin} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] \
        [expr {[$box yMax] / $um}]]
    }
  }
  set channels {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set gap [expr {$bx0 - $ax1}]
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$gap > 0 && $gap < $max_gap && $high > $low} {
        lappend channels [list [expr {$ax1 - $margin}] $low [expr {$bx0 + $margin}] $high]
      }
    }
  }
  return $channels
}

# Places of clusters on a regular grid of bins over the core, denser where the logic likeliest to change lies,
# which the prefixes of its cell names give. First every bin that holds at least a fifth of the mean bin's
# logic takes one cluster, at the centre of its logic, so that the grid covers the level. The rest go one at a
# time to the bin with the most cells under the prefixes for each cluster that it already has, and stand at
# the centre of those cells, shifted along the bin's height away from the bin's first cluster. Each cluster then
# moves to the logic cell nearest its point. Logic inside an avoided box does not count. Returns {x y label ...}
# in database units.
proc spares_grid_places {count columns rows prefixes avoid} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin_w [expr {double([$core dx]) / $columns}]
  set bin_h [expr {double([$core dy]) / $rows}]
  set um [$block getDbUnitsPerMicron]
  foreach kind {all weighted} {
    set cells($kind) [dict create]
    set sum_x($kind) [dict create]
    set sum_y($kind) [dict create]
  }
  foreach inst [$block getInsts] {
    if {![spares_is_logic $inst] || [string match spare* [$inst getName]]} {
      continue
    }
    lassign [spares_center $inst] x y
    set c [expr {int(($x - [$core xMin]) / $bin_w)}]
    set r [expr {int(($y - [$core yMin]) / $bin_h)}]
    if {$c < 0 || $c >= $columns || $r < 0 || $r >= $rows} {
      continue
    }
    if {[spares_inside [expr {double($x) / $um}] [expr {double($y) / $um}] $avoid]} {
      continue
    }
    set kinds all
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend kinds weighted
        break
      }
    }
    foreach kind $kinds {
      lappend points($kind,$c,$r) $x $y
      dict incr cells($kind) $c,$r
      dict set sum_x($kind) $c,$r [expr {[spares_getdef $sum_x($kind) $c,$r 0.0] + double($x)}]
      dict set sum_y($kind) $c,$r [expr {[spares_getdef $sum_y($kind) $c,$r 0.0] + double($y)}]
    }
  }
  if {[dict size $cells(weighted)] == 0} {
    error "spares: no cell under $prefixes on the grid"
  }
  set mean [expr {double([tcl::mathop::+ {*}[dict values $cells(all)]]) / ($columns * $rows)}]
  set order {}
  foreach key [lsort [dict keys $cells(all)]] {
    if {[dict get $cells(all) $key] >= $mean / 5} {
      lappend order $key all
    }
  }
  if {[llength $order] / 2 > $count} {
    error "spares: [expr {[llength $order] / 2}] bins hold logic, more than $count clusters"
  }
  set taken [dict create]
  for {set k [llength $order]} {$k < 2 * $count} {incr k 2} {
    set best ""
    set best_share -1.0
    foreach key [lsort [dict keys $cells(weighted)]] {
      set share [expr {double([dict get $cells(weighted) $key]) / ([spares_getdef $taken $key 0] + 1)}]
      if {$share > $best_share} {
        set best $key
        set best_share $share
      }
    }
    dict incr taken $best
    lappend order $best weighted
  }
  set places {}
  set seen [dict create]
  set k 0
  foreach {key kind} $order {
    set n [spares_getdef $seen $key,$kind 0]
    dict set seen $key,$kind [expr {$n + 1}]
    set total [dict get $cells($kind) $key]
    set x [expr {[dict get $sum_x($kind) $key] / $total}]
    set y [expr {[dict get $sum_y($kind) $key] / $total}]
    # a bin's own cluster stands at the centre; those for the weighted logic stand a sixth of the bin above and
    # below it in turn
    set m [expr {$kind eq "all" ? $n : $n + 1}]
    set y [expr {$y + (($m + 1) / 2) * ($m % 2 ? 1 : -1) * $bin_h / 6}]
    # The cluster goes to the logic cell nearest that point, since the centre of a bin's logic can fall on a
    # macro or a lane where the logic lies on both sides of it
    set nearest -1
    foreach {px py} $points($kind,$key) {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set near_x $px
        set near_y $py
      }
    }
    set x $near_x
    set y $near_y
    lappend places [expr {round($x)}] [expr {round($y)}] "bin $key, $kind logic"
    puts [format "spares: cluster %d in bin %s at the centre of %d cells (%s logic)" $k $key $total $kind]
    incr k
  }
  return $places
}

# The centre, in database units, of the cells whose names start with a prefix and that a test accepts
proc spares_center_of {prefix {clock_net ""}} {
  set block [ord::get_db_block]
  set members {}
  if {$clock_net ne ""} {
    foreach {inst gated} [spares_flops_behind $clock_net] {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend members $inst
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[spares_is_logic $inst] && [string first $prefix [$inst getName]] == 0} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    error "spares: no cell under $prefix"
  }
  set sx 0.0
  set sy 0.0
  foreach inst $members {
    lassign [spares_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $members])}] [expr {round($sy / [llength $members])}]]
}

# One cluster at x y (database units), its flops on clock_net and the reset flop on reset_net
proc spares_cluster {index x y clock_net reset_net scan_enable_net} {
  set block [ord::get_db_block]
  set prefix [format spare%02d $index]
  set core [$block getCoreArea]
  set site_h [spares_dbu 2.72]
  # Two rows of cells centred on the cluster's place, the second above the first; legalization finds the sites
  set x [expr {max([$core xMin], min($x - [spares_dbu 20], [$core xMax] - [spares_dbu 40]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $site_h))}]
  set cursor(0) $x
  set cursor(1) $x
  set row 0

  set tie [odb::dbInst_create $block [spares_master conb_1] ${prefix}_tie]
  set lo [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm LO] connect $lo
  set made [list $tie]

  set cells {}
  foreach {kind number master} $::spares_gates {
    for {set i 0} {$i < $number} {incr i} {
      lappend cells ${prefix}_${kind}_$i $master gate
    }
  }
  foreach {kind master} $::spares_flops {
    lappend cells ${prefix}_$kind $master $kind
  }
  foreach {name master role} $cells {
    set inst [odb::dbInst_create $block [spares_master $master] $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$role eq "gate" || $pin eq "D"} {
        $iterm connect $lo
      } elseif {$pin eq "SCD"} {
        # left for the stitcher
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SCE"} {
        $iterm connect $scan_enable_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $reset_net
      } else {
        error "spares: no connection for $name/$pin"
      }
    }
    lappend made $inst
  }

  foreach inst $made {
    set width [[$inst getMaster] getWidth]
    $inst setLocation $cursor($row) [expr {$y + $row * $site_h}]
    $inst setPlacementStatus PLACED
    set cursor($row) [expr {$cursor($row) + $width + [spares_dbu 0.46]}]
    set row [expr {1 - $row}]
  }
  return $made
}

# Make the clusters. places: {x y label ...}; clocks: the clock net of each place
proc spares_make {places clocks scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "spares: no net $scan_enable"
  }
  set gates {}
  set index 0
  foreach {x y label} $places clock_net $clocks {
    if {![info exists reset_of([$clock_net getName])]} {
      set reset_of([$clock_net getName]) [spares_reset_root $clock_net]
    }
    set reset_net [spares_reset_leaf $reset_of([$clock_net getName]) $x $y]
    set made [spares_cluster $index $x $y $clock_net $reset_net $enable_net]
    foreach inst $made {
      if {![regexp {_flop(_reset)?$} [$inst getName]]} {
        lappend gates [$inst getName]
      }
    }
    puts [format "spares: cluster %02d at %.1f %.1f um (%s) on %s, reset on %s, %d cells" $index \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
      $label [$clock_net getName] [$reset_net getName] [llength $made]]
    incr index
  }
  # The gates and tie cells, and the tie nets, stay as made
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare*_tie_lo]
  puts "spares: $index clusters, [llength $gates] gates and tie cells dont_touch, [expr {2 * $index}] flops"
  return $index
}
