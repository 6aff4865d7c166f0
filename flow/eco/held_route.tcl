# Routing of the ECO's nets with the wires of release 1.1 held
# A session of its own reads the patched design from its DEF. Every signal net that is not to be routed becomes
# a special net with its shapes as special wires, which the router keeps as they are and routes around. The
# nets to be routed are those whose pins the stage changed or created, and the held nets released to them.
# Beside the clock trunks one track on either side is blocked on met3 to met5, so that no new wire adds to
# their load. The held nets go back to plain nets without wires before the DEF is written, and the stage takes
# the routed nets' wiring from it.
source flow/lpa_top/setup.tcl

set ::clock_tree_built 1
read_kit_lefs $block_lefs
read_kit_timing $block_libs
read_def $::env(HELD_DEF)
set_routing_layers -signal $routing_layers -clock $clock_layers
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_names {file} {
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# Nets routed first, which give way last: those of the routed nets that timing needs short
set first {}
foreach name [read_names $::env(HELD_FIRST)] {
  if {$name ne ""} {
    lappend first $name
  }
}

foreach name [read_names $::env(HELD_ROUTE)] {
  if {[$block findNet $name] eq "NULL"} {
    error "held route: net $name is not in the design"
  }
  set routed($name) 1
}

# Held nets as special wires
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [info exists routed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
foreach name $first {
  if {![info exists routed($name)]} {
    error "held route: net $name to be routed first is not among the nets to route"
  }
}
puts "held route: [llength $held_nets] nets held as $shapes special shapes, [array size routed] nets to route,\
  [llength $first] of them first"

# Keep-out beside the clock trunks
# One track on either side of each trunk segment on met3 to met5 is blocked, a spacing away from it, except
# where a held wire already lies there, the trunk's own vias and turns included, since an obstruction over a held
# wire is a short that no route can mend.
set trunk_layers {met3 met4 met5}
set bin 20000
proc add_held_box {layer box name} {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      lappend ::held_boxes($layer,$i,$j) [list $x0 $y0 $x1 $y1 $name]
    }
  }
}
foreach net $held_nets {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set parts [$box getViaBoxes]
      } else {
        set parts [list $box]
      }
      foreach part $parts {
        set layer [[$part getTechLayer] getName]
        if {$layer in $trunk_layers} {
          add_held_box $layer [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] [$net getName]
        }
      }
    }
  }
}

# Stretches of a keep-out box that no other net's held wire comes within spacing of
proc keep_out_pieces {layer box name segment horizontal} {
  lassign $box x0 y0 x1 y1
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set taken {}
  for {set i [expr {($x0 - $spacing) / $::bin}]} {$i <= ($x1 + $spacing) / $::bin} {incr i} {
    for {set j [expr {($y0 - $spacing) / $::bin}]} {$j <= ($y1 + $spacing) / $::bin} {incr j} {
      if {![info exists ::held_boxes($layer,$i,$j)]} {
        continue
      }
      foreach item $::held_boxes($layer,$i,$j) {
        lassign $item a0 b0 a1 b1 owner
        if {($owner eq $name && [list $a0 $b0 $a1 $b1] eq $segment) || $a0 >= $x1 + $spacing \
          || $a1 <= $x0 - $spacing || $b0 >= $y1 + $spacing || $b1 <= $y0 - $spacing} {
          continue
        }
        if {$horizontal} {
          lappend taken [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}]]
        } else {
          lappend taken [list [expr {$b0 - $spacing}] [expr {$b1 + $spacing}]]
        }
      }
    }
  }
  if {$horizontal} {
    set low $x0
    set high $x1
  } else {
    set low $y0
    set high $y1
  }
  set pieces {}
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $low} {
      lappend pieces [list $low [expr {min($a, $high)}]]
    }
    set low [expr {max($low, $b)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  set boxes {}
  foreach piece $pieces {
    lassign $piece a b
    if {$b <= $a} {
      continue
    }
    if {$horizontal} {
      lappend boxes [list $a $y0 $b $y1]
    } else {
      lappend boxes [list $x0 $a $x1 $b]
    }
  }
  return $boxes
}

set keep_out {}
foreach name [read_names $::env(HELD_TRUNKS)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "held route: trunk net $name is not held"
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $trunk_layers} {
        continue
      }
      set pitch [$layer getPitch]
      set spacing [$layer getSpacing]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {$horizontal} {
        set sides [list [list $x0 [expr {$y1 + $spacing}] $x1 [expr {$y1 + $spacing + $pitch}]] \
          [list $x0 [expr {$y0 - $spacing - $pitch}] $x1 [expr {$y0 - $spacing}]]]
      } else {
        set sides [list [list [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $pitch}] $y1] \
          [list [expr {$x0 - $spacing - $pitch}] $y0 [expr {$x0 - $spacing}] $y1]]
      }
      foreach side $sides {
        foreach piece [keep_out_pieces [$layer getName] $side $name [list $x0 $y0 $x1 $y1] $horizontal] {
          lappend keep_out [odb::dbObstruction_create $block $layer {*}$piece]
        }
      }
    }
  }
}
puts "held route: [llength $keep_out] keep-out boxes beside the clock trunks"

set first_option {}
if {$first ne {}} {
  set first_option [list -first_nets $first]
}
set cells [llength [$block getInsts]]
route_reserve
global_route -congestion_report_file $::env(HELD_CONGESTION) -allow_congestion
# A further call goes on from the wires of the last one, and is made while the count of violations falls. The
# router cures antenna violations with metal bridges alone: its diodes and repeaters would be cells that the
# patched design has not, and the stage adds those in rounds of its own. Left out altogether, the cure left 53
# gates over a limit after the stage's repair (E18).
proc violations_left {} {
  set stream [open $::env(HELD_DRC)]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $left
}
detailed_route -bridge_antennas {*}$first_option -output_drc $::env(HELD_DRC)
set left [violations_left]
for {set call 2} {$left > 0 && $call <= 8} {incr call} {
  detailed_route -bridge_antennas {*}$first_option -output_drc $::env(HELD_DRC)
  set before $left
  set left [violations_left]
  puts "held route: call $call leaves $left violations"
  if {$left >= $before} {
    break
  }
}
if {$left != 0} {
  error "held route: $left violations left, see $::env(HELD_DRC)"
}
if {[llength [$block getInsts]] != $cells} {
  error "held route: the route added [expr {[llength [$block getInsts]] - $cells}] cells"
}

foreach box $keep_out {
  odb::dbObstruction_destroy $box
}
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $::env(HELD_OUT)
