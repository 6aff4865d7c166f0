# Routing of release 1.3.1's changed nets with every other wire of release 1.3 held
# A session of its own reads the patched design from its DEF. Every net that is not to be routed becomes a
# special net with its shapes as special wires, which the router keeps as they are and routes around. A tapped
# net keeps its wiring too: its driver pin and its new pins form a branch net of their own, which joins the old
# wiring at the driver's pin and is spliced back into the tapped net afterwards. The changed nets are routed on
# met1 to met3 alone, and keep one track clear of the clock wires beside them on met2 and met3 where the route
# allows.
source flow/lpa_top/setup.tcl

set ::clock_tree_built 1
read_kit_lefs $block_lefs
read_kit_timing $block_libs
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_table {file} {
  set stream [open $file]
  set rows {}
  gets $stream
  while {[gets $stream line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $stream
  return $rows
}

# Nets to route, and the branches of the tapped nets
foreach row [read_table $::env(HELD_NETS)] {
  lassign $row name role anchor
  set role_of($name) $role
  set anchor_of($name) $anchor
}
set branches {}
foreach row [read_table $::env(HELD_EDITS)] {
  lassign $row cell pin old new
  if {[info exists role_of($new)] && $role_of($new) eq "tapped"} {
    lappend new_pins($new) [[$block findInst $cell] findITerm $pin]
  }
}
foreach name [lsort [array names role_of]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: net $name is not in the design"
  }
  if {$role_of($name) ne "tapped"} {
    set routed($name) 1
    continue
  }
  if {![info exists new_pins($name)]} {
    error "held route: tapped net $name gains no pin"
  }
  set anchor ""
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $anchor_of($name)} {
      set anchor $iterm
    }
  }
  if {$anchor eq ""} {
    error "held route: tapped net $name has no pin $anchor_of($name)"
  }
  set branch [odb::dbNet_create $block eco_branch_$name]
  $branch setSigType SIGNAL
  foreach iterm [concat [list $anchor] $new_pins($name)] {
    $iterm disconnect
    $iterm connect $branch
  }
  set routed([$branch getName]) 1
  lappend branches [list $name [$branch getName]]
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
puts "held route: [llength $held_nets] nets held as $shapes special shapes, [array size routed] nets to route,\
  [llength $branches] of them branches"

# Keep-out beside the clock wires
# Clock nets are those on a register's or a gate's clock pin and those that the tree's buffers drive. Within the
# pins' box of each routed net, one track on either side of a clock wire on met2 and met3 is blocked, a spacing
# away from it, except where a held wire already lies there, since an obstruction over a held wire is a short
# that no route can mend.
set keep_layers {met2 met3}
set margin 20000
set clock_nets {}
foreach net $held_nets {
  set clock 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"
        || ([[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match *clkbuf* [$master getName]])} {
      set clock 1
      break
    }
  }
  if {$clock} {
    lappend clock_nets $net
  }
}
set boxes {}
foreach name [array names routed] {
  set net [$block findNet $name]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
# Pins are reached through met2 above their cells, so no keep-out lies within a few microns of a routed pin's
# cell: there the route does not allow one.
set pin_clear 3000
set pin_boxes {}
foreach name [array names routed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_clear}] [expr {[$box yMin] - $pin_clear}] \
      [expr {[$box xMax] + $pin_clear}] [expr {[$box yMax] + $pin_clear}]]
  }
}
proc near_pin {x0 y0 x1 y1} {
  foreach box $::pin_boxes {
    lassign $box a0 b0 a1 b1
    if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
      return 1
    }
  }
  return 0
}
proc inside_boxes {x0 y0 x1 y1} {
  foreach box $::boxes {
    lassign $box a0 b0 a1 b1
    if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
      return 1
    }
  }
  return 0
}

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
        if {$layer in $keep_layers && [inside_boxes [$part xMin] [$part yMin] [$part xMax] [$part yMax]]} {
          add_held_box $layer [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] [$net getName]
        }
      }
    }
  }
}

# Stretches of a keep-out box that no other net's held wire comes within spacing of
proc keep_out_pieces {layer box name segment horizontal} {
  lassign $box x0 y0 x1 y1
  # A via's landing or a wide wire needs more room than the plain spacing, so the stretch keeps a pitch and a
  # spacing from every other net's held wire
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set spacing [expr {[$tech_layer getSpacing] + [$tech_layer getPitch]}]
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
foreach net $clock_nets {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $keep_layers} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {![inside_boxes $x0 $y0 $x1 $y1]} {
        continue
      }
      # The tree's wires have a non-default rule of double spacing, so the blocked track starts two spacings out
      set pitch [$layer getPitch]
      set spacing [expr {2 * [$layer getSpacing]}]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {$horizontal} {
        set sides [list [list $x0 [expr {$y1 + $spacing}] $x1 [expr {$y1 + $spacing + $pitch}]] \
          [list $x0 [expr {$y0 - $spacing - $pitch}] $x1 [expr {$y0 - $spacing}]]]
      } else {
        set sides [list [list [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $pitch}] $y1] \
          [list [expr {$x0 - $spacing - $pitch}] $y0 [expr {$x0 - $spacing}] $y1]]
      }
      foreach side $sides {
        foreach piece [keep_out_pieces [$layer getName] $side [$net getName] [list $x0 $y0 $x1 $y1] $horizontal] {
          if {![near_pin {*}$piece]} {
            lappend keep_out [odb::dbObstruction_create $block $layer {*}$piece]
          }
        }
      }
    }
  }
}
puts "held route: [llength $clock_nets] clock nets held, [llength $keep_out] keep-out boxes beside them"

# Route on met1 to met3
# The router's own antenna cure may add diodes or gates, which a change in metal may not; a hook of the
# installed router can hold the cure to metal alone
set held_route_options {}
run_hook held_route
set_routing_layers -signal met1-met3 -clock met1-met3
set cells [llength [$block getInsts]]
route_reserve
global_route -congestion_report_file $::env(HELD_CONGESTION) -allow_congestion

# The report also lists what the held design brings along: its own wires against the keep-out, which goes before
# the DEF is written, and a tapped net's held via on the pin that its branch shares, which is one net once
# spliced. A violation counts when it touches a routed net in any other way.
proc violations_left {} {
  set stream [open $::env(HELD_DRC)]
  set text [read $stream]
  close $stream
  set left 0
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
    set names [lsort -unique $names]
    set touched 0
    foreach name $names {
      if {[info exists ::routed($name)]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    lassign $names first second
    if {[llength $names] == 2 && ($first eq "eco_branch_$second" || $second eq "eco_branch_$first")} {
      continue
    }
    incr left
  }
  return $left
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 {*}$held_route_options -output_drc $::env(HELD_DRC)
file copy -force $::env(HELD_DRC) $::env(HELD_DRC).1
set left [violations_left]
for {set call 2} {$left > 0 && $call <= 6} {incr call} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met3 {*}$held_route_options -output_drc $::env(HELD_DRC)
  file copy -force $::env(HELD_DRC) $::env(HELD_DRC).$call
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

# Every routed net on met1 to met3 and its vias
set allowed {met1 met2 met3}
foreach name [array names routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "held route: net $name has no wire"
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $allowed} {
      error "held route: net $name has a shape on $layer"
    }
  }
}

foreach box $keep_out {
  odb::dbObstruction_destroy $box
}
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $::env(HELD_OUT)
set stream [open $::env(HELD_BRANCHES) w]
foreach pair $branches {
  puts $stream [join $pair \t]
}
close $stream
