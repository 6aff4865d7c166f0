# Regular wiring of nets from the NETS section of a DEF, into the loaded design

# Entries of a DEF's NETS section by net name, each as one list of words
proc def_net_entries {file} {
  set stream [open $file]
  set inside 0
  set entries [dict create]
  set name ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS \d+ ;} $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "-"} {
      set name [lindex $words 1]
      dict set entries $name [lrange $words 2 end]
    } elseif {$name ne ""} {
      dict lappend entries $name {*}$words
    }
  }
  close $stream
  if {!$inside} {
    error "wiring: $file has no NETS section"
  }
  return $entries
}

# The words of an entry from its routing statement (+ ROUTED, FIXED, COVER or NOSHIELD) to its end
proc entry_routing {words} {
  set start -1
  for {set i 0} {$i < [llength $words] - 1} {incr i} {
    if {[lindex $words $i] eq "+" && [lindex $words $i+1] in {ROUTED FIXED COVER NOSHIELD}} {
      set start $i
      break
    }
  }
  if {$start < 0} {
    return {}
  }
  set routing {}
  for {set i [expr {$start + 1}]} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "+" || $word eq ";"} {
      break
    }
    lappend routing $word
  }
  return $routing
}

# Wire of one net, encoded as the DEF reader encodes it: each path (ROUTED or NEW) starts on its layer, with the
# net's non-default rule unless it is marked TAPER, and takes points, vias and patches in order. Any other word
# stops the stage, since the wiring would not be the file's.
proc encode_wiring {net routing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  if {$routing eq {}} {
    return 0
  }
  set type [lindex $routing 0]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $routing]
  set i 1
  set x ""
  set y ""
  set paths 0
  while {$i < $count} {
    set word [lindex $routing $i]
    if {$word eq "NEW" || $i == 1} {
      if {$word eq "NEW"} {
        incr i
      }
      set layer [$tech findLayer [lindex $routing $i]]
      if {$layer eq "NULL"} {
        error "wiring: net [$net getName]: no layer [lindex $routing $i]"
      }
      incr i
      set taper 0
      if {[lindex $routing $i] eq "TAPER"} {
        set taper 1
        incr i
      }
      if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
        $encoder newPath $layer $type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
      incr paths
      continue
    }
    if {$word eq "("} {
      set next_x [lindex $routing $i+1]
      set next_y [lindex $routing $i+2]
      if {[lindex $routing $i+3] ne ")"} {
        error "wiring: net [$net getName]: a point with an extension, which is not read"
      }
      if {$next_x ne "*"} {
        set x $next_x
      }
      if {$next_y ne "*"} {
        set y $next_y
      }
      $encoder addPoint $x $y
      incr i 4
      continue
    }
    if {$word eq "RECT"} {
      lassign [lrange $routing $i+2 $i+5] x1 y1 x2 y2
      if {[lindex $routing $i+1] ne "(" || [lindex $routing $i+6] ne ")"} {
        error "wiring: net [$net getName]: a patch that is not read"
      }
      $encoder addRect $x1 $y1 $x2 $y2
      incr i 7
      continue
    }
    set via [$tech findVia $word]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
      incr i
      continue
    }
    set via [$block findVia $word]
    if {$via ne "NULL"} {
      $encoder addVia $via
      incr i
      continue
    }
    error "wiring: net [$net getName]: the word $word is not read"
  }
  $encoder end
  return $paths
}

# Wiring of the named nets from a DEF into the loaded design
proc adopt_wiring {file names} {
  set entries [def_net_entries $file]
  set block [ord::get_db_block]
  set wired 0
  foreach name $names {
    if {![dict exists $entries $name]} {
      error "wiring: net $name is not in $file"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wiring: net $name of $file is not in the design"
    }
    if {[encode_wiring $net [entry_routing [dict get $entries $name]]] > 0} {
      incr wired
    }
  }
  return $wired
}
