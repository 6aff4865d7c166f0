# Signal pins from a level's committed pin plan

# Names of one plan entry: a port, BUS[i], or BUS[a:b] from bit a to bit b
proc plan_bits {entry} {
  if {![regexp {^([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?$} $entry -> bus first last]} {
    error "pin plan: cannot read $entry"
  }
  if {$first eq ""} {
    return [list $bus]
  }
  if {$last eq ""} {
    set last $first
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Rows of {edge layer place entries}; a line that starts with a blank continues the row above
proc read_pin_plan {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set rows {}
  foreach line $lines {
    regsub {#.*} $line {} line
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string is space [string index $line 0]]} {
      if {![llength $rows]} {
        error "pin plan $path: continuation before the first row"
      }
      lset rows end 3 [concat [lindex $rows end 3] $line]
    } elseif {[llength $line] < 4} {
      error "pin plan $path: row without pins: $line"
    } else {
      lappend rows [list {*}[lrange $line 0 2] [lrange $line 3 end]]
    }
  }
  return $rows
}

# A span end such as edge/2+3, in microns, from the names the level gives
proc plan_value {text values} {
  if {![regexp {^[-+*/().0-9a-z_]+$} $text]} {
    error "pin plan: cannot read $text"
  }
  foreach name [regexp -all -inline {[a-z_][a-z_0-9]*} $text] {
    if {![dict exists $values $name]} {
      error "pin plan: no value for $name in $text"
    }
  }
  dict with values {}
  return [expr double([regsub -all {[a-z_][a-z_0-9]*} $text {$&}])]
}

# Place every port where the plan says, or stop. values holds the level's names for the spans besides edge.
# A row placed @X puts its first pin on the track at X um and each next pin on the next track. A span's pins
# take equal shares of it, each at the middle of its share and on the nearest track. A row
# that names an instance instead puts each pin straight across from the instance pin of the same name, bit
# for bit from the lowest bit of the entry, which must already be on a track, so those pins take the
# instance's order. A row placed over:INSTANCE keeps the plan's order, in equal shares of the extent of
# those instance pins.
proc place_pin_plan {path values} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]

  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] 1
  }

  set planned [dict create]
  set last_position [dict create]
  foreach row [read_pin_plan $path] {
    lassign $row edge layer place entries
    switch $edge {
      north - south {
        set start [$die xMin]
        set length [$die dx]
      }
      east - west {
        set start [$die yMin]
        set length [$die dy]
      }
      default {
        error "pin plan $path: no edge $edge"
      }
    }
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL"} {
      error "pin plan $path: no layer $layer"
    }
    set grid [$block findTrackGrid $layer_object]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set track_start [lindex $tracks 0]
    set track_step [expr {[lindex $tracks 1] - $track_start}]
    set track_count [llength $tracks]

    set names {}
    foreach entry $entries {
      lappend names {*}[plan_bits $entry]
    }

    # Wanted place of each pin along the edge, in database units from the die's west or south side
    set wanted {}
    if {[regexp {^@([0-9.]+)$} $place -> first]} {
      set dbu [expr {$start + int(floor($first * $units + 0.5))}]
      set track [expr {($dbu - $track_start + $track_step / 2) / $track_step}]
      if {$track_start + $track * $track_step != $dbu} {
        error "pin plan $path: $first um is not on a $layer track"
      }
      foreach name $names {
        if {$track >= $track_count} {
          error "pin plan $path: the row from $first um runs off the $edge edge"
        }
        lappend wanted [expr {$track_start + $track * $track_step}]
        incr track
      }
    } elseif {[regexp {^(\S+)\.\.(\S+)$} $place -> low high]} {
      set edge_values [dict replace $values edge [expr {double($length) / $units}]]
      set low [plan_value $low $edge_values]
      set high [plan_value $high $edge_values]
      set count [llength $names]
      for {set k 0} {$k < $count} {incr k} {
        set micron [expr {$low + ($k + 0.5) * ($high - $low) / $count}]
        set dbu [expr {$start + int(floor($micron * $units + 0.5))}]
        set track [expr {($dbu - $track_start + $track_step / 2) / $track_step}]
        set track [expr {min(max($track, 0), $track_count - 1)}]
        lappend wanted [expr {$track_start + $track * $track_step}]
      }
    } else {
      set over [regexp {^over:(.+)$} $place -> place]
      set inst [$block findInst $place]
      if {$inst eq "NULL"} {
        error "pin plan $path: no instance $place"
      }
      foreach entry $entries {
        regexp {^(\w+)(?:\[(\d+)(?::(\d+))?\])?$} $entry -> bus first last
        set base [expr {$first eq "" ? 0 : ($last eq "" ? $first : min($first, $last))}]
        foreach name [plan_bits $entry] {
          set inner $name
          if {[regexp {\[(\d+)\]$} $name -> bit]} {
            set inner "$bus\[[expr {$bit - $base}]\]"
          }
          set iterm [$inst findITerm $inner]
          if {$iterm eq "NULL"} {
            error "pin plan $path: $place has no pin $inner for $name"
          }
          set box [$iterm getBBox]
          set dbu [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
          if {($dbu - $track_start) % $track_step} {
            error "pin plan $path: $place/$inner stands off the $layer tracks"
          }
          lappend wanted $dbu
        }
      }

      if {$over} {
        # Over the instance, the pins take the plan's order in equal shares of the extent of its pins
        set low [tcl::mathfunc::min {*}$wanted]
        set high [tcl::mathfunc::max {*}$wanted]
        set count [llength $names]
        set wanted {}
        for {set k 0} {$k < $count} {incr k} {
          set dbu [expr {$low + int(floor(($k + 0.5) * ($high - $low) / $count + 0.5))}]
          set track [expr {($dbu - $track_start + $track_step / 2) / $track_step}]
          lappend wanted [expr {$track_start + $track * $track_step}]
        }
      } else {
        # Straight across, the pins take the instance's order along the edge
        set pairs [lsort -integer -index 1 [lmap name $names dbu $wanted {list $name $dbu}]]
        set names [lmap pair $pairs {lindex $pair 0}]
        set wanted [lmap pair $pairs {lindex $pair 1}]
      }
    }

    # Pins of one edge follow the plan's order, one track apart at least
    foreach name $names dbu $wanted {
      if {![dict exists $ports $name]} {
        error "pin plan $path: the netlist has no port $name"
      }
      if {[dict exists $planned $name]} {
        error "pin plan $path: $name is planned twice"
      }
      if {[dict exists $last_position $edge] && $dbu - [dict get $last_position $edge] < $track_step} {
        error "pin plan $path: $name is not a track or more past the pin before it on the $edge edge"
      }
      dict set last_position $edge $dbu
      dict set planned $name [list $edge $layer $dbu]
    }
  }

  set missing [lsort [dict keys [dict remove $ports {*}[dict keys $planned]]]]
  if {[llength $missing]} {
    error "pin plan $path: [llength $missing] ports are not planned: [lrange $missing 0 9]"
  }

  dict for {name plan} $planned {
    lassign $plan edge layer dbu
    set micron [expr {double($dbu) / $units}]
    switch $edge {
      north { set location [list $micron [expr {double([$die yMax]) / $units}]] }
      south { set location [list $micron [expr {double([$die yMin]) / $units}]] }
      east  { set location [list [expr {double([$die xMax]) / $units}] $micron] }
      west  { set location [list [expr {double([$die xMin]) / $units}] $micron] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set box [[$block findBTerm $name] getBBox]
    set placed [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$placed != $dbu} {
      error "pin $name placed at [expr {double($placed) / $units}] um, planned at $micron um"
    }
  }
  puts "pin plan: [dict size $planned] pins from $path"
}
