# Ways into the pins of new cells past the held wires of release 1.1
# The held wires are obstacles to the router, so a new cell whose pins lie under them has no way in (DRT-0073),
# and one whose own metal1 lies under them is shorted. Each such cell moves to the nearest free site where every
# pin has a way in and nothing of its own meets a held wire. Where no site is near enough, the held nets that
# shut it in are released to the router instead.
#
# A way in is an mcon on the pin under a metal1 landing (L1M1_PR, 0.29 x 0.23 um) on one of the row's six inner
# metal1 tracks, kept the metal1 spacing (0.14 um) from every held wire and from the metal1 of other cells. The
# router's access is somewhat freer, so the test finds a few more pins shut in than the router does (126
# against the 114 that the router found under fixed wires in E15), and moves a few cells that it need not.

set access_bin 5000
set access_spacing 140
set access_half_width 145
set access_half_height 115
set access_window_x 60000
set access_window_rows 12

proc access_add {array_name key box} {
  upvar #0 $array_name bins
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::access_bin}]} {$i <= $x1 / $::access_bin} {incr i} {
    for {set j [expr {$y0 / $::access_bin}]} {$j <= $y1 / $::access_bin} {incr j} {
      lappend bins($i,$j) [list $x0 $y0 $x1 $y1 $key]
    }
  }
}

# Boxes of a bin map within a box
proc access_near {array_name box} {
  upvar #0 $array_name bins
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {$x0 / $::access_bin}]} {$i <= $x1 / $::access_bin} {incr i} {
    for {set j [expr {$y0 / $::access_bin}]} {$j <= $y1 / $::access_bin} {incr j} {
      if {![info exists bins($i,$j)]} {
        continue
      }
      foreach item $bins($i,$j) {
        lassign $item a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          lappend found $item
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Metal1 of held wires, their vias' metal1 included
proc access_held_metal1 {held_names} {
  global access_held
  array unset access_held
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $held_names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "met1"} {
            access_add access_held $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "met1"} {
        set box [$shape getBox]
        access_add access_held $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Metal1 of a cell as placed: its obstructions and its signal pins' shapes
proc access_cell_metal1 {inst} {
  set master [$inst getMaster]
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "met1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set placed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $placed
}

# Metal1 of every start cell, which stays where it is
proc access_start_metal1 {start_names} {
  global access_cells
  array unset access_cells
  set block [ord::get_db_block]
  foreach name $start_names {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach box [access_cell_metal1 $inst] {
      access_add access_cells $name $box
    }
  }
}

# Free stretches of [low, high] once the spans are taken out
proc access_free {low high spans} {
  set free {}
  set start $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $high)}]]
    }
    set start [expr {max($start, $b)}]
    if {$start >= $high} {
      break
    }
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return [lmap span $free { if {[lindex $span 0] <= [lindex $span 1]} { set span } else { continue } }]
}

# Held nets that shut a pin in, or {} where it has a way in. The cell's own metal1 counts as an obstacle, but a
# pin that only cells' metal1 shuts in is not counted, since the held wires are then not the cause.
proc access_pin_blockers {iterm} {
  set inst [$iterm getInst]
  set row_y [[$inst getBBox] yMin]
  set pin [$iterm getBBox]
  set reach_x [expr {$::access_half_width + $::access_spacing}]
  set reach_y [expr {$::access_half_height + $::access_spacing}]
  set low [expr {[$pin xMin] + 85}]
  set high [expr {[$pin xMax] - 85}]
  if {$low > $high} {
    return {}
  }
  set area [list [expr {$low - $reach_x}] [expr {[$pin yMin] - $reach_y}] [expr {$high + $reach_x}] \
    [expr {[$pin yMax] + $reach_y}]]
  set held [access_near access_held $area]
  if {$held eq {}} {
    return {}
  }
  set obstacles $held
  foreach item [access_near access_cells $area] {
    if {[lindex $item 4] ne [$inst getName]} {
      lappend obstacles [lreplace $item 4 4 ""]
    }
  }
  foreach box [access_cell_metal1 $inst] {
    lappend obstacles [concat $box {{}}]
  }
  set blockers {}
  for {set y [expr {$row_y + 510}]} {$y <= $row_y + 2210} {incr y 340} {
    if {$y < [$pin yMin] + 85 || $y > [$pin yMax] - 85} {
      continue
    }
    set spans {}
    foreach item $obstacles {
      lassign $item x0 y0 x1 y1 key
      if {$y0 < $y + $reach_y && $y1 > $y - $reach_y} {
        lappend spans [list [expr {$x0 - $reach_x}] [expr {$x1 + $reach_x}]]
        if {$key ne ""} {
          lappend blockers $key
        }
      }
    }
    if {[access_free $low $high $spans] ne {}} {
      return {}
    }
  }
  return [lsort -unique $blockers]
}

# Held nets that a cell meets or shuts in as placed
proc access_inst_blockers {inst} {
  set blockers {}
  foreach box [access_cell_metal1 $inst] {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $::access_spacing}] [expr {$y0 - $::access_spacing}] \
      [expr {$x1 + $::access_spacing}] [expr {$y1 + $::access_spacing}]]
    foreach item [access_near access_held $area] {
      lappend blockers [lindex $item 4]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend blockers {*}[access_pin_blockers $iterm]
  }
  return [lsort -unique $blockers]
}

# Sites taken, by bin, with each cell's box; cells of the npc list keep a free site on either side
proc access_occupancy {} {
  global access_taken access_box
  array unset access_taken
  array unset access_box
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      continue
    }
    access_take $inst
  }
}

proc access_take {inst} {
  set box [$inst getBBox]
  set ::access_box([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  access_add access_taken [$inst getName] $::access_box([$inst getName])
}

proc access_padding {master_name} {
  if {$master_name in $::npc_masters} {
    return 460
  }
  return 0
}

proc access_site_free {inst x y} {
  set master [$inst getMaster]
  set pad [access_padding [$master getName]]
  set box [list [expr {$x - $pad}] $y [expr {$x + [$master getWidth] + $pad}] [expr {$y + [$master getHeight]}]]
  set near [list [expr {[lindex $box 0] - 460}] [lindex $box 1] [expr {[lindex $box 2] + 460}] [lindex $box 3]]
  foreach item [access_near access_taken $near] {
    set name [lindex $item 4]
    if {$name eq [$inst getName]} {
      continue
    }
    lassign $::access_box($name) a0 b0 a1 b1
    set other [[ord::get_db_block] findInst $name]
    set other_pad [access_padding [[$other getMaster] getName]]
    if {$a0 - $other_pad < [lindex $box 2] && $a1 + $other_pad > [lindex $box 0] && $b0 < [lindex $box 3] \
      && $b1 > [lindex $box 1]} {
      return 0
    }
  }
  return 1
}

# Row segments by their height: rows are cut where macros stand, so one height can hold several
proc access_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
  }
  return $rows
}

# Moves a cell to the nearest free site within the window where it meets no held wire and every pin has a way in,
# and whose box stays off each box of the list avoid. Returns the distance moved, or -1 where no site serves, and
# the cell stays put.
proc access_relocate {inst rows {avoid {}}} {
  set master [$inst getMaster]
  lassign [$inst getLocation] start_x start_y
  set start_orient [$inst getOrient]
  set candidates {}
  for {set step [expr {-$::access_window_rows}]} {$step <= $::access_window_rows} {incr step} {
    set y [expr {$start_y + $step * [$master getHeight]}]
    if {![dict exists $rows $y]} {
      continue
    }
    foreach segment [dict get $rows $y] {
      lassign $segment row_x0 row_x1 orient
      set first [expr {$row_x0 + (max($start_x - $::access_window_x, $row_x0) - $row_x0 + 459) / 460 * 460}]
      for {set x $first} {$x <= min($start_x + $::access_window_x, $row_x1 - [$master getWidth])} {incr x 460} {
        set clear 1
        foreach box $avoid {
          lassign $box a0 b0 a1 b1
          if {$x < $a1 && $x + [$master getWidth] > $a0 && $y < $b1 && $y + [$master getHeight] > $b0} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        lappend candidates [list [expr {abs($x - $start_x) + abs($y - $start_y)}] $x $y $orient]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {![access_site_free $inst $x $y]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[access_inst_blockers $inst] eq {}} {
      access_take $inst
      return $distance
    }
  }
  $inst setOrient $start_orient
  $inst setLocation $start_x $start_y
  return -1
}

# Moves the given cells off the held wires where needed; returns the counts and the held nets to release
proc access_open_cells {cells held_names start_names} {
  access_held_metal1 $held_names
  access_start_metal1 $start_names
  access_occupancy
  set rows [access_rows]
  set shut 0
  set pins 0
  set moved 0
  set farthest 0
  set release {}
  set stuck {}
  foreach inst $cells {
    set blockers [access_inst_blockers $inst]
    if {$blockers eq {}} {
      continue
    }
    incr shut
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [access_pin_blockers $iterm] ne {}} {
        incr pins
      }
    }
    set distance [access_relocate $inst $rows]
    if {$distance >= 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    } else {
      lappend release {*}$blockers
      lappend stuck [list [$inst getName] [[$inst getMaster] getName] $blockers]
    }
  }
  return [list $shut $pins $moved $farthest [lsort -unique $release] $stuck]
}

# Moves each given cell off the boxes where the router left knots, to the nearest open site clear of them all.
# Returns the cells moved, each with its distance, and those with no such site.
proc access_move_off {cells held_names start_names avoid} {
  access_held_metal1 $held_names
  access_start_metal1 $start_names
  access_occupancy
  set rows [access_rows]
  set moved {}
  set stuck {}
  foreach inst $cells {
    set distance [access_relocate $inst $rows $avoid]
    if {$distance >= 0} {
      lappend moved [list [$inst getName] $distance]
    } else {
      lappend stuck [$inst getName]
    }
  }
  return [list $moved $stuck]
}
